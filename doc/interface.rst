==========================
Geldrop-DSE Interface
==========================

Geldrop-DSE inflates raw DEFLATE streams (RFC 1951) of up to 2,048 flows and
scans every inflated byte with a byte automaton. This document specifies what
is seen at the ports and registers of ``dse_top``. It is complete enough to
verify the block from, and it gives the outcome, or states that the order is
free, wherever two requests can meet on one address or resource.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in this table. Every reset is
asserted asynchronously and released through a synchronizer in its own
clock domain.

==============  ====  =====  ================================================
Port            Dir   Width  Function
==============  ====  =====  ================================================
``clk``         in    1      core clock, 0.888 ns (10 ns in scan shift)
``rst_n``       in    1      core reset, active low; also ARESETn of the
                             AXI4 master and shared with the interconnect
``pclk``        in    1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``     in    1      APB reset, active low
``tck``         in    1      TAP clock, 40 ns, asynchronous to ``clk``
``trst_n``      in    1      TAP reset, active low, acts without ``tck``
``test_mode``   in    1      scan and test mode; 0 in functional operation
``scan_en``     in    1      scan shift enable
``scan_in``     in    N      scan chain inputs (N in section 5.2)
``scan_out``    out   N      scan chain outputs
==============  ====  =====  ================================================

1.2 Compressed data, AXI4-Stream slave
--------------------------------------

The compressed stream enters on the west edge. A packet carries one piece of
one flow's raw DEFLATE stream. The pieces of one flow arrive in order, and a
piece may end at any byte, even inside a header or a code.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``s_axis_tvalid``      in    1      beat valid
``s_axis_tready``      out   1      beat accepted when both are 1
``s_axis_tdata``       in    256    byte k at bits [8k+7:8k]
``s_axis_tkeep``       in    32     contiguous from bit 0; all ones on every
                                    beat of a packet but the last
``s_axis_tlast``       in    1      last beat of a packet; it carries 1 to 32
                                    bytes
``s_axis_tuser``       in    12     [10:0] flow, [11] stream start; constant
                                    over a packet
=====================  ====  =====  ===========================================

A packet with stream start set begins a new stream for its flow, with an empty
history, byte offset 0 and automaton state 0. A stream that was still open for
that flow is abandoned without a report.

1.3 Match reports, AXI4-Stream master
-------------------------------------

Reports leave on the west edge. Every report is one 64-bit beat with
``m_axis_tlast`` set.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``m_axis_tvalid``      out   1      report valid; held with its data until
                                    accepted
``m_axis_tready``      in    1      report accepted when both are 1
``m_axis_tdata``       out   64     report, section 3
``m_axis_tlast``       out   1      1 on every report
=====================  ====  =====  ===========================================

1.4 System memory, AXI4 master
------------------------------

The context pager reads and writes pages and the rule image on the north edge.
All transactions use one ID, so the interconnect returns read data and write
responses in request order. The burst size is always the full 32 bytes and the
burst type always INCR, which are the AXI4 defaults of an interface that omits
those signals. No burst crosses a 4 KB boundary.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``m_axi_awvalid``      out   1      write address valid
``m_axi_awready``      in    1
``m_axi_awaddr``       out   40     byte address, 32-byte aligned
``m_axi_awlen``        out   8      beats minus one, at most 127
``m_axi_wvalid``       out   1
``m_axi_wready``       in    1
``m_axi_wdata``        out   256
``m_axi_wstrb``        out   32     all ones, or all zeros while a burst is
                                    completed after a lane lost its power
``m_axi_wlast``        out   1
``m_axi_bvalid``       in    1
``m_axi_bready``       out   1
``m_axi_bresp``        in    2      OKAY or EXOKAY pass; SLVERR and DECERR set
                                    IRQ_STATUS.AXI_ERROR
``m_axi_arvalid``      out   1
``m_axi_arready``      in    1
``m_axi_araddr``       out   40
``m_axi_arlen``        out   8
``m_axi_rvalid``       in    1
``m_axi_rready``       out   1
``m_axi_rdata``        in    256
``m_axi_rresp``        in    2      as ``m_axi_bresp``
``m_axi_rlast``        in    1
=====================  ====  =====  ===========================================

1.5 Registers, APB4 slave
-------------------------

The APB4 slave sits on the east edge in the ``pclk`` domain.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Function
=====================  ====  =====  ===========================================
``apb_psel``           in    1
``apb_penable``        in    1
``apb_pwrite``         in    1
``apb_paddr``          in    12     byte address; bits [1:0] are ignored
``apb_pwdata``         in    32
``apb_pstrb``          in    4      byte enables of a write
``apb_pprot``          in    3      a write with ``apb_pprot[0]`` = 0
                                    (unprivileged) is refused
``apb_prdata``         out   32
``apb_pready``         out   1
``apb_pslverr``        out   1
``irq``                out   1      level, ``pclk`` domain:
                                    OR of IRQ_STATUS and IRQ_ENABLE
=====================  ====  =====  ===========================================

1.6 TAP and regulator
---------------------

The TAP and the regulator handshake are on the east edge.

=============  ====  =====  ===================================================
Port           Dir   Width  Function
=============  ====  =====  ===================================================
``tms``        in    1      IEEE 1149.1 mode select, sampled on rising ``tck``
``tdi``        in    1      data in, sampled on rising ``tck``
``tdo``        out   1      data out, changes on falling ``tck``
``pwr_req``    out   1      1 asks the regulator to power VDD_LANE
``pwr_good``   in    1      asynchronous; 1 when VDD_LANE is within range
=============  ====  =====  ===================================================

2. Stream processing
====================

2.1 Normal operation
--------------------

The engine accepts the stream once the flow context manager has cleared its
2,048 records after a core reset, CONTROL.ENABLE is 1, the rule image is
valid and the lanes are on (or the power policy lets a packet wake them).
Every accepted byte is inflated and scanned. For each inflated byte ``x`` at
offset ``n`` of its stream (counted from 0), the automaton takes ``c =
class(x)`` and the entry ``e = row[state][c]``, moves to ``state =
next_state(e)``, and emits a match report when ``match_id(e)`` is not zero.

The stream waits (``s_axis_tready`` low) only while the target lane's park
ring of 64 beats is full, during a rule load, while the records are cleared,
while CONTROL.ENABLE is 0, and while the lanes are off and no wake is allowed.
A write of ENABLE = 0 stops the stream at the next packet boundary. The
header of a packet for a flow that is not resident waits inside the block
until a lane is free, and that of a flow that has just left a lane until
that flow's eviction has been taken and its reports have left; the stream
stops after at most two further beats of such a packet.

2.2 Rule image
--------------

The rule image is 260 beats of 256 bits at RULE_BASE. Beat ``s`` (0 to 255) is
the transition row of state ``s``: the entry of class ``c`` (0 to 15) is at bits
[16c+15:16c], with the next state in its bits [7:0] and the match identifier
in its bits [15:8]. A match identifier of 0 means no match. Beats 256 to 259
hold the byte-class map: the class of byte value ``b`` is at beat 256 + b/64,
bits [4(b mod 64)+3 : 4(b mod 64)]. Every stream starts in state 0.

2.3 Stream end and errors
-------------------------

After the end-of-block code of the block with BFINAL set, the stream ends with
one report of kind 2. Bits after the final block in that packet are ignored.
Error reports (kind 3) carry the codes in this table. After an error the
stream is dead and nothing more is inflated for it.

====  =========================================================================
Code  Cause
====  =========================================================================
1     reserved block type (BTYPE = 3)
2     stored block whose LEN is not the one's complement of NLEN
3     bad dynamic header: HLIT field above 29, HDIST field above 29, repeat
      code 16 with no previous length, a repeat past HLIT + HDIST lengths, an
      over-subscribed or incomplete code-length code, an over-subscribed or
      incomplete literal/length code, an over-subscribed distance code, an
      incomplete distance code other than one code of length 1, or no
      end-of-block code
4     invalid symbol: literal/length 286 or 287, distance 30 or 31, an unused
      pattern of the single distance code, or any distance code in a block
      without distance codes
5     distance beyond the stream's history (bytes inflated so far in this
      stream, counted up to 32,768)
6     data after the end of the stream: a packet without stream start for a
      flow whose stream has ended, failed, was lost, or never started
====  =========================================================================

A stream's end or error is found as soon as the bit that decides it has
arrived, so it is reported for the packet that holds that bit, without waiting
for later packets. The deciding bit is the last bit of the field that fails:
the whole NLEN, HLIT or HDIST, a symbol's whole code, a repeat's count, the
last extra bit of a distance or, in a block without distance codes, of a
length, and the last code length of a code found over-subscribed or
incomplete. A dynamic block whose distance code lengths are all zero is
valid as long as it uses no distance code.

The offset field of an error report is the number of bytes inflated before the
failing block header or symbol. A failing back-reference outputs none of its
bytes. A packet that draws error 6 is discarded, one report for each such
packet, and its offset field is the stream's final length, for a failed stream
the offset of its error report (0 if the flow never started a stream or was
lost).

2.4 Ordering
------------

The outcome where requests meet is given in this table.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
two packets of one flow                     processed in arrival order; their
                                            bytes form one stream
packets of different flows                  processed in parallel; the order
                                            of their reports is free
reports of one flow                         in stream order; every match
                                            report precedes the stream's end
                                            or error report
a packet for a flow whose page is being     waits at its header, and is
evicted                                     inflated after the eviction's last
                                            write response and a fill of that
                                            page into a lane
a packet with stream start for a flow       the open stream is abandoned; its
that has an open stream                     page is not evicted; no report
a packet for a flow resident in a lane      forwarded to that lane; never
                                            starts a second copy of the flow
more flows with traffic than lanes          each lane takes a new flow only
                                            when its current flow has no input
                                            left; the choice of lane is free
rule load requested during traffic          acceptance stops at the next packet
                                            boundary; the lanes finish all
                                            accepted input; then the load runs
                                            (unless the lanes power down
                                            first, section 4.1) and every
                                            flow restarts its
                                            automaton at state 0 from its next
                                            byte (section 2.5)
==========================================  ===================================

2.5 Rule loads and generations
------------------------------

A rule load is started by COMMAND.RULE_LOAD or by the power sequencer after
the lanes power up. A load started by software advances the rule generation
(STATUS.RULE_GEN). Each flow's page holds the generation under which its
automaton state was reached. When a flow is filled into a lane under another
generation, its automaton restarts at state 0, so no flow continues in a state
of an old image. This holds after any number of software loads since the
flow's page was written, although RULE_GEN is 8 bits and counts loads modulo
256. The software load that takes RULE_GEN from 255 to 0 lasts 4,096 to 6,144
cycles longer than the others, with RULE_LOAD_BUSY at 1 and the stream
waiting, and RULE_LOAD_DONE is set at its end. Flows resident in lanes during
a software load restart at state 0 as well. A load after power-up keeps the
generation, because the image in memory is the same. COMMAND.RULE_LOAD while a
load runs is ignored. RULE_BASE and the image there change only right before
COMMAND.RULE_LOAD, while no power-up can begin: with POWER_POLICY always on
and the lanes on, or with POWER_POLICY always off.

2.6 Byte rate and window swap
-----------------------------

Each lane inflates and scans one byte per cycle inside a block body. Four
lanes at 0.888 ns give 36,036 Mb/s of inflated payload. A swap of a lane
without prefetch moves 1,032 beats out and 1,032 beats in, and ends at most
1,100 cycles after its first read beat is accepted on the R channel, with the
memory answering at one beat per cycle in both directions. The end of a swap
is the later of its last W beat and its last R beat.

3. Reports
==========

The report word on ``m_axis_tdata`` is laid out as in this table.

=======  ==========  ==========================================================
Bits     Field       Content
=======  ==========  ==========================================================
[63:61]  KIND        1 match, 2 stream end, 3 stream error, 4 flow lost
[60:50]  FLOW        flow number
[49:48]  LANE        lane that produced the report; informational, since the
                     choice of lane is free
[47:40]  CODE        match identifier (kind 1), error code (kind 3), else 0
[39:0]   OFFSET      kind 1: offset of the byte that completed the match;
                     kind 2: inflated length of the stream; kind 3: section
                     2.3; kind 4: 0
=======  ==========  ==========================================================

A flow-lost report (kind 4) is sent for each flow whose only current copy was
in a lane when VDD_LANE failed (section 4.3). The flow's stream is then
treated as failed, and its next packet without stream start draws error 6.

4. Power
========

4.1 Power policy
----------------

CONTROL.POWER_POLICY selects always on (0 or 3), always off (1) or automatic
(2). In automatic mode the lanes are powered down after IDLE_TIMEOUT cycles of
``clk`` with no accepted beat and no lane busy, and are woken when a packet
arrives. A new IDLE_TIMEOUT applies when the count next restarts, at an
accepted beat or a busy lane. With the lanes off, an arriving packet is parked
while its ring has room, and the stream waits after that until the lanes are
on again.

A rule load requested while the lanes are off waits for them, with
RULE_LOAD_BUSY at 1, and the stream waits at the next packet boundary for
the load (section 2.4) instead of parking. The command alone does not wake
the lanes. In automatic mode a packet that waits there with CONTROL.ENABLE
at 1 wakes them. Under always off the load and the stream wait until the
policy allows the lanes to power up. A load that is still waiting when the
lanes begin to power down, or that is requested while they are off, runs
with the load after the next power-up, so RULE_GEN advances by one, and
before every packet taken earlier and not yet inflated, even one taken
before the command; those flows restart at state 0 from the first byte of
that packet.

4.2 Power sequence
------------------

The sequencer powers the lanes down only after every resident page has been
evicted, in the order: clamps on, lane reset asserted, lane clocks stopped,
``pwr_req`` low. The lanes count as off once ``pwr_good`` is seen low. It
powers them up in the order: ``pwr_req`` high, a rising ``pwr_good`` seen
through its synchronizer, lane clocks on with lane reset asserted for 16
cycles, reset released, clamps off, rule load. The lanes take flows only after
the rule load.

A rise of ``pwr_good`` within 16 cycles of raising ``pwr_req`` is taken as the
end of an earlier switch: the sequencer drops ``pwr_req`` again and waits for
``pwr_good`` low, because a regulator needs far longer than 16 cycles to switch.
STATUS.LANES_ON rises with the start of the rule load after power-up, four
cycles after the clamps open, and stays 1 during that rule load.

After a core reset, ``pwr_req`` stays low until ``pwr_good`` has been seen low
through a synchronizer that the core reset does not clear. Only then may a
power-up begin, so a short core reset never restarts the handshake while the
regulator is still switching.

The power-up after a core reset does not wait for software. POWER_POLICY
resets to always on, so the lanes are powered up once ``pwr_good`` has been
seen low, and the rule load that follows reads 260 beats at RULE_BASE, whose
reset value is 0, whatever CONTROL.ENABLE is. The system must answer these
reads, and an error response sets IRQ_STATUS.AXI_ERROR. After a core reset,
software therefore writes PAGE_BASE and RULE_BASE, waits until STATUS shows
RULES_VALID at 1 and RULE_LOAD_BUSY at 0, and starts a load with
COMMAND.RULE_LOAD, since a command during the power-up load may be ignored
(section 2.5). It sets CONTROL.ENABLE once RULE_GEN has advanced and
RULE_LOAD_BUSY reads 0 again.

4.3 Loss of VDD_LANE
--------------------

A fall of ``pwr_good`` while the lanes are on clamps the lanes at once, sets
IRQ_STATUS.POWER_FAULT and IRQ_STATUS.FLOW_LOST (if any flow was lost), and
sends a flow-lost report for each flow that was resident. A flow that had
left its lane but whose page the pager had not yet written in full counts as
resident. Write bursts already issued are completed with WSTRB all zero, and
read beats already requested are accepted and discarded, so the AXI4 port is
left with no open transaction. The lost flows' records show them not
resident, with a failed stream. The lanes then stay off until the policy
powers them up again. A packet whose header waits for a lane is kept, and is
inflated after the power-up. Whether a packet of a lost flow that was taken
before the fall draws error 6 is free.

4.4 Test mode
-------------

While ``test_mode`` is 1 the sequencer's outputs are overridden: the clamps are
open, ``pwr_req`` is 1, lane resets are released and the lane clock gates pass
the clock. The lanes must be powered before ``test_mode`` is set.

5. Test
=======

5.1 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
resets the controller to Test-Logic-Reset, and the instruction and the BIST
control register to their reset values, without ``tck``. The release of
``trst_n`` is synchronized to ``tck``, so the controller stays in
Test-Logic-Reset for the first two rising edges of ``tck`` after ``trst_n``
rises. ``tms`` must be held at 1 over those edges, as the standard's pull-up
on ``tms`` does. The instruction and RUN take their new values at the rising
edge of ``tck`` that leaves Update-IR or Update-DR, half a cycle after the
falling edge on which the standard updates them. The instructions are listed
in this table.

==========  ======  ====================  =====================================
Name        Code    Data register         Function
==========  ======  ====================  =====================================
IDCODE      0001    32 bits               reads 0x1D5E0001; the reset
                                          instruction
MBIST_CTRL  1000    2 bits                [0] RUN, captured as its present
                                          value: a change from 0 to 1 starts
                                          memory BIST of all 60 macros at
                                          speed, and 0 stops a run;
                                          [1] reserved, captured as 0 and
                                          ignored at update
MBIST_STAT  1001    62 bits               [0] DONE, [1] FAIL (any macro),
                                          [61:2] failing macros, one bit each
BYPASS      1111    1 bit                 bypass
others      -       1 bit                 act as BYPASS
==========  ======  ====================  =====================================

Memory BIST runs March C- on every macro and destroys their contents. The
order of the 60 fail bits is: lane 0's 14 macros (window 0 to 7, transitions 0
to 3, literal/length table, distance table), then lanes 1, 2 and 3, then the
two context macros and the two staging buffers.

RUN reaches the engines through two-flop synchronizers in ``clk``, and the
status returns through a two-flop synchronizer in ``tck``, so a Capture-DR of
MBIST_STAT shows the status as it stood two or three rising edges of ``tck``
earlier. DONE rises once every macro has been tested, and FAIL and the fail
bits are valid when it does. Loading RUN with 1 while it is 1 starts nothing,
and MBIST_STAT keeps its result. Clearing RUN stops a run in progress or ends
a completed one, and MBIST_STAT then reads all zeros. The status settles well
within the instruction scan that must come between a load of RUN and a read of
MBIST_STAT, so that read already shows it.

``trst_n`` clears RUN at any time, without ``tck``, and so stops a run as
clearing RUN does. Test-Logic-Reset, reached by ``trst_n`` or by ``tms``,
also clears RUN at each rising edge of ``tck`` in that state. A RUN of 1 that ``trst_n`` clears while it is still
crossing into ``clk`` may start some of the engines for a few cycles of
``clk`` before they stop. ``rst_n`` leaves RUN as it is, but stops a run in
progress and clears MBIST_STAT to all zeros. If RUN is still 1 when ``rst_n``
ends, a new run starts, on the top's four macros at once and on each lane's
macros when the lane's reset is released in the power-up that follows the core
reset (section 4.2). DONE then rises when both have finished. The same holds
for a RUN that ``rst_n`` meets while it is crossing into ``clk``.

A run owns the macros from its start to its end. The data path's own accesses
to them are lost and its reads return undefined data, while the run's result
is not affected. Traffic and rule loads must therefore not overlap a run.
Before RUN is set, CONTROL.ENABLE must be 0, STATUS must show no lane busy and
no rule load busy, and the lanes must be on (STATUS.LANES_ON) with POWER_POLICY
always on. A lane that loses its power during a run holds DONE at 0, and it
repeats its test when it is powered up again while RUN is 1.

Every run destroys the contents of the macros it has touched, including a run
stopped early and a start that ``trst_n`` cuts short. Before functional use,
RUN is cleared (or ``trst_n`` asserted), and then a core reset and a rule load
follow, in that order. A core reset while RUN is 1 would start another run,
which the rule load after the power-up would overlap.

5.2 Scan
--------

Scan is entered with ``test_mode`` and ``scan_en`` and the lanes powered. The
top's own flops form at least one chain per clock, and each lane has four
chains. ``scan_in`` and ``scan_out`` have 22 bits, mapped as in this table.

=======  ======================================================================
Bits     Chains
=======  ======================================================================
[15:0]   lane chains, lane k on bits [4k+3:4k]
[19:16]  the top's ``clk`` chains
[20]     the top's ``pclk`` chain
[21]     the top's ``tck`` chain
=======  ======================================================================

6. Registers
============

6.1 Access
----------

Registers are 32 bits wide. A read of an unmapped address returns 0 with
PSLVERR, and a write to an unmapped or read-only address is ignored with
PSLVERR. A write honours ``apb_pstrb``. Each access crosses into the core
domain by a request and acknowledge handshake, so ``apb_pready`` is low for
several ``pclk`` cycles. An access that starts while the core is in reset ends
with PSLVERR, reads 0 and has no effect. An access whose request is in flight
when the core reset asserts ends with PSLVERR, and any write is lost in the
reset.

For the register block the core leaves reset at the third or fourth rising
edge of ``clk`` after ``rst_n`` rises, and the APB slave learns of it through a
two-flop synchronizer in ``pclk``. An access whose setup phase is sampled at
least one ``pclk`` cycle after the fourth edge is served. An earlier one may
still be refused as above. ``presetn`` refuses no access. An access begun while ``presetn`` is
low waits with ``apb_pready`` at 0 until the slave's reset synchronizer
releases, two or three rising edges of ``pclk`` after ``presetn`` rises, and
is then taken like any other access.

6.2 Register map
----------------

The register map is listed in this table.

======  ==============  ====  =================================================
Offset  Name            Type  Fields
======  ==============  ====  =================================================
0x000   ID              RO    0x44534501
0x004   CONTROL         RW    [0] ENABLE, reset 0; [2:1] POWER_POLICY, reset 0
0x008   COMMAND         WO    [0] RULE_LOAD: 1 starts a rule load; reads 0
0x00C   STATUS          RO    [0] READY: records cleared; [1] RULES_VALID:
                              every lane has taken a whole rule image; 0
                              from the first rule beat of a load until its
                              last, and while the lanes are off;
                              [2] LANES_ON; [3] RULE_LOAD_BUSY;
                              [7:4] LANE_BUSY, one bit a lane;
                              [23:16] RULE_GEN
0x010   IRQ_STATUS      W1C   [0] POWER_FAULT; [1] RULE_LOAD_DONE: set at
                              the end of every rule load, the power-up load
                              included; [2] FLOW_LOST; [3] AXI_ERROR
0x014   IRQ_ENABLE      RW    same bits as IRQ_STATUS, reset 0
0x018   PAGE_BASE_LO    RW    [31:12] PAGE_BASE[31:12]; [11:0] read 0
0x01C   PAGE_BASE_HI    RW    [7:0] PAGE_BASE[39:32]
0x020   RULE_BASE_LO    RW    [31:12] RULE_BASE[31:12]; [11:0] read 0
0x024   RULE_BASE_HI    RW    [7:0] RULE_BASE[39:32]
0x028   IDLE_TIMEOUT    RW    [23:0] cycles of ``clk``, reset 0x010000
======  ==============  ====  =================================================

6.3 Page layout
---------------

A flow's page lies at PAGE_BASE + flow x 0x9000 and holds 1,032 beats of 256
bits. Beats 0 to 7 hold the lane's decoder and scanner state, and beats 8 to
1,031 hold the 32 KB window. A flow's page is written only when it leaves a
lane with its stream open. Every burst is at most 128 beats long and never
crosses a 4 KB boundary. A whole page moved at once takes nine INCR bursts:
eight of 128 beats and one of 8. A prefetch reads the first beats of a page
(at most 240), and the fill that follows it reads the rest, so the bursts
around the end of the prefetch are shorter (for example 128, 112, then 16 to
reach the next 4 KB boundary). While a packet of a flow that is in no lane
waits for a lane, the pager prefetches that flow's page whenever it has no
swap, rule load or power-loss drain to run and no eviction of that flow is
still outstanding. Software must reserve 72 MB from PAGE_BASE and must not
write there while the engine is enabled.

Inflated byte ``n`` of a stream lies at window position ``p = n mod 32768``,
which is byte ``p mod 32`` of page beat ``8 + p / 32``. While a stream has
inflated fewer than 32,768 bytes, an eviction writes every window position
that the stream has not reached as zero, with all strobes set, so a page never
carries bytes of another flow. This also holds for the rest of the beat that
contains the stream's last byte.

7. Resets
=========

The resets and their minimum lengths are given in this table. The length of
``rst_n`` and ``presetn`` counts the rising edges of the named clock while the
reset is low, because the registers behind them clear only at a clock edge.
``trst_n`` needs no edge of ``tck``, so its length is a time, two periods of
``tck``.

===========  ==============  ==================================================
Reset        Minimum length  What it alone does
===========  ==============  ==================================================
``rst_n``    32 ``clk``      clears the core: dispatcher, pager, merger,
                             registers, sequencer (``pwr_req`` low until
                             ``pwr_good`` is seen low), lane resets; aborts
                             every AXI4 transaction together with the
                             interconnect; then clears the 2,048 records in
                             2,048 cycles before the stream is accepted;
                             stops a BIST run and clears MBIST_STAT, but
                             keeps RUN (section 5.1)
``presetn``  4 ``pclk``      clears the APB slave's handshake and ``irq``
                             output stage; the registers keep their values; an
                             access in flight is dropped, and a write in it
                             may or may not take effect
``trst_n``   80 ns           clears the TAP controller, its instruction and
                             RUN without ``tck``, which stops a BIST run and
                             clears MBIST_STAT (section 5.1); changes nothing
                             else
===========  ==============  ==================================================

No port accepts a transfer while the logic behind it is in reset: during
``rst_n`` and the record clear ``s_axis_tready`` is 0, ``m_axis_tvalid`` is 0 and
every AXI4 valid and ready output is 0. During ``presetn`` ``apb_pready`` is 0.
The clocks ``clk`` and ``pclk`` must run during ``rst_n`` and ``presetn``;
``tck`` need not. Each reset must be asserted once after power-up. The TAP has
no other reset, so RUN is undefined until ``trst_n`` has been asserted or the
controller has passed through Test-Logic-Reset with ``tck`` running.

At the ports of a lane partition (specification, section 3.1) the lane's
``rst_n`` comes from the sequencer, which drives it from a register in the
``clk`` domain, and it is released through the lane's own two-flop
synchronizer. With ``test_mode`` at 0 the lane therefore leaves reset at
exactly the third rising edge of ``clk`` at which its ``rst_n`` is high. An
input transfer is taken first at that edge. ``status_idle`` is 0 from the
first rising edge at which ``rst_n`` is low, and, when no transfer arrives at
the third edge, it rises at the fourth. In the top the clamps open no earlier
than that fourth edge (section 4.2), so these edges are seen only at the
lane's ports.

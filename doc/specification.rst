=============================
Geldrop-DSE Specification
=============================

Geldrop-DSE is a streaming DEFLATE inflate-and-scan engine for a network
security processor. It inflates raw DEFLATE streams (RFC 1951) of up to 2,048
flows and scans every inflated byte with a byte automaton of 256 states and 16
byte classes. It is built in ASAP7 as one top level, ``dse_top``, that holds
four copies of one hardened partition, ``dse_lane`` (``u_lane0`` to
``u_lane3``). Its ports and registers are specified in the interface
document. This document is the implementation plan: units, pipelines,
memories, clocks, resets, modes, power, floorplan and the sizes that follow
from them.

1. Main figures
===============

The figures that set the design are derived in this table.

==================================  ===========================================
Figure                              Value and derivation
==================================  ===========================================
clock period                        0.888 ns (1.126 GHz): 36 Gb/s over four
                                    lanes at one byte a cycle needs 1.125 GHz
inflated payload                    4 x 8 bit x 1.126 GHz = 36,036 Mb/s
page                                1,032 beats of 256 bits (33,024 bytes) in
                                    a stride of 36 KB; 2,048 pages take 72 MB
swap                                1,032 beats each way at one beat a cycle;
                                    limit 1,100 cycles from the first R beat
lane macros                         8 x 1,404.5 + 4 x 702.2 + 2 x 351.1
                                    = 14,747 um2
top macros                          2 x 3,387 + 2 x 2,793 = 12,360 um2
static drop budget                  3% at 1.25 x peak = 2.4% at peak, shared
                                    as 0.6% in a lane and 1.8% at the top
==================================  ===========================================

2. Units
========

2.1 Top level
-------------

The top's units are listed in this table. Each is one module of the same name
with the prefix ``dse_``.

=====================  ========================================================
Module                 Function
=====================  ========================================================
``dse_dispatcher``     accepts the compressed stream, looks up and updates
                       flow records, parks beats in staging buffer 0 and feeds
                       the four input links
``dse_flow_context``   2,048 records of 78 bits in two ``fakeram7_2048x39``;
                       clears them after reset
``dse_context_pager``  AXI4 master; fill, evict, swap, prefetch, rule load and
                       completion after power loss; staging buffer 1
``dse_merger``         round-robin merge of lane reports and dispatcher drop
                       reports onto the report stream
``dse_data_path``      the four units above and their wiring
``dse_apb_regs``       APB4 slave, handshake into the core, registers, ``irq``
``dse_power_seq``      always-on sequencer: clamps, lane resets, lane clock
                       enables, regulator handshake, power policy
``dse_isolation``      one kit AND gate with the active-low clamp enable on
                       every lane output
``dse_tap``            IEEE 1149.1 TAP controller and data registers
``dse_bist_ctrl``      BIST start and status between ``tck`` and ``clk``; the
                       top's March engine for its four macros
=====================  ========================================================

2.2 Lane
--------

The lane's units are listed in this table.

=======================  =======================================================
Module                   Function
=======================  =======================================================
``dse_input_staging``    ``CIN_DEPTH`` entries of 256 bits with byte counts
``dse_bit_aligner``      bit reservoir that feeds the decoder without bubbles
``dse_huffman_decoder``  block headers, table build, canonical decode of
                         literal/length and distance codes, history check;
                         two ``fakeram7_256x32`` code tables
``dse_copy_engine``      executes tokens, one byte a cycle; eight
                         ``fakeram_256x128`` window macros and the forwarding
                         buffer of recent output
``dse_scanner``          byte-class map in flops, one-cycle next-state loop
                         through four ``fakeram_256x64`` transition macros,
                         byte offset, report queue
``dse_page_port``        state, window and rule beats over the page link
``dse_lane_bist``        March C- over the lane's 14 macros
=======================  =======================================================

2.3 Shared wrappers
-------------------

Every SRAM, clock gate and synchronizer sits behind one of these wrappers in
``rtl/common``. Each SRAM wrapper multiplexes a test port for BIST onto the
macro. Read data is valid in the cycle after a read with ``enable`` set, and
is undefined after a cycle without it, so a reader captures it in that cycle.

============================  =================================================
Module                        Contents
============================  =================================================
``dse_sram_256x128``          ``fakeram_256x128``
``dse_sram_256x64``           ``fakeram_256x64``
``dse_sram_256x32``           ``fakeram7_256x32``
``dse_sram_256x256``          ``fakeram7_256x256``
``dse_sram_2048x39``          ``fakeram7_2048x39``
``dse_clock_gate``            ``ICGx1_ASAP7_75t_R``, enable and test enable
``dse_sync``                  two-stage synchronizer without reset
``dse_reset_sync``            asynchronous assertion, synchronous release,
                              bypassed in test mode
``dse_march_engine``          March C- over a group of equal macros
============================  =================================================

3. Lane
=======

3.1 Lane ports
--------------

Every lane port is registered at the pin inside the lane. The lane's ports are
listed in this table. The package ``dse_pkg`` holds ``CIN_DEPTH`` and
``REPORT_CREDITS``, so that the top and the lane agree without a parameter
override.

========================  ====  =====  ========================================
Port                      Dir   Width  Function
========================  ====  =====  ========================================
``clk``                   in    1      lane clock, behind the top's root gate
``rst_n``                 in    1      lane reset from the sequencer; the edge
                                       at which the lane leaves it is given in
                                       the interface document, section 7
``test_mode``             in    1      test mode
``scan_en``               in    1      scan shift enable
``scan_in``               in    4      four chains
``scan_out``              out   4
``cin_valid``             in    1      input beat
``cin_data``              in    256
``cin_bytes``             in    6      valid low bytes, 1 to 32
``cin_last``              in    1      last beat of a packet
``cin_credit``            out   1      pulse: one staging entry freed
``page_cmd_valid``        in    1      command pulse
``page_cmd_op``           in    2      0 START, 1 RESUME, 2 RULES
``page_cmd_flow``         in    11     flow of START or RESUME
``page_cmd_evict``        in    1      with START: the old window is being
                                       evicted
``page_wr_valid``         in    1      page or rule beat into the lane
``page_wr_index``         in    11     page beat 0 to 1,031, or rule beat 0 to
                                       259
``page_wr_data``          in    256
``page_rd_valid``         in    1      page beat read request
``page_rd_index``         in    11     page beat 0 to 1,031
``page_rd_data_valid``    out   1      read data, exactly 4 cycles after the
                                       request at the pins
``page_rd_data``          out   256
``match_valid``           out   1      report; sent only with a credit
``match_data``            out   64     report with LANE = 0
``match_credit``          in    1      pulse: the top freed one report entry
``cfg_rule_gen``          in    8      current rule generation
``status_idle``           out   1      nothing left to do (section 3.3)
``status_rules_valid``    out   1      all 260 rule beats received
``status_stream``         out   2      resident stream: 0 none, 1 open,
                                       2 ended, 3 failed
``bist_start``            in    1      level; a rising edge starts a run
``bist_done``             out   1
``bist_fail``             out   14     one bit a macro, order of interface
                                       section 5.1
========================  ====  =====  ========================================

3.2 Link protocols
------------------

The input link and the report link use credits, because both ends register
every signal. The top starts with ``CIN_DEPTH`` input credits and spends one
for each beat. The lane pulses ``cin_credit`` when a beat leaves staging. The
lane starts with ``REPORT_CREDITS`` report credits, spends one for each report
and gets one back on each ``match_credit`` pulse.

The page link is driven by the context pager. The commands are:

* START (op 0): the lane begins a new stream for ``page_cmd_flow``: history
  0, offset 0, automaton state 0, rule generation ``cfg_rule_gen``, stream
  open. With ``page_cmd_evict`` set, the old window is still being read out,
  and the copy engine holds every write to window beat ``k`` until page beat
  ``8 + k`` has been requested on ``page_rd`` since START. The pager reads
  state beats 0 to 7 before it sends START, and window beats only after it.
* RESUME (op 1): the lane takes page beats 0 to 1,031 on ``page_wr``, in any
  order, and starts inflating once it has all of them and has rebuilt its code
  tables. If the generation in beat 0 differs from ``cfg_rule_gen``, the
  automaton restarts at state 0.
* RULES (op 2): rule beats follow on ``page_wr``. Beat 0 clears
  ``status_rules_valid`` and beat 259 sets it. The resident flow's automaton
  restarts at state 0 and takes the generation ``cfg_rule_gen``. The lane is
  idle when RULES arrives, and no input beat is sent until beat 259 has been
  sent, so no byte is in flight during a rule load. The scan of a byte that
  arrives in that time, and its reports, are free.

A page read returns the beat 4 cycles after the request. The pager never
requests a read and writes a window beat of the same macro pair (beat index
mod 4) in one cycle, and it reads a lane's state beats only while the lane is
idle. The lane's own window traffic yields to the page link.

3.3 Idle
--------

``status_idle`` is 1 when the lane holds no input beat, no command is in
progress, the decoder waits for input or its stream has ended or failed, the
copy engine and scanner are empty, the last partial window beat has been
written, and every report has been sent. It is registered, so the pager treats
a lane as busy for 6 cycles after it sends the lane a beat or a command.

3.4 State beats
---------------

Beat 0 bits [127:0] hold the lane-level fields in this table. Bits [255:128]
of beat 0 and beats 1 to 7 belong to the decoder (section 3.5). Their layout,
and the times at which a field's content is free, are given in Decoder State
and Tokens, section 4.

=========  =====================================================================
Bits       Field
=========  =====================================================================
[10:0]     flow
[12:11]    stream status, as ``status_stream``
[52:13]    byte offset, 40 bits
[60:53]    automaton state
[68:61]    rule generation
[83:69]    window write pointer, 15 bits
[99:84]    history length, counted up to 32,768
[127:100]  0
=========  =====================================================================

3.5 Decoder
-----------

The code length is found by comparing the next 15 bits with per-length limit
registers, and the symbol's class (literal, end of block, length) with
per-length boundary registers. The symbol is read from the code table one
cycle later. Extra bits are taken in the same cycle as the code that follows
them, so a back-reference costs at most two decode cycles and yields at least
three bytes. Decoded tokens wait in a queue ahead of the copy engine. The
decoder keeps the history length and rejects a distance beyond it (error 5).
It also finishes a stream whose last code ends in the last byte received,
without waiting for more input.

The decoder saves its bit reservoir, block state, stored-block count, header
parse state and the code lengths of the current block in its part of the
state beats, and rebuilds its code tables from those lengths after a RESUME.

The decoder hands tokens to the copy engine with the fields in this table.

===========  ==================================================================
Token        Fields
===========  ==================================================================
LITERAL      byte
MATCH        length 3 to 258, distance 1 to 32,768
END          the final block has ended
ERROR        code 1 to 5
===========  ==================================================================

3.6 Copy engine
---------------

Window byte ``a`` lies in window beat ``a / 32``. Beat ``i`` lies in macro pair
``i mod 4``, row ``i / 4``; the even macro of the pair holds bytes 0 to 15
and the odd macro bytes 16 to 31. The copy engine collects output bytes in its
forwarding buffer and writes each window beat whole. Distances up to 32 are
served from the forwarding buffer and longer ones from the window. The first
byte of a back-reference leaves at most five cycles after its distance code is
decoded. On a RESUME the copy engine reloads the forwarding buffer from the
window beats around the write pointer before it takes the first token, which
takes 64 cycles.

The forwarding buffer holds 64 bytes, the current and the previous window
beat, so every source in those two beats comes from flops. A held register of
16 window bytes lets a long copy read a macro once for every 16 source bytes,
which leaves the macros free for the beat writes. At idle the last partial
beat is read, merged with the new bytes and written back, because the part of
the beat beyond the write pointer still holds history. The eviction interlock
takes the highest window beat requested so far as its progress, so the pager
reads window beats in ascending order. Commands arrive only while the lane is
idle, and a page beat in the cycle of its command is taken.

3.7 Scanner
-----------

The byte-class map is 256 entries of 4 bits in flops. The registered class
selects one of the 16 entries of the current state's row, which is one 256-bit
row across the four transition macros, and the next state returns to their
address pins within the cycle. The scanner counts the byte offset and queues
reports for the report link. A full report queue stalls the lane.

4. Top
======

4.1 Flow records and residency
------------------------------

Residency is held in the dispatcher's four lane registers (flow and state),
which every packet header is compared with, so that a flow can never be
resident in two lanes. Each flow's record holds what a flow outside a lane
needs: its stream status in bits [1:0] (as ``status_stream``) and the final
length of an ended stream in bits [41:2]. Bit 42 marks an open flow whose
page predates the last wrap of the rule generation, and bits [77:43] are 0.
Record bits
[38:0] are held in ``u_record_low`` and bits [77:39] in ``u_record_high``,
the first and the second context macro in the order of the BIST fail bits
(interface, section 5.1). The record is read in the first cycle of a
header, and every write to that flow replaces the captured record while the
header waits. Record writes use the macro port only in cycles without a
lookup.

A flow that leaves a lane keeps an entry on that lane until its record is
written, the pager has taken its eviction, and the reports it left in the
merger have gone. A header of that flow waits meanwhile, which orders every
later fill of the flow behind its eviction and keeps one flow's reports in
order across lanes. An entry whose eviction a loss of VDD_LANE cancels stays
until the loss sequence has sent its flow-lost report. The pager runs one
operation at a time, and a table of evictions whose write responses are
still due holds back any read, eviction or START of that flow. The table has
two slots, and responses return in AW order, so they are counted to the
older slot while it has responses due. When one slot frees in the cycle in
which the other is allocated, the allocated slot becomes the older.

Each lane's park ring holds only that lane's current flow. A header of a flow
that is not resident waits until some lane is free: ring empty, all credits
back, ``status_idle`` for 10 cycles and no page operation. Empty lanes are
chosen first, then lanes whose stream ended or failed, then any free lane.
Staging buffer 1 holds up to 240 prefetched beats in rows 0 to 239 and a
ring of evicted beats under W stalls in rows 240 to 255.

An eviction reads state beats 0 to 7 and then window beats 8 to 1,031 in
ascending order. The pager takes the history length from state beat 0 of that
eviction and writes every window byte at or past it as zero, with all strobes
set, both on the direct path to W and into the spill ring. Window byte ``a``
is byte ``a mod 32`` of page beat ``8 + a / 32``. A stream begun by START has
written exactly the window bytes below its history, because its write pointer
and its history both start at 0 and advance together until the history
reaches 32,768, after which every byte has been written and none is cleared.
The other bytes still hold an earlier flow's window. This includes the tail of
the beat that holds the last written byte, because the copy engine merges
that beat with the old one (section 3.6), so the rule is applied to bytes
rather than to whole beats. A RESUME restores the pointer and the history from
state beat 0 and the window from the page, whose cleared bytes return as
zeros, so the rule holds for a resumed stream as well.

4.2 Page protocol rules
-----------------------

The page protocol was model-checked before its RTL was written
(``model/murphi/README.rst``). The rules that the models showed to be needed
are these:

* The eviction of beat i is read from the lane before the fill writes beat i,
  also when the beat passes through staging buffer 1.
* A lane that starts a new stream writes window beat k only after beat k of
  the old page has been read for the eviction, state beats first. The lane
  counts those reads from START on, so no window beat of the old page is read
  before START has been sent, however long START waits for an earlier
  eviction of the new flow (the rule after next).
* No read of a flow's page (fill or prefetch) is issued until its last
  eviction has sent every W beat and every B response has returned. A count
  of outstanding responses is not enough, because it is zero before the
  eviction has issued any AW.
* A lane begins a new stream of a flow only after every eviction of that flow
  is complete, so two evictions of one page never write in parallel.
* A flow is bound to its lane from the moment the swap is asked for.
* The rule generation in a page is 8 bits and compared for equality, so it
  tells apart only pages written fewer than 256 software loads ago. The
  software load that takes the generation from 255 to 0 therefore walks the
  2,048 records, in cycles that no other access wants, and sets bit 42 of
  every open one. Every record write of the dispatcher clears the bit. No
  operation is accepted during the walk, and the load ends after it. Before
  a RESUME the pager reads the flow's record, and for a marked flow it
  clears the automaton state (bits [60:53]) of state beat 0 on its way into
  the lane, so the flow restarts at state 0.
* The dispatcher binds only an idle lane. When none is idle the stream waits,
  and the pager may prefetch the waiting packet's flow.
* A fall of ``pwr_good`` discards every parked beat and marks lost every flow
  that was in a lane or had parked beats, and every flow whose eviction had
  beats not yet read. Evictions that had read every beat complete normally.
* After a core reset no record is looked up until the clear walk has written
  every record, and no AXI4 transaction survives the reset, since ``rst_n`` is
  the interconnect's ARESETn.

4.3 Internal signals between units
----------------------------------

The register block and the sequencer exchange the signals in this table with
the data path (dispatcher, context manager, pager, merger). All are in the
``clk`` domain.

==========================  ==========  =======================================
Signal                      From        Function
==========================  ==========  =======================================
``ctl_enable``              registers   CONTROL.ENABLE
``ctl_page_base``           registers   PAGE_BASE[39:12]
``ctl_rule_base``           registers   RULE_BASE[39:12]
``cmd_rule_load``           registers   pulse, software rule load
``sts_ready``               data path   records cleared
``sts_rule_busy``           data path   rule load running
``sts_rules_valid``         data path   every lane has valid rules
``sts_rule_gen``            data path   rule generation, 8 bits
``sts_lane_busy``           data path   4 bits
``evt_rule_done``           data path   pulse
``evt_flow_lost``           data path   pulse
``evt_axi_error``           data path   pulse
``seq_lanes_on``            sequencer   lanes powered, reset done, clamps off;
                                        rises with ``seq_rule_load``
``seq_power_down_req``      sequencer   evict every page and stop using lanes;
                                        no rule load starts
``dp_lanes_drained``        data path   no page resident, nothing in flight
``seq_power_lost``          sequencer   pulse: ``pwr_good`` fell while on
``seq_rule_load``           sequencer   pulse: load rules after power-up
``dp_activity``             data path   a beat accepted or a lane busy
``dp_wake_req``             data path   a packet waits for lanes that are off
``evt_power_fault``         sequencer   pulse
==========================  ==========  =======================================

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are ``clk`` (0.888 ns, 10 ns in scan shift), ``pclk`` (10 ns) and
``tck`` (40 ns), all mutually asynchronous. Each lane's clock passes a root
clock gate in the top, on VDD. The lane's Liberty view carries its clock
insertion delay, and the top's tree balances its link registers to it. APB
transfers cross into the core by a request and acknowledge handshake. BIST
start and status cross between ``tck`` and ``clk`` through ``dse_sync``.

The top's tree clocks each root gate about 250 ps before the registers of
its branch, so a gate's enable has the period less that skew. Three
changes after the tree give that time back. The low record macro, whose
read data feeds the dispatcher's r0 and r2 enables, is clocked about 48 ps
early, since its input paths have the slack. The buffer that the tree
puts below the r1 and r2 gates goes ahead of them, which clocks those
gates one buffer later. The cells between ``s_axis_tvalid`` and the r0 and
skid enables stand beside those gates. The gates of the stream's and the
memory's port registers keep their place in the tree, because port skew
bounds those registers' latency (runs/recovery.rst, section 6).

5.2 Resets
----------

``rst_n``, ``presetn`` and ``trst_n`` are each asserted asynchronously and
released through ``dse_reset_sync``. Registers use synchronous resets, because
ASAP7's scan flop has no reset pin. The TAP controller state, its instruction
register and the BIST control register are the exception: they are cleared
asynchronously by ``trst_n``, because IEEE 1149.1 requires the TAP to reset
without ``tck``. These nine flops (TAP state, instruction and
BIST run bit) use ASAP7's flop with asynchronous reset, which has no scan
twin, so they stay off the scan chains together with the reset
synchronizers. The minimum reset lengths and what each reset alone does are
given in the interface document, section 7.

5.3 Modes
---------

The timing modes of the top are ``func``, ``lanes_off`` (isolation asserted,
lane clocks stopped), ``shift`` (scan shift at 100 MHz on ``clk`` and
``pclk``) and ``mbist`` (memory BIST at speed). The lane has ``func``,
``shift`` and ``mbist``. ``test_mode`` is 1 in ``shift`` and 0 in the
other modes. ``scan_en`` is 0 in the functional and BIST modes and free
in ``shift``, so both its rise into shift and its fall into capture are
timed into the scan flops and the clock gates' test enables at the shift
clock.

6. Sizes
========

6.1 Staging depth
-----------------

``CIN_DEPTH`` is the lane's sizing parameter (4 planned, 2 to 6 accepted).
Synthesis of the lane gives the counts in this table, and the top-level
bench gives the byte rates (workload run, seeds 1 to 3 alike). The rates
were measured with the workload cases before commit cfda822, which made
them shorter; at depth 4 the new cases give 36,036 and 36,030 Mb/s, and
depths 2 and 3 were not run again.

=========  ==========  =========  ===============  ==================
Depth      Lane cells  Registers  Resident (Mb/s)  Length-3 (Mb/s)
=========  ==========  =========  ===============  ==================
2          33,542      7,882      35,991           35,363
3          33,944      8,146      36,031           35,832
4          34,593      8,409      36,036           36,031
5          34,662      8,673      not run          not run
6          35,124      8,935      not run          not run
=========  ==========  =========  ===============  ==================

The depth is set to 4, the smallest that keeps 36,000 Mb/s on both streams.
The dispatcher's park ring gives stream writes the staging macro's port
first, and runs of 32 to 255 back-to-back writes were seen, during which no
lane gets a beat. At one compressed byte a cycle a lane bridges a stop of
about 45 cycles at depth 2, 80 at depth 3 and 112 at depth 4.

6.2 Cell counts
---------------

The statement of work estimated 26,000 instances a lane and 16,000 of the
top's own logic. At depth 4 the design needs more, and the planned size is
corrected to the figures of this table, which the outline of section 6.3
is derived from. The placed counts include the clock tree and the hold
and repair buffers, which the synthesized counts exclude, and leave out
macros, fill, decap and taps; the top's count leaves out the four lanes.
Release 1.1 is lane run L17 and top run T40 with the port-path ECO E2 (R1
at commit 7875796). The layouts of release 1.2 are lane run L22 and top
run T66 (runs/recovery.rst), whose chains are restitched by clock leaf,
and those of release 1.3 lane run L24 and top run T69 (runs/repairs.rst,
record run C7).

=======================  ==========  ===========  ============  ============  ============
Level                    Estimate    Planned      Placed, 1.1   Placed, 1.2   Placed, 1.3
=======================  ==========  ===========  ============  ============  ============
lane                     26,000      34,200       45,025        41,873        41,782
top's own logic          16,000      29,800       49,202        47,198        48,779
whole block              about       166,600      229,302       214,690       215,907
                         120,000
=======================  ==========  ===========  ============  ============  ============

The lane's excess is mostly the decoder (about 22,000 cells, 3,900
registers), whose 1,264 code-length flops let the state beats be saved in
one cycle each, and the 256-bit registers at every lane pin. The top's
excess is in the data path's 256-bit pipeline stages, the park ring's side
flags and the link registers of ``dse_lane_link`` (about 900 flops a lane).
Storing the code lengths in the distance table's spare words, with a save
of several cycles a beat, would remove about 5,000 cells a lane; it has not
been done. In release 1.1 most of the lane's 5,695 hold buffers sat on the
scan chains, whose consecutive flops stood on different clock leaves;
with the chains restitched by leaf, the lane has 338 hold buffers on scan
paths and the top 259, under one for every ten scan flops. The top's
largest class of growth over synthesis is repair buffers on long wires
(12,355 in T66), most on the broadcast of stream and write data to the
four link bands.

6.3 Outline
-----------

The lane is 134 um wide, so that four lanes, three 12 um channels and a
west column of about 100 um fill the top's 675 um. Its height follows from
the synthesized area at an aim of 53.75% utilization, with an allowance
for the clock tree, hold and repair buffers, and is limited to 41,000 um2
of die. Release 1.1 allowed 18%; with the chains restitched by leaf the
routed lane of run L19 came to 14.7% over the scan netlist's area, which
is the allowance of release 1.2 and gives 1,116 rows. The top is as tall
as a lane and the north band; in release 1.2 the north band takes the
2.7 um that the lanes gave up, so that the top's outline is unchanged.
The outlines are given in this table. The utilization is cells, taps and
macros over the core, without fill and decap.

============================  ===================  ===================  ======================
Figure                        Lane, 1.1 (L17)      Lane, 1.2 (L22)      Top, 1.1 and 1.2
============================  ===================  ===================  ======================
die                           134.0 x 305.91 um    134.0 x 303.21 um    675.0 x 429.57 um
die area                      40,992 um2           40,630 um2           289,960 um2
core                          132.35 x 304.02 um   132.35 x 301.32 um   672.84 x 427.41 um
core area                     40,238 um2           39,881 um2           287,578 um2
lane utilization              53.85%               53.70%
north band                                                              121.4 um, 124.1 um
channels between lanes                                                  11.968 um
aspect ratio                                                            1.57:1
============================  ===================  ===================  ======================

The lane's core is inset by four rows on its north edge, which holds the
pins, and by three rows elsewhere. The north band holds the link bands, the
pager's staging buffer under the AXI4 pins, and the report stream's logic;
the dispatcher's park ring stands at the foot of the west column beside the
input stream pins. In release 1.2 the west column widens by 30 um above
the link bands, where the dispatcher's cells had piled up against the
column's edge.

6.4 RTL freeze
--------------

The RTL is frozen at commit 3d38232. Every later change to rtl/ needs a
reason from a report, a review finding or a failing test, named in its
commit message.

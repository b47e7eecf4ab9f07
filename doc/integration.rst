==============================
Geldrop-DSE Integration Notes
==============================

Geldrop-DSE is delivered as one hard block, ``dse_top``, that holds four
copies of the hardened lane partition ``dse_lane`` (``u_lane0`` to
``u_lane3``). The top is on VDD and stays powered. The lanes are on
VDD_LANE, which the chip's regulator switches under the control of the
block's power sequencer. This document gives the chip team what it needs to
place, power, time and test the block. The function at the ports and the
registers is specified in the interface document, and the implementation
plan in the specification.

Release 1.4 is the block to integrate. It mends two hangs of release
1.3's context pager (runs/hangs.rst). The lanes keep release 1.3's layout
L24, and the top's layout is the run T70. The record run C9, one ``make
signoff`` of commit 8982226, gave SIGNOFF PASS at ``dse_lane`` and at
``dse_top``, and every check of the project's own passed. No release run
under the release bars has been made of release 1.4. Section 9 gives what
release 1.4 changes at the ports, section 10 what release 1.3 (commit
81f0847) changed from release 1.2 and what the regulator must keep, and
section 11 what release 1.2 (commit f6512d2, release run R2) changed
from release 1.1. The figures below name C9.

1. Outline
==========

The top is a rectangle with the four lanes in a row along its south edge,
lane 0 in the west, and 12 um channels between them. The top's own logic
fills a west column and a north band above the lanes. The outline is given
in this table.

==========================  =====================  =======================
Figure                      Lane (C9)              Top (C9)
==========================  =====================  =======================
die                         134.0 x 303.21 um      675.0 x 429.57 um
core                        132.35 x 301.32 um     672.84 x 427.41 um
channels between lanes                             11.968 um
signal routing              M2 to M6               M2 to M7
supply grid                 M1, M2, M5, M6         M1, M2, M5, M7 to M9
supply pins                 M6 straps              M9 straps under bumps
==========================  =====================  =======================

Each level's LEF marks every layer that the level uses as blocked over its
whole area, so nothing can be routed over the top below the bump layer.

2. Pins
=======

All signal pins of the top are on its west, north and east edges, grouped
by interface. None is on the south edge, which the lanes fill. The edges
and layers are given in this table.

====================================  =====  =====
Ports                                 Edge   Layer
====================================  =====  =====
``s_axis_*``, ``m_axis_*``            west   M4
``m_axi_*``, ``clk``, ``rst_n``       north  M5
``apb_*``, ``irq``, ``pclk``,         east   M4
``presetn``, ``tck``, ``trst_n``,
``tms``, ``tdi``, ``tdo``,
``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``,
``pwr_req``, ``pwr_good``
====================================  =====  =====

The input stream's pins lie on the west edge from 4 to 133 um, under the
context macros, with its handshake, keep and user pins at 118 to 133 um.
The report stream's pins lie on the west edge above the lanes' height. The
AXI4 pins lie on the middle 30% of the north edge, and the east pins above
the lanes. The place of every pin is given by ``dse_top.lef`` of the
hand-off.

The supply pins VDD, VDD_LANE and VSS are the M9 straps of each net. The
lane's signal pins are all on its north edge on M5, and its supply pins
VDD_LANE and VSS are its M6 straps. The ports themselves are listed in the
interface document, section 1.

3. Power
========

3.1 Rails and bumps
-------------------

The block has three supply nets. VDD feeds the top's cells, the SRAM
macros of the top and the isolation clamps. VDD_LANE feeds the four lanes
and is switched off chip. VSS is shared and joined in metal across every
lane edge. Both supplies are 0.63, 0.70 and 0.77 V at the SS, TT and FF
corners.

Bumps stand on a square array at a 50 um pitch with 16 um pads, power and
VSS alternating like a checkerboard. A power bump over a lane carries
VDD_LANE, any other power bump VDD. The array is centred on the die and
shifted by whole strap pitches so that no pad lies over a channel between
lanes. Under every bump column run M9 straps and under every row M8 straps,
2 um wide, with eight pairs of one power and one VSS strap a bump pitch, so
that each bump lands on straps of its own net. The bump counts of C9 are
given in this table.

==========  =====  =========================================
Rail        Bumps  Fed area
==========  =====  =========================================
VDD         20     west column and north band
VDD_LANE    36     over the four lanes
VSS         56     whole die
==========  =====  =========================================

``make ir-maps`` draws the bump plan of the final top into
``doc/images/bump_plan.png`` and lists every bump with its rail in
``doc/images/bump_plan.txt``.

.. image:: images/bump_plan.png
   :width: 480

3.2 Regulator handshake
-----------------------

The block asks for VDD_LANE with ``pwr_req`` and learns that it is in range
from ``pwr_good``, which is asynchronous and synchronized inside. The
regulator must hold ``pwr_good`` low until VDD_LANE is in range. It must
also take longer than 16 cycles of ``clk`` to switch, because a rise of
``pwr_good`` within 16 cycles of a rise of ``pwr_req`` is taken as the end
of an earlier switch, and the sequencer then drops ``pwr_req`` again.

The sequencer powers the lanes up in this order:

1. ``pwr_req`` high;
2. a rising ``pwr_good`` seen through its synchronizer;
3. lane clocks on with the lane reset asserted for 16 cycles;
4. lane reset released;
5. clamps opened;
6. rule load from system memory, after which the lanes take flows.

It powers them down only after every resident page has been evicted, in
this order:

1. clamps closed;
2. lane reset asserted;
3. lane clocks stopped;
4. ``pwr_req`` low, and the lanes count as off once ``pwr_good`` is seen
   low.

A fall of ``pwr_good`` while the lanes are on closes the clamps at once and
raises ``irq`` (interface document, section 4.3). The pin gates the
clamp enable directly, ahead of its synchronizer, and the constraints
bound the path from the pin to the registers behind the clamps to one
period of ``clk``. A register behind the clamps that samples within that
delay of the fall can still take the lane's value, so VDD_LANE must stay
in range for one period of ``clk`` after ``pwr_good`` falls. Once it has
fallen, ``pwr_good`` must stay low for at least four cycles of ``clk``,
until the sequencer's own clamp registers have followed, or its rise
reopens the clamps. After a core reset ``pwr_req`` stays low until ``pwr_good`` has been seen low. The policy
register chooses always on, always off or power-down after an idle time
(interface document, sections 4.1 and 4.2). The regulator takes
milliseconds to switch, so the lanes stay powered between bursts of
traffic.

3.3 Static drop
---------------

The static drop limit is 3% at 1.25 times peak power, which is 2.4% at
peak. Because the drops of the two levels add, the limit is shared out as
0.6% inside a lane, from its M6 supply pins to its cells, and 1.8% in the
top, from the bump feed points to the top's cells and the lanes' pins. The
drop ahead of the bumps (package and chip grid) is outside this budget.
The budget and the results of C9's sign-off reports are given in this
table.

==========  ==========  ==========  ===============
Rail        Lane (C9)   Top (C9)    Total at peak
==========  ==========  ==========  ===============
budget      0.6%        1.8%        2.4%
VDD                     1.27%       1.27%
VDD_LANE    0.31%       0.93%       1.24%
VSS         0.28%       0.97%       1.25%
==========  ==========  ==========  ===============

The lane's worst drops are 2.16 mV on VDD_LANE and 1.99 mV on VSS, both
beside a clock buffer at (48.0, 92.3) um in the lane. The top's are
8.92 mV on VDD and 6.76 mV on VSS at the park ring's staging macro at the
foot of the west column, and 6.53 mV on VDD_LANE at lane 3. Peak power is
all four lanes inflating and scanning while the AXI4 master streams a
window swap, 377.50 mW in C9 with each lane at 83.44 mW.
Power and drop are estimates, because the SRAM macros have a typical view
only. ``make ir-maps`` draws the drop of each rail into ``doc/images`` and
gives each map's worst node and its location in
``doc/images/ir_dse_lane.txt`` and ``doc/images/ir_dse_top.txt``.

3.4 Power intent
----------------

``dse_top.upf`` and ``dse_lane.upf`` are written in UPF 2.1 (IEEE
1801-2013). The top's file is loaded at the scope of the ``dse_top``
instance and connects the lane instances' VDD_LANE and VSS pins. It
describes the domain PD_TOP on VDD and the domain PD_LANE of the four lanes
on VDD_LANE, and a state table in which VDD_LANE may be off while VDD is
on. The lane's file describes its single domain for a tool that reads the
lane alone.

No power switch is described, since VDD_LANE is switched by the regulator
outside the block, and no level shifter, since both supplies have the same
voltages. Every lane output is clamped to 0 in the top by an AND gate on
VDD whose enable is the sequencer's active-low ``lane_clamp_n[k]``. These
gates are part of the netlist, and one isolation strategy for each lane
names them by ``-instance``, so a tool that reads the UPF must insert no
clamps of its own. The lanes keep no state while off. Their pages are
saved to system memory before the power-down, and their rules are loaded
again after the power-up.

4. Clocks and resets
====================

The three clocks are mutually asynchronous, and ``tdo`` changes on the
falling edge of ``tck``. The clocks are given in this table.

=========  ===========================  =========================================
Clock      Period                       Domain
=========  ===========================  =========================================
``clk``    0.888 ns (1.126 GHz); 10 ns  everything but the APB slave and the TAP;
           in scan shift                each lane behind its root clock gate
``pclk``   10 ns                        APB slave
``tck``    40 ns                        TAP controller and BIST control
=========  ===========================  =========================================

The timing allows 27 ps of uncertainty for setup and 8 ps for hold on every
clock. The clock insertion delay of ``clk`` inside the block is 519.7 ps
at SS, with 62.0 ps of skew (C9). Inside a lane it is 292.7 ps at SS, with
29.3 ps of skew, and the lane's registers are clocked 289.1 to 323.6 ps
after the lane's clock pin at SS, 208.0 to 235.1 ps at TT and 160.3 to
185.0 ps at FF. The timing views carry these delays.

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. The minimum lengths and what each reset alone does are
given in this table (interface document, section 7).

===========  ==============  ===================================================
Reset        Minimum length  What it alone does
===========  ==============  ===================================================
``rst_n``    32 ``clk``      clears the core, the registers included, asserts
                             the lane resets and aborts every AXI4
                             transaction. ``pwr_req`` stays low until
                             ``pwr_good`` is seen low, so the lanes are
                             powered down, and then up again because
                             POWER_POLICY resets to always on. The 2,048 flow
                             records are cleared in 2,048 cycles before the
                             stream is accepted. A BIST run is stopped and
                             MBIST_STAT is cleared, but RUN keeps its value,
                             and a RUN of 1 starts a new run when the reset
                             ends (section 6.3).
``presetn``  4 ``pclk``      clears the APB handshake and the ``irq`` output
                             stage. The registers keep their values. An
                             access in flight is dropped, and a write in it
                             may or may not take effect.
``trst_n``   80 ns           clears the TAP controller, its instruction and
                             the BIST control bit RUN without ``tck``, which
                             stops a BIST run and clears MBIST_STAT. It
                             changes nothing else.
===========  ==============  ===================================================

``rst_n`` is also ARESETn of the AXI4 master and must be shared with the
interconnect, so that no transaction survives a core reset. ``clk`` and
``pclk`` must run while ``rst_n`` and ``presetn`` are asserted. ``tms``
must be held at 1 over the first two rising edges of ``tck`` after
``trst_n`` rises.

5. Timing
=========

5.1 Port budgets
----------------

The block's constraints leave the time outside the block to the chip as
given in this table. Each budget is the largest outside delay, counted
from the mean clock arrival at the block's registers, and the smallest
outside delay is 0 on every port, so the chip must hold each input until
that clock edge has passed.

===========================================  ======  ===========  ===========
Ports                                        Clock   Inputs       Outputs
===========================================  ======  ===========  ===========
``s_axis_*``, ``m_axis_*``                   clk     355 ps       355 ps
``m_axi_*``                                  clk     490 ps       490 ps
``apb_*``, ``irq``                           pclk    5 ns         5 ns
``tms``, ``tdi``; ``tdo`` (falling edge)     tck     20 ns        20 ns
``test_mode``, ``scan_en``, chains 0 to 19   clk     20% of the   20% of the
                                                     period       period
chain 20                                     pclk    2 ns         2 ns
chain 21                                     tck     8 ns         8 ns
===========================================  ======  ===========  ===========

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every output. The test pins' budgets apply in scan shift, at the 10 ns
shift clock, where the constraints time ``scan_en`` on both edges. In the
functional and BIST modes ``test_mode`` and ``scan_en`` must be held at 0.
``rst_n``, ``presetn``, ``trst_n`` and ``pwr_good`` are
asynchronous, and ``pwr_req`` is a level that the regulator waits on. Each
of them is bounded to one period of its clock inside the block.

5.2 Timing views
----------------

The timing modes are ``func``, ``lanes_off`` (clamps closed, lane clocks
stopped), ``shift`` (scan shift at 10 ns) and ``mbist`` (memory BIST at
speed). The lane has ``func``, ``shift`` and ``mbist``. The views to use
for each purpose are given in this table.

=============================  ===================================================
Purpose                        Files
=============================  ===================================================
chip timing with the block     ``dse_top_slow.lib`` for setup, ``dse_top_fast.lib``
as one cell                    for hold, ``dse_top_typ.lib`` for power
timing through the block,      ``dse_top.v`` and ``dse_lane.v``;
every mode                     ``dse_top_CORNER.spef``, and ``dse_lane_CORNER.spef``
                               read once for each lane instance; the mode's
                               ``dse_top_MODE.sdc``
block placement and routing    ``dse_top.lef``
power intent                   ``dse_top.upf`` with ``dse_lane.upf``
=============================  ===================================================

Each Liberty view was written with one corner loaded, in mode ``func``,
with the routed wires and the built clock tree, and with the lanes timed by
their own views of that corner. The other modes are timed through the
netlists. The views leave out the block's exceptions that end at a port,
so ``pwr_req`` has a plain arc from ``clk`` in them. It is a level that
the regulator waits on and needs no budget in the chip. The kit has one
set of extraction rules, so the three SPEF files of a level hold the same
parasitics. SRAM macro paths carry a 10% derate, because the macros have a
typical view only.

5.3 Timing results
------------------

C9's sign-off timed each level with extracted parasitics and 5% OCV in
every mode at SS, TT and FF, the top with the lanes' Liberty views. The
project's flat timing timed both levels' netlists together at SS and FF.
The worst slacks are given in this table.

======================  =============  =============  ==========================
Timing (C9)             Setup at SS    Hold at FF     Worst paths
======================  =============  =============  ==========================
lane, every mode        +29.9 ps       +16.2 ps       register to register
top, every mode         +11.5 ps       +10.9 ps       setup record macro to
                                                      clock gate enable, hold
                                                      scan path
flat, func, lanes_off   +11.5 ps       +10.9 ps       as at the top
and mbist
flat, shift             +4,442.3 ps    +10.9 ps       hold as at the top
======================  =============  =============  ==========================

Every slack keeps the project's guard band of 10 ps, the top's and flat
timing's by the least. The worst setup path at the top runs from the low
record macro's read data ``rd_out[0]`` into the enable of the
dispatcher's r0 clock gate, inside the block, and flat timing reads it
the same. The worst hold path runs from the pager's ``spill_fetch_q``
into the scan input of ``burst_ready_q``. The worst setup path from a
port runs from ``s_axis_tdata[192]`` into the dispatcher's first stage,
at +14.2 ps at the top and +16.4 ps in flat timing, so a chip that
exceeds that input's budget of section 5.1 will fail on it first.

6. Test
=======

6.1 Scan
--------

The block has 22 scan chains, with ``scan_in`` and ``scan_out`` mapped as
in this table (interface document, section 5.2). The lengths are those
that the flow's stitching step reported in T70's layout build. The
stitching cuts the scan flops of each clock into stripes of equal length,
so the lengths change only with the number of registers. Once the clock
tree is built, each chain is stitched again by clock leaf with the same
flops, which changes the order within the chain and keeps its length.

=======  ======================================  =======================
Bits     Chains                                  Length (flops)
=======  ======================================  =======================
[15:0]   lane chains, lane k on bits [4k+3:4k]   2,101 or 2,102
[19:16]  the top's ``clk`` chains                2,438 or 2,439
[20]     the top's ``pclk`` chain                142
[21]     the top's ``tck`` chain                 191
=======  ======================================  =======================

Every scan flop inverts, since ASAP7's scan flop has only an inverted
output. The reset synchronizers and the nine TAP flops with an asynchronous
reset are on no chain.

Scan is set up as follows:

* the lanes are powered (``pwr_good`` high) before ``test_mode`` is set,
  since test mode opens the clamps;
* ``test_mode`` is 1 for shift and capture; it holds the clamps open,
  ``pwr_req`` high, the lane resets released and the lane clock gates open,
  and it bypasses the reset synchronizers so that each reset pin drives its
  domain's resets;
* ``scan_en`` is 1 for shift;
* shift runs at 10 ns on ``clk`` and ``pclk``, and ``tck`` is timed at
  40 ns.

6.2 TAP instructions
--------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are listed in this table (interface document, section 5.1).

==========  ======  =============  =================================================
Name        Code    Register       Function
==========  ======  =============  =================================================
IDCODE      0001    32 bits        reads 0x1D5E0001; the reset instruction
MBIST_CTRL  1000    2 bits         [0] RUN: a change from 0 to 1 starts memory
                                   BIST of all 60 macros, and 0 stops a run;
                                   [1] reserved, reads 0
MBIST_STAT  1001    62 bits        [0] DONE, [1] FAIL, [61:2] one bit a macro
BYPASS      1111    1 bit          bypass; every other code acts as BYPASS
==========  ======  =============  =================================================

6.3 Memory BIST
---------------

Memory BIST runs March C- on every macro at the speed of ``clk`` and
destroys their contents. A run owns the macros from its start to its end.
The data path's own accesses to them are lost in that time, and its reads
return undefined data, so traffic and rule loads must not overlap a run. A
run is made as follows:

1. Bring the block to rest with the lanes powered. Before RUN is set,
   CONTROL.ENABLE must be 0, STATUS must show LANE_BUSY and RULE_LOAD_BUSY
   at 0, POWER_POLICY must be always on and the lanes must be on
   (STATUS.LANES_ON = 1). The clamps hold the lanes' BIST outputs at 0
   while the lanes are off, and the automatic policy would power them down
   during the run.
2. Assert ``trst_n`` for at least 80 ns and release it with ``tms`` held at
   1, load MBIST_CTRL and shift RUN = 1. Only a change of RUN from 0 to 1
   starts a run. RUN takes its new value at the rising edge of ``tck`` that
   leaves Update-DR, and the run starts once RUN has crossed into ``clk``
   through a two-flop synchronizer.
3. Load MBIST_STAT and read it until DONE is 1. DONE stays 0 until every
   macro has been tested.
4. FAIL is 1 if any macro failed. The failing macros are named by bits
   [61:2] in this order: lane 0's 14 macros (window 0 to 7, transitions 0
   to 3, literal/length table, distance table), then lanes 1, 2 and 3, then
   the two context macros and the two staging buffers.
5. Clear RUN by shifting RUN = 0 into MBIST_CTRL, by asserting ``trst_n``
   or by taking the TAP to Test-Logic-Reset. MBIST_STAT then reads all
   zeros.
6. With RUN at 0, assert ``rst_n`` and bring the block up as after any core
   reset, with a rule load before CONTROL.ENABLE is set (interface document,
   section 4.2). The run has overwritten the flow records and the
   transition tables, but it does not clear STATUS.RULES_VALID.

The largest macros have 2,048 words, so a run takes at least 20,480 cycles
of ``clk`` (18.2 us). Clearing RUN in any of the ways of step 5 stops a run
in progress. A RUN of 1 that ``trst_n`` clears while it is still crossing
into ``clk`` may start some of the engines for a few cycles of ``clk``
before they stop.

A core reset also stops a run in progress and clears MBIST_STAT, but it
leaves RUN as it is. If RUN is still 1 when ``rst_n`` ends, a new run
starts on the top's four macros at once, and on each lane's macros when the
lane's reset is released in the power-up that follows the core reset. DONE
rises when both have finished. The same holds for a RUN that ``rst_n``
meets while it is crossing into ``clk``. The new run overlaps the clearing
of the flow records and the rule load after the power-up, so RUN must be
cleared before the core reset of step 6. A lane that loses its power during
a run holds DONE at 0, and it repeats its test when it is powered up again
while RUN is 1 (interface document, sections 5.1 and 7).

7. Hand-off
===========

``make handoff`` brings both levels up to date to GDS and writes the
hand-off into ``build/handoff``, with one folder for each level. The files
are listed in this table.

==============================  ===================================================
File                            Content
==============================  ===================================================
``LEVEL.gds``                   layout; the top's holds the lanes' layout
``LEVEL.v``                     netlist without taps, fill and decaps
``LEVEL_physical.v``            netlist with every cell and its supply connections
``LEVEL_slow.spef``,            parasitics of each corner
``LEVEL_typ.spef``,
``LEVEL_fast.spef``
``LEVEL.lef``                   abstract
``LEVEL_slow.lib``,             timing views of each corner
``LEVEL_typ.lib``,
``LEVEL_fast.lib``
``LEVEL_MODE.sdc``              constraints of each mode, written by the timer
                                from the project's constraints; they use no
                                variable and read no other file
``LEVEL.upf``                   power intent
``MANIFEST.rst``                commit, build stamps and SHA-256 of every file
==============================  ===================================================

The files of the modes ``func`` and ``mbist`` are equal, since the
constraints set the same case analysis in both. The lane's LEF and Liberty
views are the files that the top's layout and the top's sign-off read. The
manifest gives their SHA-256 beside that recorded by the top's sign-off
run in ``build/signoff/dse_top``, and the hand-off stops if that record is
missing or differs.

8. Known limitations and open items
===================================

Both levels gave SIGNOFF PASS in C9. Every check of the project's own
passed after C9, and nothing stands in ``signoff/pending``. No release
run has been made of release 1.4. The known limitations and open items
that concern the chip team are these. The README's section 4 lists every open item
with the same figures.

* Global routing ends with overflow at both levels, 77 tracks in the lane
  and 2,538 at the top in the congestion maps of L24 and T70, against
  3,128 at the top on T69 and 54 and 270 in release 1.2's layouts. The router counts it
  against the capacity left after it holds 25% of every layer's tracks in
  reserve, and it reports that every overflowing gcell edge still has free
  tracks. Detailed routing, DRC and LVS pass at both levels. At the top
  most of it lies at the east edge of the west column's north end, where
  the dispatcher's cells meet the north band. The top's routing room is
  smallest there, and a later ECO there has the fewest free tracks
  (``doc/images/congestion_dse_top.png``).
* Sign-off runs the design rule deck on a sample of windows of about
  10 um, 585 of the top's 2,924 and 87 of the lane's 434, the same draw in
  every run. On release 1.2's layouts two further draws at each level
  (seeds 3 and 4) raised the share checked to 39% of the lane's windows
  and 37% of the top's (runs/recovery.rst, section 9). On release 1.3's
  and 1.4's layouts only the one draw has run, and it passed with no violation
  outside the rules that stock blocks break too. The other windows have
  not been checked with the deck.
* The smallest margins are the top's and flat timing's setup of +11.5 ps,
  from the low record macro into a clock gate's enable, and hold of
  +10.9 ps, on a scan path (section 5.3). The top's clock skew at SS is
  62.0 ps, against 40.6 ps in release 1.3, and its insertion delay
  519.7 ps, against 433.1 ps; the cause was not analysed.
* The kit's SRAM macros are abstracts, whose layout is empty in the GDS,
  with a typical timing view only, so power, drop and paths through them
  are estimates.
* The lane has 34,173 synthesized cells and the top's own logic 29,897
  (C9), against the statement's estimates of 26,000 and 16,000
  (specification, section 6.2).
* Each SDC's port budgets name the register at the mean clock arrival of
  the slow corner. The timer picks it again at each corner from the
  project's constraints, so hold at the fast corner may differ slightly in
  a chip session that reads the written file.
* Scan capture and ATPG patterns have not been generated. Scan shift
  through every chain is simulated on the layout's netlists.
* The reset synchronizers and the nine TAP flops with an asynchronous reset
  are on no scan chain.
* Five mutants of the RTL survive the top-level bench, and four of them
  the lane bench too (README, section 4.1).

9. Changes from release 1.3
===========================

Release 1.4 mends two hangs of release 1.3's context pager
(runs/hangs.rst). The lane keeps release 1.3's layout L24, its LEF and
its Liberty views. The top is laid out again from the new RTL with the
same outline, pin edges and layers, supply pins and bump plan, so the
top's LEF, netlist and scan order of release 1.4's hand-off must be
read. No port, register or timing budget changes. What changes at the
ports is given in this table.

===============================  =================================================
Change                           Seen at the ports
===============================  =================================================
rule load waiting when the       the load runs with the load after the next
lanes begin to power down        power-up and RULE_GEN advances by one, as
(interface, 4.1)                 interface 4.1 says; release 1.3 could start it
                                 as the clamps closed and then hold
                                 ``s_axis_tready`` at 0 after the power-up
new stream of a flow whose       inflated once the eviction's last write response
eviction waits for a write       has come; release 1.3 could stop that lane, and
response (interface, 2.4)        then the stream port, for good
eviction of a lane's flow        the window beats of the outgoing flow are read
(specification, 4.2)             only after the new stream's START, so the
                                 eviction's W beats start a few cycles later,
                                 and wait as long as START waits for an earlier
                                 eviction of the new flow
===============================  =================================================

The worst slacks moved as given in this table.

======================  ==================  ==================
Worst slack             Release 1.3 (C7)    Release 1.4 (C9)
======================  ==================  ==================
lane setup at SS        +29.9 ps            +29.9 ps
lane hold at FF         +16.2 ps            +16.2 ps
top setup at SS         +38.3 ps            +11.5 ps
top hold at FF          +14.0 ps            +10.9 ps
flat setup at SS        +11.6 ps            +11.5 ps
flat hold at FF         +13.7 ps            +10.9 ps
======================  ==================  ==================

The top's clock insertion delay at SS rose from 433.1 to 519.7 ps, and its
skew from 40.6 to 62.0 ps; the timing views of the lane are release 1.3's.
Peak power is 377.50 mW against 378.95 mW, and the static drop over both
levels is at most 1.27% on every rail, as before. The scan chains keep
their ports, counts and lengths, and their order within each chain is
new at the top.

10. Changes from release 1.2 to release 1.3
===========================================

Release 1.3 mends six defects of release 1.2's RTL and times ``scan_en`` in
scan shift (runs/repairs.rst). Both levels are laid out again from the new
RTL with the same outline, pin edges and layers, supply pins and bump plan.
The exact places of the signal pins and the order of the flops within each
scan chain come from the new layouts, so the LEF and the netlists of
release 1.3's hand-off must be read. What changes at the ports is given in
this table.

===============================  =================================================
Change                           Seen at the ports
===============================  =================================================
error-6 reports after a stream   one report for each packet, however many follow;
end (interface, 2.3)             a lane's input waits while 16 reports wait
rule load with the lanes off     a packet that waits for the load wakes the lanes
(interface, 4.1)                 in automatic mode; the command alone does not
wrap of the rule generation      the load that takes RULE_GEN from 255 to 0 lasts
(interface, 2.5)                 4,096 to 6,144 cycles longer
loss of VDD_LANE (interface,     a flow-lost report also for each flow whose page
4.3)                             the pager had not yet written in full
page reads (specification,       no read of a page before every write response of
4.2)                             its last eviction, also when two evictions
                                 overlap
clamps (interface, 4.3)          closed as ``pwr_good`` falls, without a clock
                                 edge; see section 3.2 for what the regulator
                                 must keep
``scan_en`` (section 5.1)        timed on both edges in scan shift
===============================  =================================================

The regulator must keep VDD_LANE in range for one period of ``clk`` after
``pwr_good`` falls, and hold ``pwr_good`` low for at least four cycles of
``clk`` once it has fallen (section 3.2).

The scan chains keep their ports and counts. The top's ``clk`` chains
have 2,438 or 2,439 flops, two more than in release 1.2, and the lanes'
and the other chains keep their lengths (section 6.1). The worst slacks
moved as given in this table.

======================  ==================  ==================
Worst slack             Release 1.2 (R2)    Release 1.3 (C7)
======================  ==================  ==================
lane setup at SS        +45.3 ps            +29.9 ps
lane hold at FF         +16.3 ps            +16.2 ps
top setup at SS         +20.5 ps            +38.3 ps
top hold at FF          +10.4 ps            +14.0 ps
flat setup at SS        +20.5 ps            +11.6 ps
flat hold at FF         +10.4 ps            +13.7 ps
======================  ==================  ==================

The top's clock insertion delay at SS fell from 526.4 to 433.1 ps, and
its skew from 76.4 to 40.6 ps. Peak power is 378.95 mW against
379.44 mW, and the static drop over both levels is at most 1.27% on
every rail, against 1.48% on VSS before.

11. Changes from release 1.1 to release 1.2
===========================================

Release 1.2 is the same RTL laid out again to recover area and power
(runs/recovery.rst). What changes for the chip team between the two
releases is given here.

The top's outline, its pin edges and layers, its supply pins and its bump
plan are those of release 1.1. The exact places of the top's signal pins
moved within their ranges: 1,116 of 1,172, each on the same edge and layer
as before, so the LEF of release 1.2's hand-off must be read. The lanes
are 2.7 um shorter (303.21 um against 305.91 um) and the north band
2.7 um taller, which only the top's own layout sees. The lanes' tops now
lie 304.29 um above the die's south edge, against 306.99 um.

The scan chains keep their ports, counts and lengths, and their order
within each chain is new (section 6.1). The top's tree clocks the low
record macro about 48 ps early and two of the dispatcher's root gates one
buffer later than the tree builder placed them (specification, section
5.1). The worst slacks moved as given in this table.

======================  ==================  ==================
Worst slack             Release 1.1 (R1)    Release 1.2 (R2)
======================  ==================  ==================
lane setup at SS        +40.1 ps            +45.3 ps
lane hold at FF         +16.4 ps            +16.3 ps
top setup at SS         +12.4 ps            +20.5 ps
top hold at FF          +9.3 ps             +10.4 ps
flat setup at SS        +5.8 ps             +20.5 ps
flat hold at FF         +9.3 ps             +10.4 ps
======================  ==================  ==================

The top's clock skew at SS rose from 49.1 to 76.4 ps, and its insertion
delay fell from 535.1 to 526.4 ps. Peak power is 379.44 mW against
379.78 mW, and the static drop on VSS rose from 1.30% to 1.48% over both
levels, within the shares of the specification, section 1.

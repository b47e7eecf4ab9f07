.. ---------------------------------------------------------------
.. closure.rst  Closure runs by class: outline, overflow, timing
.. ---------------------------------------------------------------

==============
Closure runs
==============

These runs took both levels from the outline of S6 and T11 to the layouts
of the closing sign-off. Each was a whole flow run of ``make final-top``
or ``make route-top`` from synthesis, judged at global route by the
router's last congestion report (``make congestion-maps``) and at the
routed stage by the flow's own timing at SS with OCV. A layout run of the
lane took about 2 minutes and one of the top about 3 on 8 threads.

1. Outline
==========

S6 read 55.0% lane utilization against the specification's 54%, and the
limits now hold the dies to 41,000 um2 (lane) and 290,000 um2 (top). The
lane's height comes from the synthesized area, grown by a factor for the
tree and repair, over an aim. The growth was 1.10 and came out 1.17 in S6
and 1.18 once the routed repair ran on the lane. The routed utilization
moved by up to 40 um2 of cells between runs of nearly the same settings,
so the aim is the middle of the 53.5 to 54.0% band, and the core margin on
the three edges without pins is three rows instead of four, which lets
the 41,000 um2 die hold 1,126 rows.

The runs are listed in this table.

=====  ==================================  ==============  ===========  =========
Run    Change                              Die (um)        Cell area    Lane use
=====  ==================================  ==============  ===========  =========
S6     (before)                            134 x 299.43    21,551 um2   55.0%
L7     aim 53.9%, growth 1.17              134 x 305.64    not read     not read
L14    L10 with the routed repair          134 x 305.64    21,631 um2   54.07%
L15    L14 with the tree's hold margin     134 x 305.64    21,604 um2   54.01%
       at 10 ps
L16    L15 with 1,125 rows                 134 x 305.91    21,642 um2   54.05%
L17    three-row margins, 1,126 rows       134 x 305.91    21,668 um2   53.85%
=====  ==================================  ==============  ===========  =========

The top is as tall as the lane and a 121.4 um north band: 675 x 429.57 um,
289,960 um2 and 1.57:1.

2. Overflow
===========

2.1 Lane
--------

L7's global route ended with 191 gcell edges one track over the derated
capacity, each with a free track, horizontally, at x 49 to 51 um along the
face of window macro 1 (``doc/images/congestion_dse_lane_L7.png``).
Tracing the nets showed channel B almost empty: the odd macros 1 and 3
face different channels but share the high half of the write and page
read buses, so their muxes stood in channel A and 767 nets crossed the
middle macros, where only M5 and M6 are free.

=====  ====================================================  ===========
Run    Change                                                Overflow
=====  ====================================================  ===========
L7     pairs facing the channels, density 0.62               191
L8     soft blockage of 2.16 um on each pin face             69
L9     even windows face channel A, odd ones channel B       72
L10    placement density 0.55                                56
L11    a 5.4 um passage between the window rows              77
L12    row 1 mirrored top to bottom                          500
L13    soft blockage of 3.24 um                              60
L17    L10 with the final outline and repair                 55
=====  ====================================================  ===========

L11 and L12 were taken back. After L9 the cells of both halves stand in
their own channels; the remaining overflow lies where both window rows'
faces meet at y 85 um and at the top of the middle macros, in the gcells
that hold the macros' pins, one track over on each. Detailed routing
ended with no violation in every run.

2.2 Top
-------

T11 overflowed 4,782 tracks and T12, the first top on the reshaped lane,
2,316 (``doc/images/congestion_dse_top_T12.png``), all horizontal on M2,
M4 and M6 in the band over lanes 0 to 2 and under the two staging
buffers. Tracing the nets in the worst tiles found the dispatcher's beats
to the lanes, the pager's page words to and from all four links, and the
dispatcher's words to and from its park ring, which stood as one of the
pair of staging buffers in the middle of the band while its logic is held
in the west column.

=====  ====================================================  =========  =========
Run    Change                                                Overflow   Setup
=====  ====================================================  =========  =========
T12    T11's floorplan on lane L14                           2,316      -11.2 ps
T13    pager channel 100 um                                  3,134      -10.4 ps
T14    link bands of 80 rows                                 3,140      +12.8 ps
T15    T14 at a placement density of 0.45                    4,022      +10.9 ps
T16    park ring at the top of the west column               failed     n/a
T17    park ring and input stream pins at the column's foot  502        -30.9 ps
T18    T17 with the input stream pins at the top             1,742      +14.2 ps
T19    T17 with the skid and first stage held at the foot    230        -84.3 ps
T20    T19 with the skid alone, AXI4 pins over 30% of the    604        -73.9 ps
       edge
T21    no stage held, stream control pins together           824        -37.6 ps
T22    T21 with the root clock gates by those pins           1,262      +9.6 ps
T23    west column's region reaching over lane 0             failed     n/a
T24    pager's buffer at the top edge                        1,447      -55.6 ps
T25    T22 on lane L17                                       1,729      -47.4 ps
T26    T25 with copies of the root clock gates               about      +11.3 ps
                                                             980
T27    T26, committed (93be8f1)                              936        +11.3 ps
=====  ====================================================  =========  =========

Setup is the flow's own at SS after the routed repair. "Failed" is a
global route that stopped with congestion. The overflow
moved by several hundred tracks between runs that differed only in a few
cells' places, so a single run decided nothing alone; the park ring's
move took it from 2,300 to 3,100 down to 500 to 1,700 in every run that
made it.

T27 leaves 936 tracks over 591 gcells.
Most of it lies at the east edge of the west column at the top, where the
dispatcher's cells, held in the column, meet the band, and in the link
bands beside the pager's buffer. Letting the dispatcher's lane registers
leave the column took the overflow to 303 tracks, but setup to -70.7 ps,
and was not kept. Detailed routing ended with no violation.

2.3 After the TAP change
------------------------

Commit 60bbb89 added one clear term to the TAP's RUN register. That moved
the top's placement, and T28 missed setup by 56 ps: the tree builder had
copied the dispatcher's root clock gates and moved them up the west
column, about 240 um from ``s_axis_tvalid``, which enables them. These
runs followed.

=====  ====================================================  =========  =========
Run    Change from T28                                       Overflow   Setup
=====  ====================================================  =========  =========
T28    T27 with the TAP change                               332        -56.1 ps
T29    the stream's root gates kept from repair              not read   -253.0 ps
T30    no gate copies, AXI4 handshake pins together, the     1,437      -56.0 ps
       pager's root gates held under them
T31    the stream's first stage held at the column's foot    149        -119.4 ps
T32    the tree evened out before repair                     426        -58.8 ps
T33    input stream pins back at the top of the column, no   not read   +2.9 ps
       gate copies or gate region
T34    T33 with gate copies and the AXI4 span of T27         not read   +2.7 ps
T35    stream control pins at 118 to 133 um                  not read   -57.6 ps
T36    T35 with the data pins at 40 to 135 um                not read   +0.5 ps
T37    no gate copies                                        298        -6.3 ps
T38    the stream's root gates locked before the tree        not read   -154.0 ps
T39    T30 with all five port-enabled gates locked           not read   -195.4 ps
T40    T37 with the control pins and the gates' region at    585        +2.3 ps
       118 to 133 um
T41    T40 with 20 ps of setup margin in the routed repair   not read   +0.1 ps
=====  ====================================================  =========  =========

Sign-off's slack check gave T40 +4.3 ps of setup and +13.7 ps of hold,
and T41 -19.4 ps on ``s_axis_tvalid``, so T40 was committed (8fab8b2).
It leaves 585 tracks of overflow over 428 gcells
(``doc/images/congestion_dse_top.png``), most of it at the top of the west
column's east edge, and detailed routing ends with no violation.
The tree builder moves root clock gates towards their registers whatever
region placement held them in; the control pins at the top of the input
range stand nearest where it puts them.

2.4 Overflow in the closing run
-------------------------------

The closing run C2 (commit 71ed7f6) rebuilt L17 and T40 and ended global
routing with the same overflow. The router's last report of each level,
after the repair of timing and power, gives 55 gcell edges over the
derated capacity by 55 tracks in the lane and 576 edges over by 585 tracks
at the top, each edge with a free track.

Its congestion report draws these as 55 gcells in the lane (36
horizontal, 19 vertical), each one track over, and 428 gcells at the top,
all horizontal and one to four tracks over. At the top, 421 of the 585 tracks
lie in a strip from x 97.5 to 104.3 um and from y 326.6 um to the north
edge, and 285 of them above y 400 um. The router takes 25% off every
routing layer before it routes and counts the overflow against what is
left. It gives usage by layer only
against these derated resources, and only for the last full route, before
the incremental repairs, which ended at 80 tracks in the lane and 590 at
the top. The top's figures of that route are given in this table.

=====  ===========  ===========  =========  =================
Layer  Original     Derated      Demand     Usage of derated
=====  ===========  ===========  =========  =================
M2     4,370,847    3,118,086    382,381    12.26%
M3     5,296,379    3,946,556    405,479    10.27%
M4     3,991,472    2,962,008    535,910    18.09%
M5     4,218,724    3,129,113    327,097    10.45%
M6     3,409,920    2,298,284    491,433    21.38%
M7     5,544,962    3,774,617    310,095    8.22%
=====  ===========  ===========  =========  =================

That route's overflow lay on M2 (122 tracks), M4 (217) and M6 (251), and
its tightest area was ``(99.2, 418.4) (101.5, 420.7) um: 106% of what
detailed routing can fill``. In the lane, 74 of the 80 tracks lay on M6,
and the tightest area was 112% at (41.0, 93.5) um. Sign-off does not run
global routing again. Its routing check found no open net, no rule
violation and no short at either level, detailed routing ended with no
violation at both, and the DRC and LVS checks passed.

3. Setup
========

T25 missed by 47.4 ps on ``m_axi_wready`` into the pager's root clock gate
``u_pager.u_k_gate``, whose clock arrived 218 ps ahead of the registers
that the port budget counts from; T17 to T21 missed on ``s_axis_tvalid``
into the dispatcher's two root gates the same way. Holding those gates
beside the stream control pins (T22) and letting the tree builder copy
root gates towards their registers (``-clone_clock_gates``, 298 copies,
T26) closed both.

The slack and electrical checks of sign-off on T27 and L17 gave these
figures (``signoff run --only slack,electrical``).

=========  ==========  ==========  ===========================================
Level      Setup       Hold        Worst setup path
=========  ==========  ==========  ===========================================
dse_lane   +40.1 ps    +16.4 ps
dse_top    +2.6 ps     +12.5 ps    ``s_axis_tdata[94]`` to the dispatcher's
                                   ``r0_data_q[94]``
=========  ==========  ==========  ===========================================

At the top, the 20 worst setup paths of every mode at SS are port paths:
``s_axis_tdata`` and ``s_axis_tkeep`` into the dispatcher's first stage
(+2.6 and +5.4 ps) and ``m_axi_rdata`` into the pager's read registers
(+10.5 ps); the next are APB register paths with 184 ps and more. The first
stage is clocked behind its root gate 90 ps ahead of the mean register
arrival that the 355 ps input budget counts from, and three hold buffers
stand on the same path. The tree
builder's option for late inputs changed nothing. At FF the worst setup
is ``m_axi_wready`` into the copies of the pager's gates (+160 ps). The
project's guard band of 10 ps is missed by these port paths; what limits
them is the first stage's early clock.

3.1 Input port paths after routing
----------------------------------

On T40, sign-off's setup of +4.3 ps and flat timing's -5.0 ps both lay on
``m_axi_rdata`` into the pager's read registers ``r_data_q``. Each of
these paths carried five to nine hold buffers, put in by the hold repair
after the tree, while sign-off read their hold at FF between +17.7 and
+36 ps: the repair pads in steps of one buffer (13 to 17 ps at FF, 30 to
41 ps at SS), and the routed repair keeps buffers that setup then needs.
Flat timing reads these paths 9.3 ps worse than the top's sign-off, since
its port budget counts from the mean clock arrival over the lanes'
registers too (590.4 against 581.1 ps at SS).

The scripted stage ``eco-top`` (``flow/dse_top/eco_ports.tcl``) now runs
on the routed top. On each input port path under 30 ps of setup it swaps
hold buffers for BUFx2, timing each swap and undoing it where hold would
fall under HOLD_KEEP, then removes the buffers whose fast-corner delay the
remaining hold slack covers, and routes the changed nets again. The
trials on the T40 layout are listed in this table. Flow figures are the
stage's own after its routing, sign-off figures those of ``signoff run
--only slack,electrical``, and flat timing that of ``make flat-timing``'s
script in func at SS.

=====  ============================  =========  ============  ==============  =========
Trial  Change                        Flow       Sign-off      Sign-off hold   Flat
                                     setup      setup
=====  ============================  =========  ============  ==============  =========
E0     removals only, HOLD_KEEP 12   +5.8 ps    not run       not run         not run
E1     swaps and removals, 12 ps     +13.5 ps   +12.4 ps      +7.5 ps         not run
E2     swaps and removals, 14 ps     +12.5 ps   +12.4 ps      +9.3 ps         +5.8 ps
E3     swaps and removals, 15 ps     +12.4 ps   +12.4 ps      +8.2 ps         not run
=====  ============================  =========  ============  ==============  =========

E2 swapped 274 buffers and removed 104; it was committed (1065330 with
HOLD_KEEP 14). Sign-off reads these paths' hold about 4 ps worse than the
stage does after its routing, and a swap's hold, timed before the nets are
routed again, came out up to 3.4 ps lower after them (``m_axi_rdata[177]``
in E3), so a higher HOLD_KEEP did not raise sign-off's hold. What limits
the class is the window between the 490 ps input budget and a minimum
input delay of 0: the reference register and the read registers share the
clock tree only down to its third level, so the early and late derates of
the rest (84 ps at SS, 68 ps at FF) come off the window, and each path's
setup and hold can only be traded against each other. The guard band of
10 ps is met at the top's sign-off in setup and missed by 0.7 ps in hold;
in flat timing, setup holds +5.8 ps.

4. Hold
=======

S6 held +6.4 ps at FF with the tree's hold margin of 10 ps and no repair
after routing. The routed repair now runs on the lane as on the top, with
14 ps of hold in hand (ROUTE_HOLD_MARGIN), because flat timing reads hold
inside a lane 4 to 6 ps worse than the lane alone; L17 holds +16.4 ps at
sign-off and T27 +12.5 ps. The lane's 5,350 hold buffers (388 um2) are the
largest share of its growth over the scan netlist: 2,664 of them drive a
scan input directly and 1,439 more drive another hold buffer, because
consecutive flops of a chain, stitched by place before the tree is built,
can stand on different leaves of it. In C2 the lane has 5,695 hold
buffers, of which 2,763 drive a scan input directly and 1,628 another hold
buffer. A hold margin of 16 ps at the tree (L14) cost 27 um2 more than one
of 10 ps (L15), which the utilization band did not allow, so the tree's
margin stayed at 10 ps.

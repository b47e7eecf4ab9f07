.. ---------------------------------------------------------------
.. recovery.rst  Area and power recovery runs for release 1.2
.. ---------------------------------------------------------------

=======================================
Area and power recovery (release 1.2)
=======================================

Release 1.2 keeps the RTL, the testbench and the test cases of release 1.1
and changes only the layout flow and the top's flow constraints. Its
layouts are lane run L22 and top run T66, and its record run is C4. The
release run R2 of commit f6512d2 rebuilt both layouts byte for byte and
signed them off under the release bars (runs/release.rst, section 1). The
first record run, C3 on T55, missed the project's guard band on the top's
setup (section 6). The cell classes below are
counted by ``make cell-classes`` (``scripts/cell_classes.tcl``) on the
final DEF of each level, with leakage at TT from the kit's Liberty files.
The classes hold exactly the cells that the figures check counts, that is
every instance but fill, decap, taps, macros and the lanes.

1. Cells of release 1.1
=======================

The cell classes of the lane of release 1.1 (L17, as the release run R1
rebuilt it) are given in this table, with area in um2 and leakage in uW.

=========================================  ========  ========  ========
Class                                      Cells     Area      Leakage
=========================================  ========  ========  ========
synthesized logic                          24,344    2,643.1   42.5
registers                                  8,409     3,065.6   5.2
clock-tree buffers and clock gates         641       127.6     0.3
hold buffers on scan paths                 3,351     224.6     0.2
hold buffers on functional and port paths  2,344     188.9     1.0
other repair buffers                       5,930     508.5     18.7
tie cells                                  6         0.3       0.0
total                                      45,025    6,758.5   67.9
=========================================  ========  ========  ========

The top's classes (T40 with E2, as R1 rebuilt it) are given in this table.

=========================================  ========  ========  ========
Class                                      Cells     Area      Leakage
=========================================  ========  ========  ========
synthesized logic                          18,951    1,660.8   35.6
registers                                  10,095    3,680.8   4.5
clock-tree buffers and clock gates         664       152.0     2.4
hold buffers on scan paths                 3,558     278.2     0.5
hold buffers on functional and port paths  4,666     380.6     2.7
other repair buffers                       11,250    1,179.0   90.2
tie cells                                  18        0.8       0.0
total                                      49,202    7,332.3   136.0
=========================================  ========  ========  ========

A hold buffer is on a scan path where the hold buffers after it lead to a
scan input (a flop's SI, a lane's ``scan_in`` or a ``scan_out`` port).
The other repair buffers are every cell that layout added outside the
other classes: setup repair (``rebuffer``), design-rule repair of slew,
load and length (``load_slew``, ``max_length``, ``wire``, ``max_cap``),
port buffers (``input``, ``output``) and logic rebuilt by the repair
(``remap``). Both layouts of release 1.1 fail the new target of at most
one scan-path hold buffer for every ten scan flops (3,351 for 8,407 scan
flops in the lane, 3,558 for 10,080 at the top).

The top grew by 19,861 cells over its synthesized netlist. Its largest
class of growth is the other repair buffers (11,250 cells, and 90.2 of its
136.0 uW of cell leakage), ahead of the hold buffers (8,224). Of these,
5,782 are setup repair, 3,303 slew and load repair, 855 length repair and
946 port buffers. They stand on long wires rather than wide fanouts: 7,834
of them on nets whose tree spans more than 200 um, and 9,388 on trees of
four ends or fewer. The largest sites are the broadcast of the stream and
write data from the west column to the four link bands (1,266 buffers to
``lane_cin_data`` and 1,061 to ``lane_page_wr_data``), the park macro's
read data into ``cin_data_q`` (839) and the stream input into the skid
stage (781). Timing-driven placement inserted 7,715 buffers ("Total
timing-driven delta area: +19.24%"), the design repair after it 5,980 for
1,222 slew, 187 load and 747 length limits, and the setup repair that
followed removed 5,103. No step gave slack back for area or power.

2. Scan chains stitched by clock leaf
=====================================

The chains are still stitched by location after the first global
placement, as in release 1.1. Once the tree is built, and before the hold
repair, ``flow/common/scan_restitch.tcl`` stitches them again. Each chain
keeps its ports, and the chains of each clock keep even lengths (lane 4 of
2,101 or 2,102 flops; top 4 on clk of 2,436 or 2,437, one on pclk and one
on tck). The flops of each clock are split into west-to-east stripes with
the flops of a leaf kept together. In a stripe the leaves are visited in
bands of 10 ps of early clock arrival from the latest to the earliest, so
that no hop between leaves captures more than one band later than it
launched, and within a band each next leaf is the one nearest the last
flop. A leaf's flops follow in place order, each to the nearest one left.
The chain starts in the leaf nearest its ``scan_in`` pin and ends in the
leaf nearest its ``scan_out`` pin. Repeaters that only the old chains used
are removed. A synchronizer's two stages stay adjacent, so that its first
stage feeds nothing else; the stages of gated pipelines, whose registers
each sit behind a clock gate of their own, may part.

The runs that led to this stitch are listed in this table. "Scan hold" is
the hold buffers on the scan paths of the final layout; flow setup is the
flow's own figure at SS on its extraction.

=====  ====================================================  =========  ==========  ========
Run    Change                                                Scan hold  Flow setup  Overflow
=====  ====================================================  =========  ==========  ========
L17    release 1.1, stitched by location                     3,351      +31.8 ps    55
L18    restitched by leaf, chains start anywhere             264        +12.5 ps    60
L19    L18 with each chain's ends beside its scan pins       270        +23.7 ps    44
T40    release 1.1 with E2                                   3,558      +12.7 ps    585
T41    restitched, pipeline stages kept adjacent             1,197      +4.7 ps     767
T42    pipeline stages parted at placement too               166        -82.6 ps    2,839
T44    parted at the restitch only, bands swept N-S          259        +19.3 ps    1,927
=====  ====================================================  =========  ==========  ========

L18's chains began far from their ports, so that the scan input paths
(timed at the core period in the flow's mode) were the lane's worst. In
T41 the dispatcher's 256-bit pipeline ``r0_data_q`` to ``r2_data_q`` was
kept as units of three flops, one on each stage's gated leaf, which left
1,197 scan-path hold buffers, over the top's target of 1,008. Parting the
stages in the placement stitch as well (T42) changed the placement, and
setup and overflow with it, so the placement stitch was left as it was.
In T44 each band was swept north to south across the top's wide stripes,
so that consecutive leaves could lie far apart, and global routing
overflowed by 1,927 tracks, about 1,000 of them in the north band over
the lanes. The nets in those gcells were not traced in T44; in T46, whose
stitch already took the nearest leaf, the north band's overflow lay on
the broadcast write and stream buses to the links. The nearest-leaf
order within a band (T45 on, and lane L22) replaced the sweeps.

3. Outlines
===========

The lane's height is derived again from its synthesized area, as in
specification section 6.3. With the chains restitched, L19's routed cells
and taps came to 14.7% over the scan netlist's area, against the 18% that
release 1.1 allowed. At the same aim of 53.75% this gives 1,116 rows, a
die of 134 x 303.21 um (40,630 um2) and a core of 39,881 um2. Density
and pin-face strips were judged at global route on that outline, as this
table lists.

=====  ==============================================  ========  ===========  ==========
Run    Change                                          Overflow  Utilization  Flow setup
=====  ==============================================  ========  ===========  ==========
L20    outline of 1,116 rows, placement density 0.55   108       53.85%       +24.0 ps
\      L20 with pin-face strips of 3.24 um             151       n/r          n/r
L21    L20 with placement density 0.52                 35        53.74%       +19.6 ps
L22    L21 with the nearest-leaf restitch              54        53.70%       +37.6 ps
=====  ==============================================  ========  ===========  ==========

L20's overflow lay on the window macros' pin faces, one track over in each
gcell, on read data that crosses the middle macros; the wider strips made
it worse and a lower density spread the cells off the faces. L22 is the
lane of release 1.2.

The top follows the lanes with its width and channels unchanged (675 um,
and 11.968 um between the lanes). Its north band takes the 2.7 um that the lanes gave up, so
that the outline stays that of release 1.1: 675 x 429.57 um, 1.57:1 and
289,960 um2, under the 290,000 um2 of the locked limits. The top's runs
on the new lanes are listed in this table. Setup and hold are the flow's
own at SS and FF, or sign-off's slack check where it was run.

=====  ================================================  ========  ==============  ==============
Run    Change                                            Overflow  Flow setup      Sign-off
=====  ================================================  ========  ==============  ==============
T45    lanes of L22, north band 121.4 um                 470       -4.7 ps         not run
T46    T45 giving slack back for area                    1,571     +15.4 ps        not run
T47    T46 with the north band of 124.1 um               760       -8.0 ps         not run
T48    latency on the stream gates before the tree       794       +12.0 ps        not run
T49    T48 with placement density 0.50                   589       +10.6 ps        not run
T50    stream column widened above the link bands        285       +14.4 ps        +9.4, +11.0 ps
T52    routed repair at 15 ps of setup                   285       +21.4 ps        +12.3, +11.0 ps
T54    latency taken off before the tree                 257       +10.2 ps        +7.4, +14.2 ps
T55    T54 with the routed repair at 20 ps of setup      257       +11.2 ps        +8.3, +14.2 ps
T56    T55 with the stream gates in the column           n/r       -45.2 ps        not run
=====  ================================================  ========  ==============  ==============

T45 to T47 missed setup on ``s_axis_tvalid`` into the dispatcher's first
root gate. Placed with ideal clocks, that path had the whole 533 ps of its
budget, and its enable logic was placed beside other logic 200 um north of
the port; the tree then clocks the gate about 250 ps before the registers
that the budget counts from. In the flow's own mode the SDC now gives the
four root gates fed by ``s_axis_tvalid`` and ``m_axi_wready`` -250 ps of
clock latency until the tree is built (T48). In T48's first try the
latency stood after the tree, since each step writes the SDC it read, and
setup fell to -1,223.5 ps; the constraints now take it off once the tree
is built. T49's overflow (589 tracks, three gcell edges without a free
track) lay in a 3 um strip along the east edge of the stream column from
y 350 um to the north edge (465 tracks): the dispatcher's cells, held in
the column, piled up against its edge. Above the link bands there is no
lane beside the column, and widening the column there by 30 um took the
overflow to 285 tracks (T50). Sign-off read T50's input paths into the
dispatcher's first stage at +9.4 ps, under the guard band, 5 ps worse
than the flow, so the routed repair aims at 15 ps (T52). In T50 and T52
the latency still stood while the tree was built (the tree's log: 1,064
registers timed as ideal), and the tree was built of SLVT buffers. The top's registers were then clocked 124 ps earlier than in
release 1.1, and flat timing, whose port budgets count from the mean
arrival over the lanes' registers too, missed by 12.3 ps on
``s_axis_tdata[229]``. Taking the latency off before the tree (T54)
brought back an RVT tree and flat setup to +7.4 ps, but sign-off read the
first root gate's enable from the flow context's record macro at +7.4 ps.
A repair margin of 20 ps took that to +8.3 ps (T55), and the flow's own
figure to +11.2 ps, which is as far as its repair got. T56 moved the two
stream gates from beside the stream pins into the column with the rest of
the dispatcher, and missed setup by 45.2 ps in the flow, so the gates
stayed. T55's global route leaves 257 tracks of overflow, and three gcell
edges in it have no free track, where every edge of release 1.1 had one;
its detailed routing ended with no violation.

T55 is the top of the first record run, C3. Its sign-off setup of +8.3
ps misses the project's guard band of 10 ps, which release 1.1 kept at the
top (+12.4 ps). After the three attempts above (T52, T55, T56) the miss
was listed in ``signoff/pending``. The runs of section 6 then closed it
from T55's placement, and T66 is the top of release 1.2.

4. Repair settings
==================

Release 1.1 passed ``PNR_AREA_PER_PERIOD=20`` to the top's flow so that
its repair could spend area on speed. Without it, T43 gave the same
databases as T42, so the setting had no effect and is gone. T46 gave the
repair a setting that gives slack beyond the target back for area and
power (``tools/top_opt.tcl``): on T45's netlist it removed 430 cells and
24.5 uW of leakage and raised the flow's setup from -4.7 to +15.4 ps, but
placed differently and overflowed by 1,571 tracks. It is kept for the
top's placement and repairs. The tree is built with it off, as in release
1.1; on T52's placement, sourcing it after the tree instead of before
(T51) and turning it off for the tree (T53) both gave T52's databases
again. The top's routed repair aimed at 20 ps of setup
(``ROUTE_SETUP_MARGIN``) up to T59, because sign-off read the dispatcher's
paths 3 to 5 ps worse than the repair's own extraction, and at 35 ps from
T60 on (section 6).

5. Record run C3
================

C3 is one ``make signoff`` with ``--record`` at commit e3709ba, in the
working build folder, started at 23:20 on 2026-12-24 and ended at 01:04
on 2026-12-25 with exit status 0. It rebuilt the top's stages whose
scripts had changed since T55, and the clock-tree database and final DEF
came out the same as T55's, byte for byte. The verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check after them passed: the four-state reset check, the
power-off proof, connectivity, power intent, flat timing, idle power,
the figures, the IR maps and bump plan, scan shift through every chain,
the cell classes, the 29 hand-off views and the BIST on the routed
netlists (the clean run and 29 fault runs). Its figures are in
runs/signoff.csv (commit 36f3fa1).

The cell classes of release 1.2 (C3's ``make cell-classes``) are given in
this table.

=========================================  ========  ========  =======  ========  ========  =======
Class                                      Lane                         Top
-----------------------------------------  ---------------------------  ---------------------------
\                                          Cells     Area      Leakage  Cells     Area      Leakage
=========================================  ========  ========  =======  ========  ========  =======
synthesized logic                          24,696    2,677.3   56.6     18,535    1,618.5   24.3
registers                                  8,409     3,065.6   5.2      10,095    3,680.1   3.3
clock-tree buffers and clock gates         669       117.4     0.3      656       150.7     1.9
hold buffers on scan paths                 338       22.3      0.0      234       18.1      0.0
hold buffers on functional and port paths  2,077     166.3     0.4      4,988     418.2     6.1
other repair buffers                       5,678     458.8     25.4     12,501    1,180.0   110.8
tie cells                                  6         0.3       0.0      16        0.7       0.0
total                                      41,873    6,507.9   87.9     47,025    7,066.4   146.6
=========================================  ========  ========  =======  ========  ========  =======

The figures of release 1.1 (R1) and release 1.2 (C3, and C3's checks) are
given side by side in this table.

===================================  ====================  ====================  ====================  ====================
Figure                               Lane, 1.1             Lane, 1.2             Top, 1.1              Top, 1.2
===================================  ====================  ====================  ====================  ====================
placed cells                         45,025                41,873                49,202                47,025
hold buffers on scan paths           3,351                 338                   3,558                 234
cell area                            6,758.5 um2           6,507.9 um2           7,332.3 um2           7,066.4 um2
utilization (sign-off)               53.85%                53.70%                63.98%                63.38%
die                                  40,992 um2            40,630 um2            289,960 um2           289,960 um2
cell leakage at TT                   67.9 uW               87.9 uW               136.0 uW              146.6 uW
power, workload at TT                84.06 mW              83.99 mW              379.78 mW             379.39 mW
setup at SS, every mode              +40.1 ps              +45.3 ps              +12.4 ps              +8.3 ps
hold at FF, every mode               +16.4 ps              +16.3 ps              +9.3 ps               +14.2 ps
static drop                          VDD_LANE 0.38%,       VDD_LANE 0.37%,       VDD 1.27%, VDD_LANE   VDD 1.28%, VDD_LANE
                                     VSS 0.34%             VSS 0.48%             0.93%, VSS 0.96%      0.94%, VSS 0.97%
global-route overflow                55 tracks             54 tracks             585 tracks            257 tracks
design rule markers judged           0 of 87 windows       0 of 87 windows       0 of 585 windows      0 of 585 windows
markers not judged                   39,620 in 14 rules    37,887 in 11 rules    556,270 in 16 rules   531,931 in 17 rules
wire length                          578,318 um            586,595 um            1,381,279 um          1,457,660 um
===================================  ====================  ====================  ====================  ====================

Over the whole block (the top and four lanes) the placed cells fall from
229,302 to 214,517 (6.4%) and the cell area from 34,366 to 33,098 um2
(3.7%), while the cell leakage at TT rises from 408 to 498 uW. The
project's checks give these figures for the whole block.

==================================  ====================  ====================
Figure                              Release 1.1 (R1)      Release 1.2 (C3)
==================================  ====================  ====================
flat timing, setup at SS            +5.8 ps               +8.3 ps
flat timing, hold at FF             +9.3 ps               +14.2 ps
standard-cell power, peak window    39.270 mW             38.900 mW
standard-cell power, idle window    5.561 mW (14.2%)      5.480 mW (14.1%)
SLVT share                          9.2% of 229,302       13.3% of 214,517
lane utilization (figures check)    53.85%                53.70%
channels between lanes              11.968 um             11.968 um
==================================  ====================  ====================

The static drop of each level is within its share of specification
section 1 (0.6% in a lane, 1.8% at the top) on every rail. The lane's VSS
drop rose from 0.34 to 0.48%, with its worst pin at a leaf clock buffer
in the middle of the lane.

6. The top's setup guard band
=============================

C3 read the top's setup at +8.3 ps, under the project's guard band of 10
ps. Its worst paths all ended at the enables of root clock gates: the low
record macro's read data into the dispatcher's r0 gate (+8.3 ps), and the
stream and memory ports into the r0, skid and pager r gates (+12.2 to
+15.7 ps). A root gate heads its gated branch, so the tree clocks it about
250 ps before the registers that the port budgets and the macro count
from, and the enable has the period less that skew. The runs that
followed change only the top's flow after the tree
(``flow/dse_top/useful_skew.tcl``) and the routed repair's margin. They
are listed in this table, with the flow's setup after the port-path step
and sign-off's slack check where it was run.

=====  ==================================================  ========  ==========  ==============
Run    Change                                              Overflow  Flow setup  Sign-off setup
=====  ==================================================  ========  ==========  ==============
T57    low record macro clocked 48 ps earlier              n/r       -1.1 ps     -0.1 ps
T58    T57 with five root gates behind their first         n/r       -9.5 ps     not run
       buffer, as ICGx5 RVT
T59    T58 with the gates as ICGx5 SLVT                    n/r       +19.6 ps    +7.1 ps
T60    T59 with the routed repair at 35 ps                 n/r       +34.7 ps    +26.5 ps
T61    T60 without moving the r0 and skid gates            640       +16.1 ps    +10.6 ps
T62    T61 with the macro's latency in the flow's SDC      1,113     +16.7 ps    not run
T63    T57 with the routed repair at 35 ps                 253       -1.1 ps     not run
T64    T63 with only the r1 and r2 gates moved             365       +14.5 ps    not run
T65    T64 with the valid's cells beside the r0 gate       255       +12.8 ps    not run
T66    T65 with the valid's cells beside the skid gate     265       +23.9 ps    +20.5 ps
=====  ==================================================  ========  ==========  ==============

Clocking the macro earlier (T57) took its read path off the list, since
its input paths had 78 ps of setup to spare, but the port path from
``s_axis_tvalid`` into the r0 gate's enable then missed by 0.1 ps. Moving
the buffer that the tree puts below a gate ahead of it clocks the gate one
buffer later. As ICGx5 RVT (T58) the gate's own setup time (66.8 ps
against 41.5) took the gain back; as SLVT (T59) the gates' paths cleared,
and sign-off's worst path became the memory BIST's compare of the park
macro's read data (+7.1 ps against +34.5 in the flow), over a 135 um wire
behind two BUFx2 cells on which sign-off's extraction reads 7% more
capacitance than the repair's. A repair margin of 35 ps (T60) took
sign-off to +26.5 ps, but the gate then drives its branch more slowly
than the buffer did, and the stream's port registers behind the r0 and
skid gates came about 20 ps later at SS by the flow's own timing. C3 had
the latest of them 25 ps after the mean of the port registers, against
the 44 ps that port skew allows, so T60 would have broken that limit;
sign-off's clock check was not run on it. T61 left those two gates in
place and read +10.6 ps, but its global route overflowed by 640 tracks,
more than release 1.1's 585, with the tightest spot beside the pager's r
gate, which T61 still moved. Giving the macro's earlier
clock to the placement through the SDC (T62) changed the synthesized
netlist (29,851 cells) and overflowed by 1,113 tracks.

The wider repair margin alone (T63) gave T57's flow figures, since the
repair could not shorten the valid's path, and moving only the r1 and r2
gates (T64) left it at +14.5 ps in the flow with 365 tracks of overflow.
The remaining miss was ``s_axis_tvalid`` into the r0 gate. Its enable
logic combines the valid with state from the flow context, and the
placement had put that logic beside the state, about 190 um north of the
stream pins and 140 um north of the gate, so the valid crossed the column
twice (T64). T65 moves the cells that lie on paths from the port to the
enable (seven) beside the gate after the tree, and T66 does the same for
the skid gate (nine), whose enable is alike. T66's worst flow paths are
then the pager's r gate from ``m_axi_rvalid`` (+23.9 ps) and the stream
data into the r0 stage, and sign-off's slack check read the top at +20.5
ps setup and +10.4 ps hold, with flat timing at +27.7 and +10.4 ps. T66
is the top of release 1.2.

7. Record run C4
================

C4 is one ``make signoff`` with ``--record`` at commit 8adbc81, in the
working build folder, started at 05:56 on 2026-12-25 and ended at 07:54
with exit status 0. The lane was not laid out again, and the top's tree
stage ran again because comments of its script had changed; its tree
database and final DEF came out the same as T66's, byte for byte. The
verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check after them passed, as in C3. Its figures are in
runs/signoff.csv (commit 54ecf56). The lane's figures and cell classes
are those of C3 (section 5). The top's cell classes in C4 are given in
this table.

=========================================  ========  ========  =======
Class                                      Cells     Area      Leakage
=========================================  ========  ========  =======
synthesized logic                          18,677    1,634.4   25.5
registers                                  10,095    3,682.9   3.5
clock-tree buffers and clock gates         656       150.9     1.9
hold buffers on scan paths                 259       20.5      0.0
hold buffers on functional and port paths  5,140     442.7     1.0
other repair buffers                       12,355    1,169.7   108.5
tie cells                                  16        0.7       0.0
total                                      47,198    7,101.8   140.5
=========================================  ========  ========  =======

The top's figures of release 1.1 (R1), of C3 and of C4 are given side by
side in this table.

===================================  ====================  ====================  ====================
Figure                               Top, 1.1 (R1)         Top, C3 (T55)         Top, 1.2 (C4, T66)
===================================  ====================  ====================  ====================
placed cells                         49,202                47,025                47,198
hold buffers on scan paths           3,558                 234                   259
cell area                            7,332.3 um2           7,066.4 um2           7,101.8 um2
utilization (sign-off)               63.98%                63.38%                63.40%
cell leakage at TT                   136.0 uW              146.6 uW              140.5 uW
power, workload at TT                379.78 mW             379.39 mW             379.44 mW
setup at SS, every mode              +12.4 ps              +8.3 ps               +20.5 ps
hold at FF, every mode               +9.3 ps               +14.2 ps              +10.4 ps
static drop                          VDD 1.27%, VDD_LANE   VDD 1.28%, VDD_LANE   VDD 1.28%, VDD_LANE
                                     0.93%, VSS 0.96%      0.94%, VSS 0.97%      0.94%, VSS 1.00%
global-route overflow                585 tracks            257 tracks            270 tracks
clock skew at SS                     n/r                   63.7 ps               76.4 ps
design rule markers judged           0 of 585 windows      0 of 585 windows      0 of 585 windows
markers not judged                   556,270 in 16 rules   531,931 in 17 rules   530,898 in 16 rules
wire length                          1,381,279 um          1,457,660 um          1,458,184 um
===================================  ====================  ====================  ====================

The figures of the whole block are given in this table.

==================================  ====================  ====================
Figure                              Release 1.1 (R1)      Release 1.2 (C4)
==================================  ====================  ====================
placed cells                        229,302               214,690
cell area                           34,366 um2            33,133 um2
cell leakage at TT                  408 uW                492 uW
flat timing, setup at SS            +5.8 ps               +20.5 ps
flat timing, hold at FF             +9.3 ps               +10.4 ps
standard-cell power, peak window    39.270 mW             38.910 mW
standard-cell power, idle window    5.561 mW (14.2%)      5.514 mW (14.2%)
SLVT share                          9.2% of 229,302       13.0% of 214,690
lane utilization (figures check)    53.85%                53.70%
channels between lanes              11.968 um             11.968 um
==================================  ====================  ====================

The top's hold at FF fell from +14.2 ps in C3 to +10.4 ps, between two of
the pager's registers, which keeps the guard band and is above release
1.1's +9.3 ps. The overflow is the congestion map's count on the saved
global route (``make congestion-maps``); the router's own last report was
265 tracks, every edge with a free track.

8. What was not reached
=======================

* The top's largest class of growth, the other repair buffers, was not
  reduced: 11,250 in release 1.1, 12,501 in T55 and 12,355 in T66.
  Removing the ``PNR_AREA_PER_PERIOD`` setting changed nothing (T43), and
  giving slack back for area saved 430 cells on T45's netlist (T46), but
  the later top runs placed differently and added setup repair on the
  paths of the stream gates. The buffers that slew and length limits ask
  for on the broadcast buses stand where the wires are long, and no run
  changed those wires' length.
* Cell leakage at TT rose by 84 uW over the block (408 to 492 uW). In the
  lane the placement's setup repair on the new outline swapped more cells
  to SLVT (5,429 against 3,818), 14.1 uW more in synthesized logic and 6.7
  uW more in repair buffers, and the lane's repair does not give slack
  back. A change to the lane's flow changes the lane's timing views, from
  which the top is synthesized again, so the lane was not run again once
  the top had closed.
* The top's functional and port hold buffers rose from 4,666 to 5,140,
  most of them on ``m_axi_rdata`` and ``s_axis_tdata`` into the pager's
  and the dispatcher's first registers, whose clock arrives later than the
  mean arrival that the port budgets count from.
* The top's hold at FF is +10.4 ps in C4, 3.8 ps less than in C3, and the
  top's clock skew at SS rose from 63.7 to 76.4 ps.
* The top's wire length grew by 5.6%, from the scan hops between leaves
  and the widened column.
* ``useful_skew.tcl`` finds the gates, the macro and the valid's cells by
  name and by the tree's shape after the tree. A gate that does not drive
  its branch through one buffer is left in place with a message (the
  pager's r gate in T62), so a changed netlist or tree can quietly give
  less than T66 did; the slack check is what shows it.

9. Design rule draws
====================

Sign-off's design rule check runs the deck on a random draw of windows of
about 10 um: 87 of the lane's 434 and 585 of the top's 2,924. Further
draws were made with ``signoff run --only drc --seed N``, each with its
own output folder, with seeds 3 and 4 rather than release 1.1's seeds 1
and 2. The lane's were made on C3's layout, which C4 kept unchanged, and
the top's on C4's layout (T66), beside the record run and the release run
at four threads. The draws are given in this table.

=====  ======  ========  ==============  ===================  ===========
Level  Seed    Windows   Markers judged  Markers not judged   Run time
=====  ======  ========  ==============  ===================  ===========
lane   C3, C4  87        0               37,887 in 11 rules   in sign-off
lane   3       87        0               39,076 in 10 rules   6 min
lane   4       87        0               37,467 in 14 rules   6 min
top    C4      585       0               530,898 in 16 rules  in sign-off
top    3       585       0               538,738 in 16 rules  92 min
top    4       585       0               552,668 in 17 rules  87 min
=====  ======  ========  ==============  ===================  ===========

Every draw passed. The markers that are not judged lie in rules that stock
blocks break too. The draws overlap. Each drawn window was placed by the
centre of its via shapes, rounded to 5 um, and the distinct places were
counted: the lane's three draws covered 168 of its 434 windows (39%), 22
of them in all three. The top's three draws on T66 covered 1,086 of its
2,924 windows (37%), 248 of them in all three. Windows outside these
draws have not been checked with the deck on the layouts of release 1.2.

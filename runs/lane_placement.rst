=============================
Lane placement, runs L1 to L6
=============================

The lane was taken from synthesis through global placement and setup repair
at 0.888 ns. Its RTL was then about 37,000 cells, against 26,000 planned.

1. Decoder paths (L1 to L4)
===========================

The stock placement stage left the lane at -85.8 ps. The worst paths ran
through the decoder's bit aligner and header parser, with 24 to 30 logic
levels. The stock repair step after placement reached -15.3 ps (L2), but it
mapped 10,379 cells of the weak ``xp`` sizes that the flow bars elsewhere,
because that step does not read the list of barred cells. It was replaced by
a setup repair of the project's own, with the list set at the floorplan and
at placement (L3, -47.7 ps). The worst paths of L3 ran through slow LVT full
adders (FAx1), so synthesis bars FAx1 and builds sums from plain gates (L4,
-27.0 ps).

2. Port buffers and the scan enable (L5, L6)
============================================

Buffering every port, which sign-off needs, moved the lane to -63.5 ps (L5).
Repair was spending its effort on paths from ``scan_en`` to the scan flops'
SE pins, which the flow's mode gave 60% of the period outside the lane, as a
functional input. In the flow's mode ``scan_en`` now has no outside budget,
since in shift the clock is 10 ns and in functional operation ``scan_en`` is
held at 0 (sign-off's modes set both by case analysis). L6 met timing with
+37.0 ps and no negative endpoint.

The before and after figures are given in this table.

=====================  ========  ========  =======
Figure                 L1        L5        L6
=====================  ========  ========  =======
WNS (ps)               -85.8     -63.5     +37.0
TNS (ps)               -25,981   -5,150    0
cells                  38,785    37,143    34,422
=====================  ========  ========  =======

Not checked in these runs: the clock tree, routing and every corner but SS.

===============================
Lane to GDS, sign-off S1 to S4
===============================

The lane was reshaped to 134 um wide, so that the top comes to about 1.6:1,
and taken through the clock tree, routing on M2 to M6, fill and GDS. Each
whole sign-off run used ``signoff run signoff/dse_lane.toml -j 6``.

1. Shape
========

The lane's core area follows from its contents: 14,747 um2 of macros plus
1.10 times the cell and scan area, over 0.54. The top is as wide as the west
column, four lanes and three 11.988 um channels, and as tall as a lane and
the 100 um north band. Setting the ratio to 1.6 gives a lane width of 131 to
133 um for a west column of 70 to 80 um. The lane was set to 134 um to leave
room for about 10% more cell area; it came out 134 by 299.7 um, and the top
655 by 402 um (1.63:1).

2. Routing
==========

Global routing at a placement density of 0.45 moved congestion into the
scanner channel (711 edges over capacity, -13 ps), so 0.62 was kept (134
edges over the derated capacity, all with free tracks, +22 ps). The two middle
window macros stood back to back, and the checker found 878 M4 spacing
markers between one macro's straps and the other's obstruction; they now
stand 0.54 um apart. The first routed timing report showed a hold of -28.7 ps,
because the extracted parasitics never reached the timer; written to SPEF and
read back, hold was +10.2 ps at the fast corner.

3. Sign-off runs
================

The runs are listed in this table.

====  ========  ========  =======  =====  ==========================================
Run   Setup     Hold      Cells    DRC    Outcome
====  ========  ========  =======  =====  ==========================================
S1    +28.4 ps  +10.4 ps  34,084   0      layout checks pass; the bench did not
                                          build (the top's memories missing from
                                          the configuration); rtl failed because
                                          the RTL changed during the run
S2    +18.7 ps  +10.3 ps  33,542   0      21 pass; the bench failed on the
                                          prefetch bursts and the TRST release,
                                          so power and IR could not run
S3    +29.9 ps  +9.1 ps   34,579   0      21 pass; same bench failures; figures
                                          recorded in runs/signoff.csv
S4    +29.9 ps  +9.1 ps   34,579   0      27 of 28 pass; record fails, because the
                                          bench's figures changed after S3
====  ========  ========  =======  =====  ==========================================

S4 gave a cell area of 6,663 um2, a die of 40,160 um2, 574 mm of signal wire,
77.6 mW of power (69.6 mW in the macros) and a static drop of 0.26% (1.83 mV)
against the lane's 0.6%. The clock insertion delay is 294 ps at the slow
corner, 212 ps typical and 166 ps fast, with 36.6 ps of skew and 34.9 ps of
clock slew. These excerpts are from the S4 report::

  PASS  slack        63 of 63 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  record       runs/signoff.csv is older than the bench's figures

The SRAMs' timing views are typical only, so paths through them are
estimates with a 10% derate.

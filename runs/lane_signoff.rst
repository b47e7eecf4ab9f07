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
S5    +29.9 ps  +9.1 ps   34,579   0      SIGNOFF PASS, 27 checks, with --record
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

S5 repeated S4 with ``--record`` after the bench had been brought in line
with the interface, and gave SIGNOFF PASS::

  PASS  bench        14 of 14 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        3 of 3 items passed
  SIGNOFF PASS dse_lane: 27 passed

The mutant check passed its bars with eight survivors, which still need
better tests. They are listed in this table.

====  =================================================================
No.   Survivor
====  =================================================================
5     rtl/lane/dse_scanner.sv:259 bit 0 of the value after 'if (!rst_n)
8     rtl/lane/dse_lane.sv:459 status_stream_q[0] stuck at 1 (Yosys's $
13    rtl/lane/dse_bit_aligner.sv:72 u_decoder.u_aligner.beat_valid stu
18    rtl/common/dse_reset_sync.sv:14 u_reset_sync.stage1 stuck at 1
95    rtl/lane/dse_code_table_builder.sv:205 the case match for 'IDLE: 
96    rtl/lane/dse_header_parser.sv:467 u_decoder.u_parser.rebuilding s
103   rtl/lane/dse_symbol_decoder.sv:114 u_decoder.u_symbol.hit[14] stu
108   rtl/lane/dse_code_lengths.sv:38 '!rst_n || clear' stuck at 0 as t
====  =================================================================

S6, after the RTL changes of the top's first sign-off
=====================================================

The top's run T5 called for two changes inside the lane: its assertions
moved into bound checkers of the unit benches (commit 4df4c02), and the
reset synchronizer's test bypass became an OR (commit 3d38232), which
changed one gate. The lane was built again to GDS and its views, and S6
ran ``signoff run signoff/dse_lane.toml -j 8 --record`` on a checkout of
commit e2da291, with the bench of that commit. It gave SIGNOFF PASS::

  PASS  slack        63 of 63 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  SIGNOFF PASS dse_lane: 27 passed

The figures before and after are listed in this table.

========================  ============  ============
Figure                    S5            S6
========================  ============  ============
synthesized cells         34,579        34,157
die (um)                  134 x 299.7   134 x 299.43
utilization               55.0%         55.0%
setup slack, SS           +29.9 ps      +44.1 ps
hold slack, FF            +9.1 ps       +6.4 ps
clock insertion, SS       294 ps        289 ps
clock skew                36.6 ps       58.8 ps
power                     77.55 mW      77.49 mW
IR drop                   0.262%        0.271%
lines, branches covered   99.8, 98.1    99.8, 98.2
mutants (all, control)    86.7, 80.0    86.7, 80.0
========================  ============  ============

The same eight mutants survived, since the bench was unchanged.

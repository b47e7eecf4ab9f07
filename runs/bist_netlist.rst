=======================================
Memory BIST on the final netlists, B1
=======================================

B1 ran ``make bist-netlist`` on the routed netlists of both levels, once with
the routed delays from SDF and once with zero delay. The bench, the fault
models and the target are those of the change that adds them, made on commit
1d322f9 and not yet committed at the time of the run. Every run passed. The
outcome is that the March C- of all 60 macros runs from the TAP on the final
netlists and reports each planted fault at its own macro.

The inputs were snapshots of the build taken after the last layout runs, so
that no file changed during the runs. They are listed in this table.

=================  ============================================  ==================
Input              Origin                                        SHA-256 (first 16)
=================  ============================================  ==================
lane netlist       ``build/dse_lane/final.v``, written 00:24:48  c350625df79042a6
lane database      ``build/dse_lane/final.odb``, same run        a79ad0823abf4d8c
top database       ``build/dse_top/final.odb``, written          57329c8daaceea5f
                   01:07:49 from the synthesis of 01:04, after
                   commit 60bbb89 changed the TAP
top netlist        written from the top database by the          6abf2086615c20e5
                   hand-off writer (``write_handoff.tcl``,
                   NETLIST only)
=================  ============================================  ==================

The SDF run used the slow corner in the ``mbist`` mode with the maximum
delays. In the clean run the simulator matched every cell of both files
(48,608 in the top's, 45,034 in the lane's), applied every delay path
(314,841 and 792,517) and every timing check (432,217 and 358,001), and
resolved every wire (114,404 of the top's 114,407 applied, all 143,234 of
the lane's). Before that, the top's file lost its entries for the four lane
cells and the wires into their pins::

   drop_sdf_cells.py: 4 cells of type dse_lane removed, 48608 kept; 2308 wires into their pins removed,
   the longest 25.525 in units of 1ps

The 2,308 wires from the top's drivers into the lane pins therefore carry no
delay in the simulation, at most 25.5 ps each.

1. Outcomes
===========

The verdict lines of the SDF run were these (the zero-delay run printed the
same with "zero delays")::

   bist-netlist: commit 1d322f9, delays sdf
   PASS bist clean, sdf delays: all 60 macros pass March C- from the TAP, each with 10 accesses a word
   PASS bist stuck_0, sdf delays: each of the 5 planted faults reported at its macro, the other 55 macros pass
   ... the same line for each of the other 28 fault runs ...
   PASS bist-netlist: the clean run and 29 fault runs, delays sdf

Every fault run printed five ``FAULT ... reported`` lines and "55 of 60
macros pass, 5 fail"; the clean run printed "60 of 60 macros pass". The lines
of the run ``stuck_0`` were these::

   FAULT lane 0 window 0              stuck_0 at word 0 bit 0: reported
   FAULT lane 1 transitions 2         stuck_0 at word 255 bit 63: reported
   FAULT lane 2 literal/length table  stuck_0 at word 142 bit 22: reported
   FAULT context 0                    stuck_0 at word 111 bit 0: reported
   FAULT staging 1                    stuck_0 at word 0 bit 255: reported
   MBIST_STAT 2400040004000007: DONE 1, FAIL 1, 55 of 60 macros pass, 5 fail

The 29 fault runs cover stuck-at 0 and 1, both transition faults, inversion
and idempotent coupling, state coupling in its four forms and three address
decoder faults, with the aggressor below and above the faulty word for every
coupling and two-word address fault (``tests/cases/bist_faults.txt``).

Every run showed 759 timing violations under reset, at the first clock
edges from the unknown start, and one after it, a hold violation at 2,248.5
ns on ``u_apb_regs.u_request_sync.stage1``, the first flop of the APB
request's synchronizer. No other flop violated a timing check.

2. Cycles
=========

The monitors counted the BIST cycles in this table, the same in both runs.

===========  ======  =====  ===================================
Macro type   Count   Words  ``clk`` cycles, first to last access
===========  ======  =====  ===================================
256x128      32      256    2,560
256x64       16      256    2,560
256x32       8       256    2,560
2048x39      2       2,048  20,480
256x256      2       256    2,560
all          60             20,480 (18,186.3 ns)
===========  ======  =====  ===================================

From the TAP, the eighth MBIST_STAT read, 553 ``tck`` cycles (22,120 ns)
after RUN was set, was the first to show DONE. The SDF run took 11 minutes
and the zero-delay run 4, on two threads beside other jobs.

3. Not checked
==============

The delays are those of the slow corner, so hold at the fast corner rests on
timing sign-off. Faults are planted in the SRAM models, one to a macro, and
only the classes above were planted. Coupling within one word and faults that
need other data backgrounds are outside what the March C- of this design
detects, since it writes all zeros or all ones. A run on the routed top of
00:33:43, before commit 60bbb89, with the bench before its bring-up followed
the revised interface document, also passed every run and is superseded by
B1.

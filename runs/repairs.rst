.. ---------------------------------------------------------------
.. repairs.rst  Repairs of release 1.2 and their runs
.. ---------------------------------------------------------------

===========================
Repairs of release 1.2
===========================

Release 1.3 mends six defects of the RTL of release 1.2 and one gap in its
constraints, each against the interface and the specification, which were
right. Each RTL mend has a test in the project's own benches that fails on
the RTL of release 1.2 and passes after the mend. Both levels were laid
out again from the new RTL (lane L24, top T69). The record run C7 signed
them off at both levels with every project check passing, and the run C8
signed off the top again with a bench list that catches the one new
mutant C7 left alive. Two earlier record runs stopped on faults that they
found, and a third signed off the lane only (section 4).

1. Defects and tests
====================

The defects, their mends and their tests are listed in this table. The
figures before are those of each test on the RTL of release 1.2, and
every test passes after the mend.

===========================  ===========================  ====================  ======================
Defect                       Mend                         Test                  Release 1.2
===========================  ===========================  ====================  ======================
error-6 reports lost when    the decoder holds its input  ``after_end`` (top    31 of 40 reports after
more than 16 packets follow  while 16 reports wait        and lane benches)     an ended stream, 38 of
an ended stream                                                                 40 after a failed one,
(interface, 2.3)                                                                51 of 60 in the lane
rule load with the lanes     a packet held for the load   ``rules_off``         STATUS 0x00000009 and
off hangs the stream         wakes the lanes                                    ``pwr_req`` 0 after
(interface, 4.1)                                                                2,000 cycles
rule generation aliases      the load that wraps the      ``rule_wrap`` (top    flow 77 continues in
after 256 loads              generation marks every open  bench)                state 0x5A, code 51
(interface, 2.5)             flow record, and a marked                          where state 0 gives 17
                             flow restarts at state 0
flows lost at a loss of      out entries stay until the   ``flow_loss``         no flow-lost report
VDD_LANE without a report    loss sequence has passed                           for flow 1001 at 520
(interface, 4.3)             them                                               cycles after the first
                                                                                write burst
page read before its         the response table's older   ``evictions``         read of page 515 beat
eviction's last write        slot follows a free and an                         0 with 136 write
response (specification,     allocation in one cycle                            responses still due
4.2)
clamps close three clock     ``pwr_good`` gates the       power-off proof,      clamp closed 2.442 ns
edges after ``pwr_good``     clamp enable ahead of its    sequencer unit bench  after the fall, every
falls (interface, 4.3)       synchronizer                                       case fails
===========================  ===========================  ====================  ======================

The bench's AXI4 memory checked before only that no read asked for a beat
whose write response was still due, which a read of beats 0 to 127 passes
while the page's last bursts wait for theirs. It now holds every read of a
page to the rule of specification 4.2. ``flow_loss`` sweeps the fall of
``pwr_good`` over 24 points (eight under each of the policies 2 and 1 while
the lanes power down, eight during swaps), each a full power cycle, and
sign-off's bench runs one point of each sweep. The top-level bench cannot
show the clamps' defect, since its lanes keep giving valid outputs in two
states, so the power-off proof gained a third power cycle in each case, in
which ``pwr_good`` falls with the lanes on and busy and the lane outputs
are unknown from that instant.

2. Constraints
==============

No sign-off mode timed ``scan_en``. The shift mode held it at 1 and every
other mode at 0. The shift mode of both levels now leaves it free, so its
rise into shift and its fall into capture are timed at the 10 ns shift
clock into the scan flops' SE pins and the clock gates' test enables. On
the layouts of release 1.2 sign-off's slack check passed with the new
constraints, 96 of 96 items at the top and 63 of 63 in the lane, and the
top's worst setup path from ``scan_en`` in shift ended at an SE pin with
5.75 ns to spare.

The clamps' mend adds paths from the ``pwr_good`` pin through the clamp
enables to the 1,368 link registers behind the clamps and to
``scan_out[15:0]``. The existing bound of one clock period from the pin
covers them. On T68 sign-off reads the worst of them at +123.7 ps in func
and mbist at SS.

3. Layout runs
==============

Both levels were laid out again from the new RTL with the flow of release
1.2. Release 1.2 had no ECO or metal change outside the flow (the top's
port-path step is a stage of every build), so no such script is left
over. The runs are listed in this table. Flow setup and hold are the flow's
figures after the routed repair (the top's after the port-path step) at SS
and FF, and sign-off's are those of its slack check alone.

=====  =========  =============  ==========  =============  =============
Run    Level      Flow setup     Flow hold   Sign-off       Sign-off hold
                                             setup
=====  =========  =============  ==========  =============  =============
L23    dse_lane   +24.4 ps       +16.5 ps    +34.1 ps       +16.3 ps
T67    dse_top    +4.7 ps        +11.6 ps    -7.6 ps        +11.4 ps
T68    dse_top    +2.7 ps        +10.2 ps    +28.3 ps       +10.1 ps
L24    dse_lane   +22.6 ps       +16.8 ps    +29.9 ps       +16.2 ps
T69    dse_top    +42.4 ps       +14.4 ps    see section 4  see section 4
=====  =========  =============  ==========  =============  =============

L23 and T68 carry the scan restitch's fault of section 4, and L24 and T69
are the same flow with that fault mended.

T67 failed three items of the slack check, func, lanes_off and mbist at SS,
each on the same path: the staging buffers' march engine compares the park
macro's read data in one cycle, and those wires cross the top from the
park macro in the south-west corner to the engine's ``fail_q[0]`` about
340 um north. The flow read the path at +4.7 ps, so sign-off's extraction
read it 12 ps slower, as it had read it 27 ps slower on T59
(runs/recovery.rst, section 6). The routed repair had brought it to within
5 ps of its 35 ps aim, and detailed routing of the changed nets took the
rest. A trial on T67's routed database that tried faster cells on that
path alone gained 0.5 ps, because other read data bits into the same
register were nearly as slow.

T68 gives the engine's fail registers 30 ps more setup uncertainty in the
layout flow's mode only, so that placement and the repairs size the path
for sign-off's reading. Its flow setup is +2.7 ps on the core reset into
``m_axi_rready``, which sign-off reads with margin, and sign-off's slack
check passed 96 of 96 items with the worst setup at +28.3 ps (the low
record macro into the dispatcher's r0 gate) and its clock check 44 of 44.
The top's hold, +10.1 ps at FF, keeps the project's guard band by 0.1 ps.

4. Record runs
==============

The first record run, one ``make signoff`` of commit 21b9114 started at
03:52 on 2026-12-26, was stopped after 50 s, when the lane's design check
failed on ``bench/runs: 15 runs (at most 12)``. Sign-off's bench holds at
most twelve runs, and the four new tests had been added as runs of their
own. The bench now lets one run name several tests (tb/README.rst,
section 3), and the ``regs`` run carries the four. Its crossing check had
also failed in the lane's shift mode, where ``scan_en`` is now free and
the reset pins bypass their synchronizers in test mode, and at the top
the clamps' mend took ``pwr_good`` to the link registers without a
synchronizer. Both are listed in the sign-off configurations with their
reasons, and the crossing checks then passed, 8 of 8 items in the lane
and 14 of 14 at the top.

C5, one ``make signoff`` of commit 47c72a5 started at 04:15, failed the
lane's equivalence and RTL checks on L23. A check of T68's equivalence
beside it failed as well:

.. code-block:: text

   FAIL  equiv  5 of 6 items passed
         fail registers: 2 of 10105 registers' next states differ from the
         synthesised netlist: u_data_path.u_merger.next_data_q[57],
         u_data_path.u_merger.tdata_q[57]

The top's databases show the cause. After the placement's repair the
merger's output mux took the queue register ``g_lane[1].g_entry[1].data_q[55]``
through ``load_slew15091``, which also drove the path to a scan output
port, since that register was its chain's last flop. After the clock tree stage
that repeater's input came from ``u_link1.lane_cin_data[90]``, the new last
flop of the chain: the restitch by clock leaf had walked back from the
port through every repeater and moved the first one's input, shared or
not. The lane's macros' ``wd_in[49]`` and twelve of its registers had the
same fault. The walk now stops below a repeater that has other loads
(commit 1ea09c0). An equivalence check of the whole synthesized top
against the RTL (the equivalence checker in reset mode, 8 s) had passed,
which placed the fault in the layout. Release 1.2's layouts, whose
sign-off passed equivalence, had no such shared repeater. C5 was stopped.

With the fix the lane differs from L23 and is L24, and the top is T69.
On T69 the flow reads +42.4 ps of setup and +14.4 ps of hold, and
sign-off's equivalence check passed 6 of 6 items on L24.

C6 is one ``make signoff`` of commit 1ea09c0, started at 04:49 on
2026-12-26. It laid out L24 and T69 and signed off the lane:

.. code-block:: text

   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's run took 66 minutes, against 31 in R2, with a clean-clone CI
run and the project's first checks beside it for part of the time. Its
bench note reads "the runs took 48 s in all", over the 40 s that the
statement asks for the bench's runs together. The lane's mutant figures
are those of release 1.2 (90.0% and 85.0%, survivors 95, 96 and 108), and
its coverage 99.8% of lines and 97.9% of branches.

The top's run of C6 would not have ended in the time that was left,
since R2's took 83 minutes, so it was stopped after 3 minutes at 05:58.
The top's checks then ran as three ``signoff run --only`` runs side by
side on T69, each with its own output folder, with the design rule check
alone at ten jobs. They are listed in section 4.1. Without one whole run
of the top that passes, the top is not signed off.

4.1 The top's checks on T69
---------------------------

The top's checks ran as three ``signoff run --only`` runs on T69 from
05:58: the timing, power and layout checks at three jobs, the design rule
check alone at ten, and the function checks at two. The function run was
stopped once at 06:11, when the mutant proofs took the machine's free
memory under 2 GB beside the other two runs, and started again without
mutants at 06:15. The results at the time of this record are given in
this table. A check that is not listed did not finish.

=================  ==========================================================
Check              Result on T69
=================  ==========================================================
equiv              pass, 6 of 6 items (also on its own before C6)
design, structure  pass, 14 of 14 and 7 of 7 items
crossings          pass, 14 of 14 items
size, placement    pass, 2 of 2 and 4 of 4 items
grid, macros       pass, 9 of 9 and 15 of 15 items
power, electrical  pass, 5 of 5 and 25 of 25 items
parasitics         pass, 3 of 3 items
corners, slack     pass, 17 of 17 and 96 of 96 items
routing, ir        pass, 6 of 6 and 3 of 3 items
drc                pass, 3 of 3 items, 585 windows, 3,871 s at ten jobs
mutants            not run for the top in this record
=================  ==========================================================

The project's checks that need no sign-off output ran at 05:40 on the
final layouts and passed: the four-state reset check, the power-off proof
in its three cases, each with the new fall of ``pwr_good`` with the lanes
busy, the UPF and connectivity checks with 1,376 clamps, scan shift
through every chain at both levels, and the scan-path hold buffers, 269
for 8,407 scan flops in the lane and 184 for 10,086 at the top. Flat
timing on the top's sign-off parasitics passed in all eight sessions,
every mode at SS and FF, with the worst setup at +11.6 ps (func and mbist
at SS) and the worst hold at +13.7 ps (func and mbist at FF).

4.2 Record run C7
-----------------

C7 is one ``make signoff`` of commit 2ee74a2, which holds the RTL, flow
and layouts of 1ea09c0, started at 08:24 on 2026-12-26 and ended at 11:14
with exit status 0, 2 hours 50 minutes in all. Beside it ran only, for
about ten minutes during the top's design rule check, the top-level
bench's runs on their own and a four-minute build of the bench with the
patch of mutant 29, which the last paragraph of this section describes.
The layout stages found their inputs unchanged and kept L24 and T69. The
machine's available memory fell to 8,033 MiB at the lowest, sampled every
30 s. The verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These lines of the top's run are excerpts of its report. The seconds
count from the start of the top's run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 115 s
   PASS  slack        96 of 96 items passed, 1150 s
   PASS  bench        17 of 17 items passed, 1248 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 1237 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  clocks       44 of 44 items passed, 2759 s
   PASS  ir           3 of 3 items passed, 3203 s
   PASS  mutants      2 of 2 items passed, 4031 s
           note: survivor 5 (all): rtl/lane/dse_scanner.sv:149: u_lane0.u_scanner.hold stuck at 0 ...
           note: survivor 29 (all): rtl/top/dse_flow_context.sv:151: bit 1 of a constant inverted in 'walk_step_q == WALK_MARK' ...
   PASS  drc          3 of 3 items passed, 5976 s

Every project check passed after the two runs. Their figures are given
in this table.

=========================  =====================================================
Check                      Result
=========================  =====================================================
four-state reset check     pass, RTL cases stream_end and mixed_blocks
power-off proof            pass, cases stream_end, fixed_literals and
                           mixed_blocks, each with a fall of ``pwr_good`` while
                           the lanes are busy
UPF and connectivity       pass, 1,376 clamps, every lane cell on VDD_LANE
flat timing                pass in all eight sessions, setup +11.6 ps (func and
                           mbist at SS), hold +13.7 ps (func and mbist at FF)
idle power                 14.8%, 5.691 of 38.510 mW of standard-cell power
figures                    SLVT 13.1% of 215,907 placed cells, lane utilization
                           53.66%, channels 11.968 um, clock insertion 433.1 ps
                           (top) and 292.7 ps (lane) at SS
IR maps and bump plan      pass, 20 VDD, 36 VDD_LANE and 56 VSS bumps
scan shift                 pass at both levels, every chain
scan-path hold buffers     269 for 8,407 scan flops (lane), 184 for 10,086 (top)
hand-off                   pass, 29 files
BIST on routed netlists    pass, the clean run and 29 fault runs, SDF delays
=========================  =====================================================

The lane's mutant check caught 30 of 30 mutants with both benches and
27 of 30 (90.0%) with the top-level bench alone, and 17 of 20 in control
logic, with the survivors 95, 96 and 108 of earlier runs. The lane's bench
runs took 37.4 s together, and its coverage was 99.8% of lines and 97.9%
of branches. The top's check caught 28 of 30 and 20 of 20 in control
logic. Survivor 5 is the one of release 1.2. Survivor 29 is new: it flips
a bit of the constant that selects the record walk's mark step, so the
walk at a wrap of the rule generation writes no stale mark and an open
flow continues in its old state. Only ``rule_wrap`` reaches the walk, and
it ran from ``tb/run.sh`` alone, outside sign-off's bench, to keep the
bench's runs under 40 s. A patch that reproduces the mutant in the RTL
(``tests/cases/mutants/dse_top_29.patch``) makes ``rule_wrap`` fail at
101.7 us, where flow 77 reports code 0x33 and 0x11 is due, and the run
``rules,rule_wrap`` passes on the unpatched RTL. Commit 81f0847 puts
``rule_wrap`` in the top's sign-off run ``rules``.

4.3 Sign-off run C8 of the top
------------------------------

C8 is one ``signoff run signoff/dse_top.toml -j 6 --record`` at commit
81f0847, started at 11:05 on 2026-12-26 on T69 and the lane's views of
L24, with the last of C7's project checks beside it for its first
minutes. Only the top's bench list differs from C7's inputs, so the
lane's sign-off of C7 and the project checks stand. Its verdict line is
this:

.. code-block:: text

   SIGNOFF PASS dse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It ended at 12:49 with exit status 0, 1 hour 44 minutes after its start.
The machine's available memory fell to 22,251 MiB at the lowest. These
lines are excerpts of its report.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 476 s
   PASS  bench        17 of 17 items passed, 1453 s
   PASS  slack        96 of 96 items passed, 1523 s
   PASS  lvs          7 of 7 items passed, 1718 s
   PASS  gatesim      24 of 24 items passed, 2624 s
   PASS  clocks       44 of 44 items passed, 3002 s
   PASS  ir           3 of 3 items passed, 3076 s
   PASS  mutants      2 of 2 items passed, 4002 s
           note: survivor 5 (all): rtl/lane/dse_scanner.sv:149: u_lane0.u_scanner.hold stuck at 0 ...
   PASS  drc          3 of 3 items passed, 6236 s

The mutant check caught mutant 29 and 29 of 30 in all (96.7%) and 20 of
20 in control logic, so survivor 5 of release 1.2 is the top's only one.
The bench's runs took 38.1 s together, against 42 s in C7, both beside
sign-off's other checks, and coverage rose to 99.3% of lines and 96.5%
of branches (C7 98.6% and 95.6%), since ``rule_wrap`` reaches the record
walk. Every figure of the record equals C7's, so ``runs/signoff.csv`` did
not change.

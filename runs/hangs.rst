.. -----------------------------------------------------------------
.. hangs.rst  Repairs of release 1.3 and their runs
.. -----------------------------------------------------------------

===========================
Repairs of Release 1.3
===========================

Release 1.4 mends two hangs of release 1.3, both in the context pager,
against the interface and the specification, which were right. Each
mend has a test in the top-level bench that fails on release 1.3 (commit
7c15b7a) and passes after the mend. The lane's RTL did not change, so the
lane keeps its layout L24, and the top was laid out again from the new
RTL (T70). The record run C9 signed off both levels (section 3).

1. Defects and tests
====================

1.1 A rule load that starts as the lanes begin to power down
-------------------------------------------------------------

Interface 4.1 says that a rule load still waiting when the lanes begin to
power down runs with the load after the next power-up. A software load
could start in the very cycle in which the power sequencer left its drain
state for the clamps: ``rule_start`` needed ``seq_lanes_on``, which is
still 1 in the drain state, and the sequencer reads the pager's idle flag
a cycle late, registered in the dispatcher, so it could not see a load
that started in that cycle. The load's beats then went to lanes that were
being clamped and reset, the lanes never all held a whole image, and the
pager's running flag stayed set. After the power-up the sequencer waited
for a load that could not start while that flag was set, with
``s_axis_tready`` held at 0.

``rule_start`` now also needs ``seq_power_down_req`` low (commit
4fcea7e). A load that waits when the power-down begins runs with the
load after the next power-up, as the interface says, and advances
RULE_GEN by one. The pager's other start of lane traffic, an operation,
needs a request of the dispatcher, whose drained flag requires no lane
bound, no operation busy and no request waiting, all in its own
registers, so no operation can begin in the cycle in which the sequencer
leaves its drain state; the prefetch fills only the top's staging
buffer. This rests on reading the RTL; no proof was run.

1.2 A new stream of a flow whose eviction waits for a write response
--------------------------------------------------------------------

Specification 4.2 holds a new stream of a flow until the flow's last
eviction has all its write responses. When that new stream took a lane
whose own flow was being evicted, the pager held its START command for
those responses, but not the window reads of the lane's outgoing flow,
which could all be done before START went out. The lane counts window
reads from START on, and holds each window write of the new stream until
the matching old beat has been read, so it then waited for reads that had
already happened. The new stream was never inflated, its lane kept its
input credits, and once that lane's ring of parked beats was full the
stream port stopped for every flow.

The pager now reads the window of such an eviction only once START has
gone out, whatever holds START (commit 4fcea7e). State beats 0 to 7 are
still read first, since START waits for them. The outgoing flow's
eviction therefore waits as long as START does: in ``late_bresp_start``
it wrote 8 beats during the 3,000-cycle hold, against all 1,032 on
release 1.3. An eviction whose lane takes a resumed flow, or no new flow,
reads as before, since no lane counts its reads.

1.3 Tests
---------

The tests are listed in this table. Each fails on the RTL of release 1.3
and passes after the mend.

=====================  ===============================  ======================
Test                   Release 1.3 (7c15b7a)            After the mend
=====================  ===============================  ======================
``rule_power_down``    fails in its first round: no     passes; in all four
                       rule load 10,000 ns after the    rounds the load runs
                       always-on write, STATUS          with the load after
                       0x0001000D (RULES_VALID 0,       the power-up
                       LANES_ON 1, RULE_LOAD_BUSY 1),
                       ``s_axis_tready`` 0; the load
                       began 16 cycles before
                       ``pwr_req`` fell, with 5 of 260
                       image beats read
``late_bresp_start``   fails: flow 1325's new stream    passes
                       not reported in full 20 us
                       after its eviction's held
                       write response; its match
                       reports come, its end report
                       does not
=====================  ===============================  ======================

``rule_power_down`` requests a software load while four lanes inflate,
with a packet of a fifth flow held at the port for the load, writes the
always-off policy before the lanes finish and the always-on policy once
they are off. It has four rounds, and each hung release 1.3 when run
alone in a scratch copy of the bench. ``late_bresp_start`` holds the write response of an eviction's last
page burst for 3,000 cycles and sends a stream start for the evicted flow
at once (tb/README.rst, section 3). Both ran with the repair of commit
4fcea7e and without it, in ``tb/run.sh``'s own build and in a build with
the C++ compiler at -O0. In ``tb/run.sh``'s build ``rule_power_down``
failed on release 1.3 in 2.1 s and passed in 5.3 s, and
``late_bresp_start`` failed in 3.5 s and passed in 1.7 s, on a loaded
machine. With the new bench every run of ``tb/run.sh`` passes after the
mend (24 of 24, at -O0).

Neither test is in sign-off's bench, whose runs take about the 40 s that
sign-off asks (README, section 4.1), so C9's bench and the CI's bench do
not run them. They run from ``tb/run.sh``.

2. Layout run
=============

The lane's inputs did not change, so its stages kept L24 and its views.
The top was laid out again from commit 4fcea7e with the flow of release
1.3 (T70). Release 1.3 had no ECO or metal change outside the flow (the
top's port-path step is a stage of every build), so no such script is
left over. The flow's figures and those of a sign-off slack check alone
on T70 (``signoff run --only slack,electrical`` from 16:26, 96 of 96 and
25 of 25 items passed) are given in this table.

=====  =========  =============  ==========  =============  =============
Run    Level      Flow setup     Flow hold   Sign-off       Sign-off hold
                                             setup
=====  =========  =============  ==========  =============  =============
T70    dse_top    +13.7 ps       +7.7 ps     +11.5 ps       +10.9 ps
=====  =========  =============  ==========  =============  =============

The flow's worst hold is on the pager's AW address registers into
``m_axi_awaddr``. Sign-off reads every hold path at +10.9 ps or more, the
worst being the pager's ``spill_fetch_q`` into ``burst_ready_q`` at FF.
Sign-off's worst setup, +11.5 ps, is the low record macro's read data into
the dispatcher's r0 gate, the path that was also T68's worst (+28.3 ps).
Setup fell from +38.3 ps on T69. The RTL change adds one term to the
eviction's read enable and one to the rule load's start, both in the
pager, and the worst setup path is not in the pager. The tree stage's log of T70 names one
root gate that the useful-skew step left in place: "useful_skew:
u_data_path.u_dispatcher.u_r1_gate.u_gate does not drive its branch
through one buffer and stays" (README, section 4.1, gives that risk).
Whether that, or something else, cost the dispatcher's paths their slack
has not been analysed. The global route of T70 ends with 2,538 tracks of
overflow, against 3,128 on T69, in the same strip
(``doc/images/congestion_dse_top.png``).

3. Record run C9
================

C9 is one ``make signoff`` of commit 8982226, which holds the RTL and the
top's layout of 4fcea7e, started at 16:58 on 2026-12-26 and ended at
20:29 with exit status 0. The layout stages found their inputs
unchanged and kept L24 and T70. Before it, at 14:58, a lane-only
``signoff run --record`` of commit 4fcea7e with the specification's
change not yet committed had given SIGNOFF PASS; C9 repeats it. C9 was
not alone on the machine: until about 19:50 builds and runs of the
top-level bench for the two tests ran beside it, up to eight compiler or
simulator processes at a time, so its bench measure of the top (53 s) is
high. The machine's
available memory fell to 7,890 MiB at the lowest, sampled every 30 s.
The verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

These lines of the top's run are excerpts of its report. The seconds
count from the start of the top's run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  bench        17 of 17 items passed, 1429 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 1523 s
   PASS  slack        96 of 96 items passed, 1716 s
   PASS  ir           3 of 3 items passed, 3815 s
   PASS  gatesim      24 of 24 items passed, 3866 s
   PASS  clocks       44 of 44 items passed, 4417 s
   PASS  mutants      2 of 2 items passed, 5458 s
           note: survivor 5 (all): rtl/lane/dse_scanner.sv:149: u_lane0.u_scanner.hold stuck at 0 ...
   PASS  drc          3 of 3 items passed, 8191 s

The lane's run took from 16:58 to 17:45 and the top's from 17:45 to
20:02, its design rule check (585 windows) most of it. The lane's
figures equal those of release 1.3's C7 but for the bench's: the
workload's peak window, from the first to the 4,128th page write beat,
ends 32 ns later (22,497 against 22,465 ns) and the run takes 84,130
cycles against 84,085, since the window reads of an eviction now wait for
START, and the lane's power in that window is 83.44 mW against 83.79. Its mutant check caught 27 of 30 (90.0%) and 17 of 20 in
control logic with the top-level bench alone, with the survivors of
earlier runs (95, 96 and 108 in control logic), and its coverage was 99.8% of lines and 97.9% of
branches. The top's mutant check caught 29 of 30 (96.7%) and 20 of 20 in
control logic, with survivor 5 of earlier releases, and its coverage was
99.2% of lines and 96.4% of branches (99.3% and 96.5% in C8). The top has
29,897 synthesized cells, 487 more than in release 1.3, and 7,423.9 um2
of cell area against 7,181.8; its power is 377.50 mW, against 378.95 mW.
Neither growth was analysed.

The project's checks after the two runs gave the figures in this table.
The BIST on the routed netlists, the last of them, ran after commits
6e28727 and 6f81c7a had been merged; they change the top-level bench's
files only, which it does not read, and its log names 6f81c7a.

=========================  =====================================================
Check                      Result
=========================  =====================================================
four-state reset check     pass, RTL cases stream_end and mixed_blocks
power-off proof            pass, cases stream_end, fixed_literals and
                           mixed_blocks, each with a fall of ``pwr_good`` while
                           the lanes are busy
UPF and connectivity       pass, 1,376 clamps, every lane cell on VDD_LANE
flat timing                pass in all eight sessions, setup +11.5 ps (func,
                           lanes_off and mbist at SS), hold +10.9 ps (every
                           mode at FF), on the top's own worst paths
idle power                 14.6%, 5.565 of 38.170 mW of standard-cell power
figures                    SLVT 13.1% of 217,757 placed cells (top 50,629,
                           lane 41,782), lane utilization 53.66%, channels
                           11.968 um, clock insertion 519.7 ps with 62.0 ps of
                           skew (top) and 292.7 ps with 29.3 ps (lane) at SS
IR maps and bump plan      pass, 20 VDD, 36 VDD_LANE and 56 VSS bumps; VDD
                           1.27%, VDD_LANE 0.31% + 0.93%, VSS 0.28% + 0.97%
scan shift                 pass at both levels, every chain
scan-path hold buffers     269 for 8,407 scan flops (lane), 259 for 10,086 (top)
hand-off                   pass, 29 files
BIST on routed netlists    pass, the clean run and 29 fault runs, SDF delays
=========================  =====================================================

The top's placed cells rose from 48,779 on T69 to 50,629, its scan-path
hold buffers from 184 to 259 and its clock insertion delay from 433.1 to
519.7 ps. The cause of that growth was not analysed.


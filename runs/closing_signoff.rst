.. ---------------------------------------------------------------
.. closing_signoff.rst  The closing sign-off runs C1 and C2
.. ---------------------------------------------------------------

=======================
Closing sign-off runs
=======================

C2 is the closing run of record. C1, the first closing run, is kept below
it, because the top's sign-off in C1 could not finish in one call.

1. C2
=====

C2 is one ``make signoff`` in a fresh clone of commit 71ed7f6 with an
empty build folder, started at 07:06 on 2026-12-24 with nothing else
running beside it but short timing sessions, and ended at 09:16 with exit
status 0. It built both levels from synthesis to GDS (lane layout L17,
top layout T40 with the port-path ECO E2; the stages repeated these runs
exactly), ran ``signoff run --record`` on the lane and then on the top,
then the project's checks, the hand-off views and the memory BIST on the
routed netlists.

1.1 Verdicts
------------

The lane gave ``SIGNOFF PASS dse_lane: 28 passed`` (frozen, antenna,
rebuilt, levels, faults and record not applicable) and the top ``SIGNOFF
PASS dse_top: 29 passed`` (frozen, antenna, rebuilt, faults and record not
applicable). The top's design rule check took 3,391 s. The figures of both
levels are in runs/signoff.csv and in this table.

==========================  =========================  =========================
Figure                      dse_lane                   dse_top
==========================  =========================  =========================
setup, every mode at SS     +40.1 ps                   +12.4 ps
hold                        +16.4 ps                   +9.3 ps
synthesized cells           34,157                     29,341
cell area                   6,758.5 um2                7,332.3 um2
die                         40,992 um2                 289,960 um2
power (workload, TT)        84.06 mW                   379.78 mW
coverage, lines, branches   99.8%, 97.9%               98.9%, 96.5%
mutants, all and control    96.7%, 85.0%               93.3%, 100.0%
survivors                   18, 95, 96, 108            5, 20
==========================  =========================  =========================

The lane's mutant figures count the lane bench (``dse_lane_tb``), which
sign-off runs as an extra bench; by the top-level bench alone they are
90.0% and 85.0%. The lane bench caught mutants 8 and 13. The top's worst
setup is a macro read path and its worst hold an input port path on
``m_axi_rdata`` (section 1.3).

1.2 The project's checks
------------------------

Every check of ``make signoff`` after the two runs passed, as listed in
this table.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
four-state reset       pass (``tb_top_xcheck``, RTL and the lane's cases)
power-off proof        pass, three cases
scan shift             pass at both levels
power intent           pass at both levels
connectivity           pass: 1,376 clamps, 142,843 lane instances on VDD_LANE
                       and VSS, 396,853 other top instances on VDD and VSS
flat timing            pass in every mode and corner: func and mbist setup
                       +5.8 ps at SS, hold +12.9 ps at FF; lanes_off +12.4 and
                       +9.3 ps; shift +4,037.0 and +13.6 ps
idle power             pass: 5.561 mW idle, 14.2% of the 39.270 mW peak
figures                SLVT 9.2% of 229,302 cells; lane utilization 53.85%;
                       channels 11.968 um; lane clocks 290.5 ps insertion and
                       43.5 ps skew; top clocks 535.1 and 49.1 ps
IR maps                lane VDD_LANE 0.38%, VSS 0.34%; top VDD 1.27%,
                       VDD_LANE 0.93%, VSS 0.96%
bump plan              112 bumps at 50 um, none over no strap of its net
hand-off views         pass, 29 files with the manifest
BIST on the netlists   pass: the clean run (60 of 60 macros) and 29 fault runs,
                       with the slow corner's SDF
=====================  ==========================================================

1.3 Worst paths
---------------

The worst setup and hold path of each level in each mode and corner, as
C2's two sign-off reports give them, are listed in this table. Setup
takes the worse of the report's setup and output setup items, as its
figures do. Register names are given without the suffix that synthesis
adds. At the lane, func and mbist have the same paths, and at the top
func, lanes_off and mbist have. Hold is the same in every mode.

=====  =============  ======  =====  ==========  ============================================  ===========
Level  Modes          Corner  Check  Slack       Start point and end point                     Class
=====  =============  ======  =====  ==========  ============================================  ===========
lane   func, mbist    SS      setup  +40.1 ps    ``u_decoder.u_aligner.count[0]`` to           register
                                                 ``u_decoder.u_aligner.count[4]``              to register
lane   func, mbist    TT      setup  +142.0 ps   ``page_rd_index[6]`` to                       input port
                                                 ``page_rd_index_q[6]``
lane   func, mbist    FF      setup  +176.8 ps   ``page_rd_data_q[104]`` to                    output port
                                                 ``page_rd_data[104]``
lane   shift          SS      setup  +3,697.3    ``page_wr_data[4]`` to                        input port
                                     ps          ``page_wr_data_q[4]``
lane   shift          TT      setup  +3,786.8    ``page_rd_index[6]`` to                       input port
                                     ps          ``page_rd_index_q[6]``
lane   shift          FF      setup  +3,821.6    ``page_rd_data_q[104]`` to                    output port
                                     ps          ``page_rd_data[104]``
lane   every mode     SS      hold   +41.4 ps    ``u_decoder.u_parser.literal_count[3]`` to    register
                                                 the scan input of ``literal_count[0]``        to register
lane   every mode     TT      hold   +26.6 ps    the same path                                 register
                                                                                               to register
lane   every mode     FF      hold   +16.4 ps    ``cin_data[230]`` to ``cin_data_q[230]``      input port
top    func,          SS      setup  +12.4 ps    ``rd_out[197]`` of                            macro read
       lanes_off,                                ``u_data_path.u_dispatcher.u_park.u_macro``
       mbist                                     to
                                                 ``u_bist_ctrl.u_staging_engine.fail_q[0]``
top    func,          TT      setup  +114.7 ps   ``m_axi_wready`` to the enable of             input port
       lanes_off,                                ``u_data_path.u_pager.u_o_gate.u_gate``
       mbist
top    func,          FF      setup  +165.9 ps   the same path                                 input port
       lanes_off,
       mbist
top    shift          SS      setup  +4,037.0    ``presetn`` to ``apb_pready``                 port to
                                     ps                                                        port
top    shift          TT      setup  +4,314.7    the same path                                 port to
                                     ps                                                        port
top    shift          FF      setup  +4,474.6    the same path                                 port to
                                     ps                                                        port
top    every mode     SS      hold   +33.9 ps    ``u_data_path.u_pager.evict_next_q[0]``       register
                                                 to the scan input of ``evict_next_q[2]``      to register
top    every mode     TT      hold   +21.3 ps    ``u_data_path.u_pager.old_offset_q[2]``       register
                                                 to the scan input of ``old_offset_q[1]``      to register
top    every mode     FF      hold   +9.3 ps     ``m_axi_rdata[133]`` to                       input port
                                                 ``u_data_path.u_pager.r_data_q[133]``
=====  =============  ======  =====  ==========  ============================================  ===========

The top's worst setup runs from the park ring's staging macro (staging
buffer 0) into the fail flag of the March engine that tests it. It is an
estimate, because the macro's timing view is typical only. Flat timing
in C2 (``make signoff``'s checks, SS and FF only) gave the worst paths of
this table.

=============  ======================================  =======================================
Modes          Setup at SS                             Hold at FF
=============  ======================================  =======================================
func, mbist    +5.8 ps, ``m_axi_wready`` to            +12.9 ps, ``m_axi_rdata[133]`` to
               ``u_data_path.u_pager.w_count_q[1]``    ``u_data_path.u_pager.r_data_q[133]``
lanes_off      +12.4 ps, the top's worst setup path    +9.3 ps, ``m_axi_rdata[133]`` to
               above                                   ``u_data_path.u_pager.r_data_q[133]``
shift          +4,037.0 ps, ``presetn`` to             +13.6 ps, ``m_axi_wready`` to
               ``apb_pready``                          ``u_data_path.u_pager.o_valid_q``
=============  ======================================  =======================================

Two more flat setup paths in func and mbist lie under the project's 10 ps
guard band: ``s_axis_tdata[239]`` into the dispatcher's ``r0_data_q[239]``
(+7.5 ps) and ``m_axi_wready`` into ``w_count_q[0]`` (+9.6 ps). In
lanes_off the lane clocks stop, and flat timing reads ``m_axi_wready`` to
``w_count_q[1]`` at +13.4 ps and the hold of ``m_axi_rdata[133]`` at the
top's own +9.3 ps (runs/closure.rst, section 3.1, gives the cause). The
guard band is therefore missed by the top's hold (+9.3 ps), flat setup in
func and mbist (+5.8 ps) and flat hold in lanes_off (+9.3 ps), all on
input port paths. The top's setup and every lane figure meet it.

2. C1
=====

C1 is one ``make signoff`` in a fresh clone of commit 8856c6d with an
empty build folder, started at 02:19. It built both levels from synthesis
to GDS (the lane's layout is that of run L17, the top's that of T40, since
the stages repeat exactly from the same files), ran ``signoff run --record``
on the lane and then on the top, and then the project's checks.

2.1 Lane
--------

The lane's run gave ``SIGNOFF PASS dse_lane: 28 passed`` (frozen,
antenna, rebuilt, levels and faults not applicable). Its figures are in
this table, as recorded in runs/signoff.csv.

==========================  ====================================
Figure                      Value
==========================  ====================================
setup, every mode at SS     +40.1 ps (``u_aligner.count``)
hold                        +16.4 ps
die                         134 x 305.91 um, 40,992 um2
core                        40,238 um2
synthesized cells           34,157
cell area                   6,758.5 um2
power (workload, TT)        84.06 mW
static drop                 VDD_LANE 0.377%, VSS 0.339% (limit
                            0.6% at this level)
port skew                   18.7 ps at SS (limit 44.4 ps)
coverage                    lines 99.8%, branches 97.9%
mutants                     90.0% of 30, 85.0% of 20 in control
==========================  ====================================

The six survivors are 8, 13, 18, 95, 96 and 108, as in S6. The top's rows
of runs/signoff.csv are C1c's.

2.2 Top
--------

The top's run in C1 stopped in its DRC check with ``OSError: [Errno 28] No
space left on device`` while it cut window 114 of the layout; the scratch
layouts of the closure runs had filled the disk. Every check before it
had passed (lock, size, structure, placement, crossings, design, equiv,
rtl, parasitics, electrical, slack, corners). The scratch folders were
removed and the top's whole ``signoff run signoff/dse_top.toml -j 8
--record`` was made again in the same clone and build folder (C1b,
started at 03:15). At 03:23, while the project's checks of C1 ran beside
it, the kernel ended C1b for lack of memory (exit 137), after lock, size,
structure, placement, design, crossings, equiv and grid had passed. A
third run (C1c) started at 03:53 with the other runs marked to be ended
first. Its checks passed in this order: lock, size, structure, placement,
design, equiv, crossings, parasitics, electrical, slack (96 of 96 items),
corners, grid, bench, rtl, macros, power, coverage, lvs, gatesim, ir,
exceptions, clocks, constrained, sdc, routing and mutants. The design rule
check then ran the deck on 585 of the die's 2,924 windows in 71 minutes
and passed, and C1c gave ``SIGNOFF PASS dse_top: 29 passed`` (frozen,
antenna, rebuilt and faults not applicable). Its figures are setup +4.3
ps and hold +13.7 ps, 29,341 synthesized cells, 7,347 um2 of cell area,
289,960 um2 of die and 379.78 mW, recorded in runs/signoff.csv. C1c's mutant
check ran the bench of 8856c6d and left survivors 3, 5 and 20; B2 below
catches 3.

The top's static drop in C1c is VDD 8.89 mV (1.27%) and VSS 6.73 mV
(0.96%) at the park ring's macro, and VDD_LANE 6.51 mV (0.93%) at lane 3
(``make ir-maps``, doc/images/ir_dse_top.txt).

2.3 The project's checks
------------------------

``make signoff`` went on to the project's checks after the top's run.
Those that read the top's sign-off folder (the figures' clock lines, the
top's IR maps and the hand-off manifest) failed for want of it and were
made again after C1c: the figures then passed with the top's clock at
535.1 ps of insertion and 49.1 ps of skew, and the IR maps as below. The others gave these results.

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
four-state reset       pass (``tb_top_xcheck`` and the lane's cases)
power-off proof        pass, three cases: clamps held every lane output, lanes
                       resumed with correct reports
scan shift             pass at both levels: every bit left its chain after
                       exactly the chain's length
power intent           pass at both levels (UPF 2.1, two domains, four
                       isolation strategies at the top)
connectivity           pass: 1,376 clamps, 142,843 lane instances on VDD_LANE
                       and VSS, 396,536 top instances on VDD and VSS
flat timing            FAIL in func and mbist at SS: setup -5.0 ps; hold +13.6
                       ps at FF; lanes_off +4.3 ps; shift passes
idle power             pass: 5.561 mW idle, 14.2% of the 39.270 mW peak
figures                SLVT 9.2% of 229,406 cells; lane utilization 53.85%;
                       channels 11.968 um; lane clocks 290.5 ps insertion,
                       43.5 ps skew
IR maps, lane          VDD_LANE 2.64 mV (0.38%), VSS 2.37 mV (0.34%)
bump plan              112 bumps at 50 um, none over no strap of its net
BIST on the netlists   see below
=====================  ==========================================================

The flat failure is on ``m_axi_rdata`` into ``u_pager.r_data_q``, the
paths that the top's own sign-off (C1, slack check) passes: the flat script
counts the port budget from the mean clock arrival over every register of
both levels, and the lanes' registers lie later than the top's. Each such
path carries seven hold buffers, which the port's hold at FF asks for.

The memory BIST on the routed netlists of C1 (``make bist-netlist`` with
the slow corner's SDF) passed the clean run, with all 60 macros passing
March C- from the TAP, and the fault runs, each with its five planted faults
reported at their macros.

2.4 Bench after C1
------------------

Commit 913aecc added the Test-Logic-Reset check and the far-copy check to
the bench after C1 had started, so C1's bench, coverage and mutant checks
ran the bench of commit 8856c6d. B2 ran ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels with the bench of
913aecc: both passed, the lane with the same figures as C1 and the top
with 93.3% of its mutants caught (28 of 30) and 100% of the control ones.

2.5 Hand-off
------------

After C1c, ``make handoff-views HANDOFF_UP_TO_DATE=1`` in the same clone
wrote the 29 hand-off files and ``build/handoff/MANIFEST.rst`` and
passed (``PASS handoff: 29 files``): the lane's abstracts match those that
C1c read, and each mode's written SDC times as the project's constraints
(the top in func at SS: setup +2.30 ps and hold +34.56 ps in the flow's
timer, against C1c's +4.3 ps and +13.7 ps).

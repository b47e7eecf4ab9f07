.. ---------------------------------------------------------------
.. top_signoff.rst  Whole sign-off runs of the top level
.. ---------------------------------------------------------------

=========================
Top sign-off runs
=========================

1. T5, the first routed top
===========================

T5 is the first whole ``signoff run signoff/dse_top.toml`` of a routed top,
on the layout of commit 9ea0fdf (675 x 423.9 um, lanes from the views of
the lane's run S5). It ran for 75 minutes with ``-j 8`` and gave SIGNOFF
FAIL, with 22 checks passed and these eight failed:

==========  ===============================================================
Check       Report line (shortened)
==========  ===============================================================
structure   m_axis_tlast constant; 8 unread inputs (apb_paddr[1:0],
            apb_penable, apb_pprot[2:1], m_axi_bresp[0], m_axi_rresp[0],
            m_axi_rlast) not listed
crossings   3,453 crossings with no entry in func; rst_n and presetn reach
            about 1,660 registers outside their synchronizers
gatesim     0 of 22: ``dse_huffman_decoder.sv:849: Assertion failed in
            dse_tb.dut.u_u_lane0.u_decoder`` at the first edge, from
            seeds 1 and 2 and from all ones
electrical  s_axis_tkeep[23] and [7] meet logic with no buffer
slack       setup -3.4 ps at SS in func, lanes_off and mbist,
            m_axi_rdata[42] to u_pager.r_data_q[42]; 7 endpoints,
            9.9 ps in all
mutants     83.3% (at least 85), 25 of 30; control 90%
levels      the lane's run S5 is older than the lane RTL (assertions moved)
record      no row for dse_top in runs/signoff.csv yet
==========  ===============================================================

The checks that passed include bench (16 items), coverage (98.6% of lines,
96.4% of branches), equiv and rtl, placement, macros, grid, routing,
power (355.7 mW, of which the four lanes count 77.55 mW each from their
own run), ir, drc (on 585 of 2,924 windows), lvs, clocks (insertion
549 ps, skew 38.2 ps), sdc, constrained and exceptions. Hold was met at
every corner, the worst being 13.8 ps at FF. The IR drop was 1.126% on
VDD, 0.870% on VDD_LANE and 1.014% on VSS, each against 1.8% at this
level. Power and IR drop are estimates, because the 256x256 and 2048x39
macros have a typical view only.

2. Causes and fixes
===================

The causes found and the fixes that followed are listed in this table.

==========  ==================================  ================================
Check       Cause                               Fix
==========  ==================================  ================================
structure   deliberate: one-beat reports,       [[allow]] entries with the
            word addresses, transfers taken     interface's reasons
            in either APB phase, errors told
            by bit 1, beats counted
crossings   no entries were written; the        entries for every scheme, and
            synchronizers' test bypass was      the bypass rewritten as
            mapped to an OA222 whose            stage2 || (test_mode && pin)
            consensus term passes the raw       (commit 3d38232)
            reset pin in func
gatesim     gate-level runs start at random     the lane's assertions moved
            state and simulate the lanes as     into checkers bound in the unit
            RTL, so the lanes' assertions       benches (commit 4df4c02)
            sampled that state before reset
electrical  a setup repair after placement      port buffers held with the
            rebuilt the cone behind two         clamps through every repair
            stream inputs, buffer included      that rebuilds logic (da71275)
slack       the flow's extraction read 4.6 ps   10 ps of setup margin in the
            better than sign-off's              routed repair (de03c0e)
mutants     survivors in the BIST control,      better bench tests (open)
            pager, merger and lanes
==========  ==================================  ================================

A run of the crossing check alone on the T5 layout with the new entries,
before the bypass was rewritten, left only the raw-reset paths of the
bypass open. The structure check alone passed with the entries.

3. Flat timing on T5
====================

``scripts/flat_timing.tcl`` timed both netlists flat in func at SS, with
each lane copy's parasitics read under its instance. It failed at setup
-11.2 ps, on scan_in[0] to a scan input of lane 0 (``u_lane0/
cin_data_q[138]/SI``): the port budget, about 500 ps of buffered wire from
the east edge to lane 0, and four hold buffers inside the lane, which the
lane's view does not show. Hold was +14.6 ps. The Liberty cells time SI in
every mode, so the path counts although scan_en is 0 in func. The other
modes and the FF corner were not run on T5.

4. T6 to T10, slack and electrical only
=======================================

After the fixes of section 2, the top was built again on the lane of S6
and judged by ``signoff run --only slack,electrical`` (runs/runs.rst). Slack
passed in every mode and corner from T6 on. The slew check failed on T6 at
12 pins, all port buffers that the hold kept from being sized, and on T7,
T9 and T10 at these nine pins of one net::

  _31245_/A           0.320000    0.337550   -0.017550 (VIOLATED)
  load_slew15436/A    0.320000    0.337542   -0.017542 (VIOLATED)
  _31244_/Y           0.320000    0.321863   -0.001863 (VIOLATED)

The net is on the buffer tree of test_mode, which the flow holds at 0 by
case analysis, so its timer gave the tree no slew (0 ps at the driver) and
no repair sized it. T8 put slew margins into every stage and lost 40 ps of
setup at the route (-33.3 ps), and T10 lowered the slew limit of the routed
repair; neither touched the net. T11 frees test_mode in the routed repair,
with its setup paths false because the pin is static in every mode.

5. T11
======

T11 is the whole run ``signoff run signoff/dse_top.toml -j 8 --record`` on a
checkout of commit 93fea5f, with the lane of S6. It ran for 73 minutes and
gave SIGNOFF FAIL with one failed check::

  PASS  crossings    10 of 10 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  electrical   25 of 25 items passed
  PASS  slack        96 of 96 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
  SIGNOFF FAIL dse_top (not signed off): 28 passed; failed: mutants

The figures of T5 and T11 are listed in this table.

========================  ============  ============
Figure                    T5            T11
========================  ============  ============
synthesized cells         29,191        29,736
placed cells              50,438        52,141
die (um)                  675 x 423.9   675 x 423.63
setup slack               -3.4 ps       +4.3 ps
hold slack                +13.8 ps      +9.1 ps
clock insertion, skew     549, 38.2 ps  558, 35.2 ps
power                     355.7 mW      354.5 mW
IR drop VDD (%)           1.126         1.113
IR drop VDD_LANE (%)      0.870         0.870
IR drop VSS (%)           1.014         1.008
lines, branches covered   98.6, 96.4    98.9, 96.7
mutants (all, control)    83.3, 90.0    83.3, 90.0
========================  ============  ============

Power and IR drop are estimates, because the 256x256 and 2048x39 macros
have a typical view only; the DRC deck ran on a sample of windows, as
sign-off draws them. The bench of T11 is that of commit 93fea5f, before
the idle window and the new stimulus of commit cfda822.

The seven survivors, the same as in T5, are listed in this table.

====  ==============================================================
No.   Survivor
====  ==============================================================
1     dse_bit_aligner.sv:175, drop_select[1] inverted (lane 3)
3     dse_copy_engine.sv:362, rst_n inverted in held_valid_q (lane 0)
5     dse_scanner.sv:149, hold stuck at 0 in select_hold_q (lane 0)
20    dse_sram_2048x39.sv:24, test_write stuck at 1 (record macro)
23    dse_bist_ctrl.sv:135, done_delay_q reset stuck at 1
101   dse_context_pager.sv:1051, '!rst_n' stuck at 1 in prefetch_asked_q
108   dse_merger.sv:166, load inverted in the priority rotation
====  ==============================================================

6. The project's checks on T11 and S6
=====================================

These checks ran on the layouts of T11 and S6 and the sign-off folders of
both runs:

===========================  ==============================================
Check                        Result
===========================  ==============================================
flat timing (8 sessions)     pass; func SS setup +9.0 ps, hold +19.9 ps;
                             worst hold +9.1 ps at FF; lanes_off SS +5.4 ps
idle power                   pass; 5.46 mW idle against 38.05 mW peak of
                             standard cells, 14.3% (limit 15%)
IR maps                      pass; worst VDD 1.11%, VDD_LANE 0.87% at the
                             top and 0.26% in a lane, VSS 1.01%
power intent, connectivity   pass at both levels; 1,376 clamps named
figures                      SLVT 10.3% of 224,313 placed cells; lane
                             utilization 55.0%; channels 11.968 um;
                             insertion and skew 289.4 and 58.8 ps (lane),
                             558.0 and 35.2 ps (top)
simulation checks            xcheck, power-off proof (three cases), scan
                             shift of both levels: pass
===========================  ==============================================

In shift mode and with the lanes off, flat timing found no path between a
top register and a lane register (reported as Inf), since shift selects
the scan inputs and the clamps hold the lane outputs. The idle-power
figures come from the simulator's activity on the final netlists over the
bench's idle and peak windows, at the typical corner of the script.


7. M1, the top's mutants with the new bench
===========================================

The bench of commit 1ac45f3 adds checks for four of T11's survivors (BIST
done status, merger round-robin, prefetch after reset, the aligner's end
bit). M1 ran ``signoff run signoff/dse_top.toml --only design,bench,mutants``
at that commit. Design and bench passed, and the mutant score rose from
83.3% to 90.0% of all (27 of 30) and from 90.0% to 100.0% of the control
mutants. The mutant check itself failed only because the pending row for
it no longer had anything under it, and that row went. The survivors 3, 5
and 20 of the table above remain.

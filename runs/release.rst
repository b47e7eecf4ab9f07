.. ---------------------------------------------------------------
.. release.rst  Releases of the block and the release runs
.. ---------------------------------------------------------------

=============
Releases
=============

Release 1.2 is the signed-off release. It is the area and power recovery
of release 1.1 on the same RTL, testbench and test cases, with the lane's
layout L22 and the top's layout T66 (runs/recovery.rst), and it was
signed off by the release run R2 of commit f6512d2. Release 1.1 (commit
7875796, release run R1) is the previous release.

1. Release 1.2
==============

A release run may not write the record, so R2 compared its figures with
runs/signoff.csv as the record run C4 wrote it (commit 54ecf56). Commit
f6512d2 differs from C4's commit 8adbc81 in documents, the record and the
number of sign-off jobs only, so the layouts' stage inputs are the same.

1.1 Release run R2
------------------

R2 is one ``make signoff RELEASE=1`` in a clean clone of commit f6512d2
with an empty build folder and nothing else running on the machine,
started at 11:05 on 2026-12-25 and ended at 13:27 with exit status 0, 2
hours 22 minutes in all. Both sign-off runs had ``--release`` and six
jobs. The verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

These lines of the top's run are excerpts of its report. The seconds
count from the start of the run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  slack        96 of 96 items passed, 676 s
   PASS  bench        17 of 17 items passed, 764 s
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  ir           3 of 3 items passed, 1497 s
   PASS  gatesim      24 of 24 items passed, 1536 s
   PASS  clocks       44 of 44 items passed, 2161 s
   PASS  mutants      2 of 2 items passed, 2933 s
   PASS  drc          3 of 3 items passed, 4990 s
   PASS  record       24 of 24 items passed, 0 s

Two earlier tries had ended for want of memory. Each ran in a clean clone
with an empty build folder, the first of commit 54ecf56 from 07:56 with a
CI run and a design rule draw beside it, the second of commit 0385cfb from
08:42 with nothing beside it. Both passed the lane under ``--release``
with the verdict above. In both, the kernel ended the top's sign-off run
while its checks ran at eight jobs: the run's own process held 15.8 and
17.1 GB, and in the second try two Yosys processes held 12 GB each beside
it. ``make signoff`` now runs sign-off at six jobs (``SIGNOFF_JOBS``). In
R2 the machine's available memory fell to 13,961 MiB at the lowest,
sampled every 30 s.

At a release the lane bench does not count, so the lane's mutant and
coverage figures below are those of the top-level bench alone. The
figures of both levels are given in this table.

=============================  ========================  ========================
Figure                         ``dse_lane``              ``dse_top``
=============================  ========================  ========================
setup at SS, every mode        +45.3 ps                  +20.5 ps
hold at FF, every mode         +16.3 ps                  +10.4 ps
synthesized cells              34,157                    29,325
placed cells                   41,873                    47,198
die                            40,630.1 um2              289,959.8 um2
power, workload at TT          83.99 mW                  379.44 mW
static drop                    VDD_LANE 0.37%, VSS       VDD 1.28%, VDD_LANE
                               0.48%                     0.94%, VSS 1.00%
design rule windows            87 of 434                 585 of 2,924
design rule markers judged     0                         0
coverage, lines and branches   99.8%, 97.9%              98.9%, 96.5%
mutants, all                   27 of 30 (90.0%)          29 of 30 (96.7%)
mutants, control               17 of 20 (85.0%)          20 of 20 (100.0%)
bench time (sign-off's own)    20.8 s                    23.5 s
inflated payload               36,036 Mb/s               36,036 Mb/s
window swap                    1,031 cycles              1,031 cycles
=============================  ========================  ========================

The lane's survivors are 8, 13 and 18, which the lane bench catches, and
95, 96 and 108. The top's one survivor is 5. Their reasons are in
tests/cases/mutants/README.rst.

The project's checks of R2 are given in this table. They ran side by side
after the two sign-off runs.

=========================  =====================================================
Check                      Result
=========================  =====================================================
four-state reset check     pass, RTL cases stream_end and mixed_blocks, and the
                           power cycle
power-off proof            pass, cases stream_end, fixed_literals, mixed_blocks
power intent               pass at both levels
connectivity               pass, 1,376 clamps, every lane on VDD_LANE
flat timing                pass in every mode, setup +20.5 ps (lanes_off at
                           SS), hold +10.4 ps (every mode at FF)
idle power                 pass, 5.514 of 38.910 mW, 14.2%
figures                    pass, SLVT 13.0% of 214,690 cells, lane utilization
                           53.70%, channels 11.968 um
scan-path hold buffers     pass, 338 for 8,407 scan flops in the lane, 259 for
                           10,080 at the top
IR maps and bump plan      pass, 112 bumps
scan shift                 pass through every chain at both levels
hand-off views             pass, 29 files
memory BIST on netlists    pass, the clean run and 29 fault runs, SDF delays
=========================  =====================================================

The layouts of both levels took 6 minutes, from 11:05 to 11:11. The two
sign-off runs took 31 and 83 minutes, from 11:11 to 13:06, and the top's
design rule check ran for 83 minutes of its run beside its other checks.
The checks and the hand-off then took 19 minutes side by side, and the
BIST's 30 runs 3 minutes more.

1.2 Layouts
-----------

The flow is deterministic, and R2 rebuilt the layouts of C4. The final
database, DEF and netlist of each level are equal byte for byte to C4's.
The GDS of each level holds the same cells and shapes as C4's, compared
by the layout viewer's library, with only the file dates differing.

1.3 Hand-off
------------

The hand-off views of R2 are listed in this table with their SHA-256, as
``build/handoff/MANIFEST.rst`` gives it.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
dse_lane/dse_lane.gds          50dbdd43381b5291dae05676b559133a0352961516b46ceb90fdbe2ac5713186
dse_lane/dse_lane.v            4eed977219c12d14ef35e928c7cfa4412b1a6644b6851205181b0a9f15c28d1b
dse_lane/dse_lane_physical.v   7e398c5d53e5505981a8cdcff0cfc83d23c1465814b13b77baf1bfc3a69ec97f
dse_lane/dse_lane.lef          3376c564a2af8494b0e9ca8709f5aec987ed7e04911e3b3836dfe51920781370
dse_lane/dse_lane_slow.lib     0abeedc02100f80b8ca0b675640ad45c8ece621321d5f3cdb08465d17948f051
dse_lane/dse_lane_typ.lib      73289ced4e9fb891921cf03466cff9b0987ba5bb7fc529b938a6dae0ce1bd731
dse_lane/dse_lane_fast.lib     023083a8c632126c05788e2ad8cc0b6fb0dee63c1dd53230d5b0b12d2dea1c01
dse_lane/dse_lane_slow.spef    1e1adaf37c977360911b9332c50f71aeb073eedacddc737f680a8828c1f12a01
dse_lane/dse_lane_typ.spef     d8b167052c417043378c85819ffeb550840a0289d2837e5acc59a40bf9465883
dse_lane/dse_lane_fast.spef    28592c138e4518b94454a578c4e9d4e94431c27c5baf85258e7e4295af02eaeb
dse_lane/dse_lane_func.sdc     c5e515227fbc4c27fa7dad9a9b8b97c6e40d94f45d559090fc82eb8973eefd51
dse_lane/dse_lane_shift.sdc    8e580e0ba0ad844ccdb44bc322b6a7d50a53ace1f57e0d50bf5f9f935149887f
dse_lane/dse_lane_mbist.sdc    c5e515227fbc4c27fa7dad9a9b8b97c6e40d94f45d559090fc82eb8973eefd51
dse_lane/dse_lane.upf          6d781d1e4148f3c610ee3b5d2d8994899efba498c3ec59bbcc41be7278591a5c
dse_top/dse_top.gds            fa04ce3163e4a50450292812879148952707e7e8fdd88534663ea164b3e4c477
dse_top/dse_top.v              1828e99eddad9ded2c3e4cb6bd1005b5f2a8de8dcc8254d57322d6905e8b73d8
dse_top/dse_top_physical.v     7c96eff7b7fc5b9d30d5c299556cd5ccaf48f31dcb435d0926f52e45412e0a31
dse_top/dse_top.lef            763a905462fac10025999b6bae888db156c6c676aeabe6fa7f228ab8100368cf
dse_top/dse_top_slow.lib       85c717c1f0250ca380c64228d0b97a91735eb856ea287d5951a5e94811fa9ea4
dse_top/dse_top_typ.lib        1214714f4b5c4360d276317b1e5d7ad4f3ce3ca0f429a3f222163ecda2d26576
dse_top/dse_top_fast.lib       37be7e78b30c6504ea0648543f5c69c3a8aae5ea0466dd4d37f3d2bd1e68cf7d
dse_top/dse_top_slow.spef      54ed9ae2283a4239815ef8051ea99d83ec9eb71288e17b099f1518f417841c5d
dse_top/dse_top_typ.spef       229607426799cadc25841cb8e7055c8c23ecb877996a5fe99c8c13eaf3844c54
dse_top/dse_top_fast.spef      a69c31d46de6b24f8e622ca5a6a71134c5e6df5c530e39a8420d711ed91910e6
dse_top/dse_top_func.sdc       0f56efbc45b9f9a50b6f40073d41822f70000c6c619536b5563b46a6ba7c9c4c
dse_top/dse_top_lanes_off.sdc  801c4b2b4ea37f1785c73adac37267892173129856b3b9ccec610acf913919cc
dse_top/dse_top_shift.sdc      e4c1e159b0fe81a0ef48e5bdbeb47dc65d70787e3ca0944d7b82360794a8247f
dse_top/dse_top_mbist.sdc      0f56efbc45b9f9a50b6f40073d41822f70000c6c619536b5563b46a6ba7c9c4c
dse_top/dse_top.upf            23ec5fd7f1edd2c7fa3e64ac255cba8196dd021c9053dcf8058bb401188f487b
=============================  ================================================================

1.4 Design rule draws
---------------------

Sign-off's own draw in R2 equalled C4's, with no judged marker, 37,887
markers not judged in the lane and 530,898 at the top. The further draws
with seeds 3 and 4 on the same layouts passed at both levels, and with
sign-off's own draw cover 39% of the lane's windows and 37% of the top's
(runs/recovery.rst, section 9).

2. Release 1.1
==============

Release 1.1 holds the RTL frozen at commit 3d38232 with the TAP change of
commit 60bbb89, the lane's layout L17 and the top's layout T40 with the
port-path ECO E2, and the release run R1 of this record. It was made from
commit 7875796, the commit R1 was run from, and it is recorded at the
commit that adds this record. ``make signoff RELEASE=1`` in a clean clone of that
commit rebuilds both levels, signs them off with the release bars and
writes the hand-off views with their manifest (``build/handoff/MANIFEST.rst``).

2.1 Release run R1
------------------

R1 is one ``make signoff RELEASE=1`` in a clean clone of commit 7875796
with an empty build folder, started at 17:51 on 2026-12-24 and ended at
19:44 with exit status 0, 1 hour 54 minutes in all. Both
sign-off runs had ``--release``. A release run may not write the record
(the first try, at commit 066792e, stopped with "CI and releases compare
figures with the record; write it in a run of your own"), so R1 compared
its figures with runs/signoff.csv as the closing run C2 wrote it, and
passed that check at both levels. The verdict lines are these:

.. code-block:: text

   SIGNOFF PASS dse_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the lane bench, which is an extra bench of the lane, does not
count, so the lane's mutant and coverage figures below are those of the
top-level bench alone. The figures of both levels are given in this table.

=============================  ========================  ========================
Figure                         ``dse_lane``              ``dse_top``
=============================  ========================  ========================
setup at SS, every mode        +40.1 ps                  +12.4 ps
hold at FF, every mode         +16.4 ps                  +9.3 ps
synthesized cells              34,157                    29,341
die                            40,991.9 um2              289,959.8 um2
power, workload at TT          84.06 mW                  379.78 mW
static drop                    VDD_LANE 0.38%, VSS       VDD 1.27%, VDD_LANE
                               0.34%                     0.93%, VSS 0.96%
design rule windows            87 of 434                 585 of 2,924
coverage, lines and branches   99.8%, 97.9%              98.9%, 96.5%
mutants, all                   27 of 30 (90.0%)          29 of 30 (96.7%)
mutants, control               17 of 20 (85.0%)          20 of 20 (100.0%)
bench time (sign-off's own)    28.0 s                    23.3 s
inflated payload               36,036 Mb/s               36,036 Mb/s
window swap                    1,031 cycles              1,031 cycles
=============================  ========================  ========================

The lane's survivors are 8, 13 and 18, which the lane bench catches, and
95, 96 and 108. The top's one survivor is 5. Their reasons are in
tests/cases/mutants/README.rst.

The project's checks of R1 are given in this table. They ran side by side
after the two sign-off runs.

=========================  =====================================================
Check                      Result
=========================  =====================================================
four-state reset check     pass, RTL cases stream_end and mixed_blocks, and the
                           power cycle
power-off proof            pass, cases stream_end, fixed_literals, mixed_blocks
power intent               pass at both levels
connectivity               pass, 1,376 clamps, every lane on VDD_LANE
flat timing                pass in every mode, setup +5.8 ps (func and mbist at
                           SS), hold +9.3 ps (lanes_off at FF)
idle power                 pass, 5.561 of 39.270 mW, 14.2%
figures                    pass, SLVT 9.2% of 229,302 cells, lane utilization
                           53.85%, channels 11.968 um
IR maps and bump plan      pass, 112 bumps
scan shift                 pass through every chain at both levels
hand-off views             pass, 29 files
memory BIST on netlists    pass, the clean run and 29 fault runs, SDF delays
=========================  =====================================================

The two sign-off runs took 28 and 59 minutes, from 17:58 to 19:26, after
8 minutes of layout. The checks and the hand-off then took 16 minutes
side by side, of which flat timing's eight sessions took 14 and idle
power 12, and the BIST's 30 runs took 2 minutes more. The same checks,
one after another, took 45 minutes in C2. The IR maps of the top were
drawn again by the run before the hand-off was written, so its manifest
names two pictures of ``doc/images`` as changed in the clone. Their
worst nodes and figures equal those that are committed.

2.2 Layouts
-----------

The flow is deterministic, and R1 rebuilt the layouts of C2. The final DEF
and netlist of each level are equal byte for byte to C2's, and the GDS of
each level holds the same cells and shapes as C2's, compared by the layout
viewer's library, with only the file dates differing.

2.3 Hand-off
------------

The hand-off views of R1 are listed in this table with their SHA-256, as
``build/handoff/MANIFEST.rst`` gives it.

=============================  ================================================================
File                           SHA-256
=============================  ================================================================
dse_lane/dse_lane.gds          562527cca5bc3dbe5dbbf9fdfc87c464e9986f5ca4f7c9df6e05fdcb24112b0b
dse_lane/dse_lane.v            769207de9f2411ad6d294326107cc0cd9baf345fd459c63bfb3b44cfc6de1e9e
dse_lane/dse_lane_physical.v   2dca311d662cb31ae727bb48f2eb7d36403ef2f50ae88b62718f78c933c4c674
dse_lane/dse_lane.lef          8cabf595cd19fd1d644b9c23ee46fd11d0a60c52fcf0c67e7a71c16331721eca
dse_lane/dse_lane_slow.lib     63d11a10e8e150f4add239b185ba2d9656bfdcaec1627d6cf84a1e59c4b5364d
dse_lane/dse_lane_typ.lib      c6f7df55fc403bd45541c386f9f23fa54814fcf527a29e10f9e9a78c3d6bf496
dse_lane/dse_lane_fast.lib     2da75fdbbad4088ccfd79d8d0d88f956e5ace7a2016a13d8778069032fb8b085
dse_lane/dse_lane_slow.spef    c404520db07f4633dcc4d2bfe667271d53dd9643a40e47a8887c6229a2687c99
dse_lane/dse_lane_typ.spef     b01dc3ed7594cdcb38de7974f7d241460be74d82f68b15657a7837d8f48be7dc
dse_lane/dse_lane_fast.spef    76f05674ab7db7dc9647de6f9e6f07d3a2861ffdc8f4930bad224610bfd5f5a2
dse_lane/dse_lane_func.sdc     c3d889563722380a735daeb5d051501183c9cddda2e9ff816ebfc4805afff84c
dse_lane/dse_lane_shift.sdc    9859e218b24bbc1852bf58c8bf5292756616b1c2f13c0cba3cd1809385398c96
dse_lane/dse_lane_mbist.sdc    c3d889563722380a735daeb5d051501183c9cddda2e9ff816ebfc4805afff84c
dse_lane/dse_lane.upf          6d781d1e4148f3c610ee3b5d2d8994899efba498c3ec59bbcc41be7278591a5c
dse_top/dse_top.gds            66d92fdf25455240522d5c232a250ad0fdc8fb3dd129098378adbfd5409a8957
dse_top/dse_top.v              32bdbd57e9fc99f6ff1bf6c746efd54656872154b92e41ed07ad2b433c9d0be5
dse_top/dse_top_physical.v     e11d369921aa7619a34dcb0d69dbc41bdbfab6e0cc41fc948da93948677e423c
dse_top/dse_top.lef            f2770250ebec0c7826166f432c755e65b3ad9fd1195cc20ea92d1331d7dc800c
dse_top/dse_top_slow.lib       b6dbb044edf4d1f5e678fa7077e9a890ae5ef8431c56a237b532fbf88fcb3ae5
dse_top/dse_top_typ.lib        5bc30003b612d4752b0aebb4602016220ee73aa7b83265dd4eeea5b3b98a33d4
dse_top/dse_top_fast.lib       4149294b5cdbf0d0d2d328ec1e23ba28d46cddd5268d23821b9411ef4b9ef651
dse_top/dse_top_slow.spef      1e68b9231c1f9148bac752741975276249afebbfde7e306dfe32e2802463cf21
dse_top/dse_top_typ.spef       1f8046eb1907c2ccb5a1b4872d400a9736e68e5a8b8b91596299fd4df210da9a
dse_top/dse_top_fast.spef      60f55a44e15d4d434201198a89e25020de06b2efb931793bf0d030dbd9989a9b
dse_top/dse_top_func.sdc       c14411ece964857306777440dec5ad1ad6239b8d0f1185fa3e82b00faccc2201
dse_top/dse_top_lanes_off.sdc  944f18311d663db297a3f223a181c0d3119ac7753d0011bb32c5ac0cb470c7a2
dse_top/dse_top_shift.sdc      036257e5f10e067d56bf89fbaaadc6ad9aa0ce37453211df450a06556976c7f1
dse_top/dse_top_mbist.sdc      c14411ece964857306777440dec5ad1ad6239b8d0f1185fa3e82b00faccc2201
dse_top/dse_top.upf            23ec5fd7f1edd2c7fa3e64ac255cba8196dd021c9053dcf8058bb401188f487b
=============================  ================================================================

2.4 Design rule draws
---------------------

Sign-off's design rule check runs the deck on a random draw of windows of
about 10 um, 87 of the lane's 434 and 585 of the top's 2,924. Two further
draws were made at each level with ``signoff run --only drc --seed N``, one
run at a time, each with its own output folder, on C2's layouts, which R1
rebuilt unchanged (section 2.2). The draws are given in this table. The
markers that are not judged lie in rules that stock blocks break too.

=====  ======  ========  ==============  ===================  ===========
Level  Seed    Windows   Markers judged  Markers not judged   Run time
=====  ======  ========  ==============  ===================  ===========
lane   C2, R1  87        0               39,620 in 14 rules   in sign-off
lane   1       87        0               41,082 in 11 rules   7 min
lane   2       87        0               41,744 in 12 rules   6 min
top    C2, R1  585       0               556,270 in 16 rules  in sign-off
top    1       585       0               577,158 in 16 rules  44 min
top    2       585       0               578,062 in 16 rules  51 min
=====  ======  ========  ==============  ===================  ===========

The rows C2, R1 are sign-off's own draw, which gave the same counts in
both runs.
Every draw passed. The draws overlap. Placed on a grid of windows, from
the extents of each drawn window's file, the lane's three draws covered
155 distinct windows of 434 (36%), 31 of them in all three, and the top's
about 1,060 of 2,924 (36%), about 225 in all three. The top's count is an
estimate, because a window over a macro holds few routing shapes and its
place is less certain. Windows outside these draws have not been checked
with the deck.

3. Release 1.0
==============

Release 1.0 was commit b090bd8, which recorded the closing run C1. C1's
top did not pass in one call and its flat timing failed, so release 1.0
was not signed off.

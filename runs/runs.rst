==================
Geldrop-DSE Runs
==================

This table lists the layout runs that decided something. Timing is setup at
the slow corner with 5% OCV and 27 ps of uncertainty; before the clock tree
it uses placement parasitics and ideal clocks. The records beside this file
give the cause and the fix of each step. "Commit" names the commit whose
files the run used; a run made on files that were committed later names that
commit.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
L1     dse_lane   placement   -85.8      -25,981   n/a      n/a       n/a    38,785    before
                                                                                       0e09803
L2     dse_lane   placement   -15.3      -156      n/a      n/a       n/a    38,785    before
                                                                                       0e09803
L3     dse_lane   placement   -47.7      -8,288    n/a      n/a       n/a    36,314    before
                                                                                       0e09803
L4     dse_lane   placement   -27.0      -994      n/a      n/a       n/a    36,829    before
                                                                                       0e09803
L5     dse_lane   placement   -63.5      -5,150    n/a      n/a       n/a    37,143    before
                                                                                       0e09803
L6     dse_lane   placement   +37.0      0         +18.8    n/a       n/a    34,422    6bc498c
T1     dse_top    placement   -46.3      -2,009    n/a      n/a       n/a    29,762    before
                                                                                       6bc498c
T2     dse_top    placement   +27.2      0         n/a      n/a       n/a    29,499    6bc498c
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

Hold before the clock tree is with ideal clocks. Overflow and DRC are
reported from global and detailed routing, which these runs did not reach.

The runs after the reshape are listed in this table (lane runs as in
lane_signoff.rst).

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
S4     dse_lane   sign-off    +29.9      0         +9.1     181 grt   0      34,579    416b349
T3     dse_top    placement   -253.8     -2,468    +21.2    n/a       n/a    29,199    not kept
T4     dse_top    placement   +45.1      0         +21.5    n/a       n/a    29,199    416b349
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

The top's routed runs are listed in this table. WNS and hold are the
flow's own figures on its extraction at SS; the sign-off figures of the
runs that went through sign-off are in top_signoff.rst. The lanes are
those of S5 for T5 and of S6 after it.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
T5     dse_top    sign-off    +1.2       0         +36.7    n/r       0      29,191    9ea0fdf
T6     dse_top    route       +7.3       0         +30.1    n/r       n/r    29,744    de03c0e
T7     dse_top    route       +7.6       0         +27.3    n/r       n/r    29,744    e2da291
T8     dse_top    route       -33.3      n/r       +8.9     n/r       n/r    29,744    not kept
T9     dse_top    route       +7.5       0         +30.2    n/r       n/r    29,744    not kept
T10    dse_top    route       +11.0      0         +22.5    n/r       n/r    29,744    not kept
T11    dse_top    sign-off    +7.7       0         +19.5    4,782     0      29,744    93fea5f
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

T6 to T10 were judged by sign-off's slack and electrical checks alone, and
their router overflow and violation counts were not read (n/r). T11's
overflow is the global router's, in tracks over 4,380 gcell edges at most
3 deep; detailed routing ended with no violation.

T8 put slew and capacitance margins into every stage and lost 40 ps of
setup, so the margin went into the routed repair only. T10 lowered the
slew limit of the routed repair, which left the nine pins over the limit
unchanged, because they lie on the test_mode tree that the flow holds
constant. T11 freed that pin in the routed repair.

The closure runs after the outline goals were added are listed in this
table; runs/closure.rst gives every run of the closure and its change.
WNS and hold are the flow's figures after the routed repair at SS and FF,
overflow the global router's last figure in tracks, and DRC the detailed
router's violations; C1 and C2 are the closing sign-off runs
(runs/closing_signoff.rst), whose figures are sign-off's own.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
L7     dse_lane   route       +20.7      0         +4.4     191       0      n/r       not kept
L17    dse_lane   route       +31.8      0         +16.7    55        0      45,039    1dfcc4b
T12    dse_top    route       -11.2      n/r       +10.1    2,316     0      n/r       not kept
T27    dse_top    route       +11.3      0         +12.9    936       0      50,434    1dfcc4b
T28    dse_top    route       -56.1      n/r       +12.6    332       n/r    n/r       60bbb89
T40    dse_top    route       +2.3       0         +14.0    585       0      n/r       8fab8b2
E2     dse_top    eco         +12.7      0         +13.7    n/a       0      n/r       1065330
C1     dse_lane   sign-off    +40.1      0         +16.4    55        0      34,157    8856c6d
C2     dse_lane   sign-off    +40.1      0         +16.4    55        0      34,157    71ed7f6
C2     dse_top    sign-off    +12.4      0         +9.3     585       0      29,341    71ed7f6
R1     dse_lane   release     +40.1      0         +16.4    55        0      34,157    7875796
R1     dse_top    release     +12.4      0         +9.3     585       0      29,341    7875796
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

E2 is the port-path ECO on T40's routed layout (runs/closure.rst, section
3.1); it routes only the nets it changed, so it has no global route
overflow of its own, and T40's stands for it.

Cells of L17 and T27 count every placed cell but fill, decap and taps, the
four lanes as one cell each at the top; C1's, C2's and R1's are sign-off's
counts of synthesized cells. R1 is the release run of release 1.1
(release.rst), which rebuilt C2's layouts unchanged and passed with
``--release``.

The runs of the area and power recovery for release 1.2 are listed in this
table (runs/recovery.rst). WNS and hold are the flow's figures after the
routed repair (the top's after the port-path ECO) at SS and FF, overflow
the global router's last figure in tracks, and cells every placed cell but
fill, decap, taps and macros, the lanes left out at the top. Runs marked
"not kept" were made on files that no commit holds. C3 is the record run
of L22 and T55, and C4 that of L22 and T66, whose figures are sign-off's
own, with the overflow of the congestion map. T57 to T66 close the top's
setup guard band (runs/recovery.rst, section 6). R2 is the release run of
release 1.2 (release.rst), which rebuilt C4's layouts unchanged and passed
with ``--release``.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
L18    dse_lane   route       +12.5      0         +16.5    60        0      41,884    not kept
L19    dse_lane   route       +23.7      0         +16.5    44        0      41,500    not kept
L20    dse_lane   route       +24.0      0         +16.6    108       0      42,067    not kept
L21    dse_lane   route       +19.6      0         +16.5    35        0      41,813    not kept
L22    dse_lane   route       +37.6      0         +16.6    54        0      41,873    5e23ac9
T41    dse_top    eco         +4.7       0         +10.3    767       n/r    48,471    not kept
T42    dse_top    eco         -82.6      n/r       +10.9    2,839     n/r    52,167    not kept
T44    dse_top    eco         +19.3      0         +11.0    1,927     n/r    48,151    not kept
T45    dse_top    eco         -4.7       n/r       +13.0    470       n/r    47,900    not kept
T46    dse_top    eco         +15.4      0         +11.0    1,571     n/r    47,470    not kept
T47    dse_top    eco         -8.0       n/r       +10.8    760       n/r    n/r       not kept
T48    dse_top    eco         +12.0      0         +12.9    794       n/r    n/r       not kept
T49    dse_top    eco         +10.6      0         +11.8    589       n/r    n/r       not kept
T50    dse_top    eco         +14.4      0         +11.4    285       n/r    48,580    5e23ac9
T52    dse_top    eco         +21.4      0         +11.4    285       0      48,651    3d69b3c
T54    dse_top    eco         +10.2      0         +14.4    257       0      n/r       not kept
T55    dse_top    eco         +11.2      0         +14.5    257       0      47,025    e3709ba
T56    dse_top    eco         -45.2      n/r       +13.0    n/r       n/r    n/r       not kept
C3     dse_lane   sign-off    +45.3      0         +16.3    54        0      41,873    e3709ba
C3     dse_top    sign-off    +8.3       0         +14.2    257       0      47,025    e3709ba
T57    dse_top    eco         -1.1       -1.1      +13.4    n/r       n/r    n/r       not kept
T58    dse_top    eco         -9.5       -9.5      +13.8    n/r       n/r    n/r       not kept
T59    dse_top    eco         +19.6      0         +13.3    n/r       n/r    n/r       not kept
T60    dse_top    eco         +34.7      0         +13.5    n/r       n/r    n/r       not kept
T61    dse_top    eco         +16.1      0         +14.6    640       n/r    n/r       not kept
T62    dse_top    route       +16.7      0         +13.9    1,113     n/r    n/r       not kept
T63    dse_top    eco         -1.1       -1.1      +13.4    253       n/r    n/r       not kept
T64    dse_top    eco         +14.5      0         +14.8    365       n/r    n/r       not kept
T65    dse_top    eco         +12.8      0         +12.9    255       n/r    n/r       not kept
T66    dse_top    eco         +23.9      0         +10.4    265       0      47,198    8adbc81
C4     dse_lane   sign-off    +45.3      0         +16.3    54        0      41,873    8adbc81
C4     dse_top    sign-off    +20.5      0         +10.4    270       0      47,198    8adbc81
R2     dse_lane   release     +45.3      0         +16.3    54        0      41,873    f6512d2
R2     dse_top    release     +20.5      0         +10.4    270       0      47,198    f6512d2
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

The runs of the repairs of release 1.2 are listed in this table
(runs/repairs.rst). WNS and hold are the flow's figures after the routed
repair (the top's after the port-path step) at SS and FF, with the same
cell count as the table above. T67 was made on the repairs' RTL before the
constraint change of T68, which no commit holds alone.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
L23    dse_lane   route       +24.4      0         +16.5    n/r       n/r    n/r       21b9114
T67    dse_top    eco         +4.7       0         +11.6    n/r       n/r    n/r       not kept
T68    dse_top    eco         +2.7       0         +10.2    n/r       n/r    n/r       21b9114
L24    dse_lane   route       +22.6      0         +16.8    n/r       n/r    n/r       1ea09c0
T69    dse_top    eco         +42.4      0         +14.4    n/r       n/r    n/r       1ea09c0
C6     dse_lane   sign-off    +29.9      0         +16.2    n/r       0      34,173    1ea09c0
C7     dse_lane   sign-off    +29.9      0         +16.2    77        0      41,782    2ee74a2
C7     dse_top    sign-off    +38.3      0         +14.0    3,128     0      48,779    2ee74a2
C8     dse_top    sign-off    +38.3      0         +14.0    3,128     0      48,779    81f0847
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

L23 and T68 carry the scan restitch's fault that commit 1ea09c0 mends
(runs/repairs.rst, section 4). C6's cells are sign-off's count of
synthesized cells; C7's and C8's are placed cells, as for C4, and their
overflow is that of the congestion maps of L24 and T69.

The runs of the repairs of release 1.3 are listed in this table
(runs/hangs.rst). T70's WNS and hold are the flow's figures after the
port-path step at SS and FF. C9's cells are placed cells and its overflow
is that of the congestion maps of L24 and T70.

=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
Run    Level      Stage       WNS (ps)   TNS (ps)  Hold     Overflow  DRC    Cells     Commit
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========
T70    dse_top    eco         +13.7      0         +7.7     n/r       n/r    n/r       4fcea7e
C9     dse_lane   sign-off    +29.9      0         +16.2    77        0      41,782    8982226
C9     dse_top    sign-off    +11.5      0         +10.9    2,538     0      50,629    8982226
=====  =========  ==========  =========  ========  =======  ========  =====  ========  ==========

===========================
Top placement, runs T1, T2
===========================

The top was placed with the four lanes as abstracts of the placed lane, in a
row along the south edge with 12 um channels.

With the two context macros (``fakeram7_2048x39``) at the bottom of the west
column, the record lookup paths from the macros to the dispatcher were 430 to
540 um long, and placed timing was -46.3 ps (T1). The macros were moved to
the top of the west column, facing each other, next to the dispatcher's
logic in the corner of the west column and the north band, which shortened
those wires. T2 met timing with +27.2 ps.

The die came out 615 by 426 um, because the lane is 324 um tall at 54%
utilization (its RTL is larger than planned). That is 1.44:1 against the
outline of about 1.6:1, which is open.

Not checked in these runs: the lanes' routed views, the clock tree, routing
and every corner but SS.

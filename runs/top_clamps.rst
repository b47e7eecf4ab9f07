====================================
Top clamps held in placement, T3, T4
====================================

The scan and connectivity checks found that the top's placement had
rebuilt 73 of the 1,376 clamp gates as ``remap`` cells, some merged into
AND3 gates, so they lost the names by which the power intent lists them.

T3 set don't-touch on every ``u_link*.u_isolation.*`` instance before the
floorplan's repair. All 1,376 clamps kept their names, but repair then left
their output nets unbuffered: the clamp of lane 0's ``scan_out[1]`` drove
80 fF to the east edge with a slew of 1,583 ps, and placed timing fell to
-253.8 ps, from the lane's scan outputs to ``scan_out``. The change was not
kept, and T4 repeated the placement without it (+45.1 ps).

A fix still to be tried is to find the repair step that merges the clamps,
hold them only through that step, and let the design repair buffer their
output nets. The item stands in signoff/pending as
``clamp_names``.

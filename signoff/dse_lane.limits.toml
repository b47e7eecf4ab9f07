# Geldrop-DSE lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                    # twice the planned 26,000 instances of one lane

[limits]
ir_drop_pct = 0.6                # the lane's share of 2.4% at peak (3% at 1.25 times peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
from_ns = "peak_start_ns"            # peak phase of the workload, printed by the bench
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 4.0   # window, full rate
macro_mw.fakeram_256x64 = 2.5    # transitions, full rate
macro_mw.fakeram7_256x32 = 1.5   # code tables, full rate

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"          # lane outline at 54% utilization (134 x 305.1 um)
max = 41000

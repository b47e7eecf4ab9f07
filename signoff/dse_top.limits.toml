# Geldrop-DSE top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.8                # the top's share of 2.4% at peak (3% at 1.25 times peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "peak_start_ns"            # peak phase of the workload, printed by the bench
to_ns = "peak_end_ns"
macro_mw.fakeram7_2048x39 = 3.5  # flow context, full rate
macro_mw.fakeram7_256x256 = 7.0  # staging, full rate

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "lanes_off", "mbist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "lanes_off", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tck"]
modes = ["func", "lanes_off", "mbist", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# Port budgets
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "lanes_off", "mbist"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "lanes_off", "mbist"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func", "lanes_off", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "lanes_off", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and window swap
[[goal]]
figure = "bench_payload_mbps"    # four lanes at one byte per cycle
min = 36000

[[goal]]
figure = "bench_swap_cycles"     # from the first read beat, without contention
max = 1100

[[goal]]
figure = "die_area_um2"          # outline with every lane at 54% utilization (675 x 429.3 um)
max = 290000

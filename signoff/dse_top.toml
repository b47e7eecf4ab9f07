# -----------------------------------------------------------------
# dse_top.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------
include  = "signoff/dse_top.limits.toml"
design   = "designs/dse_top.json"
patience = 4

[files]
synth = "build/dse_top/synth/dse_top.v"
def   = "build/dse_top/final.def"
gds   = "build/dse_top/final.gds"

# -----------------------------------------------------------------
# Macros
# -----------------------------------------------------------------
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "dse_lane"
lef  = "build/dse_lane/views/dse_lane.lef"
gds  = "build/dse_lane/final.gds"
lib  = { slow = "build/dse_lane/views/dse_lane_slow.lib", typical = "build/dse_lane/views/dse_lane_typ.lib", fast = "build/dse_lane/views/dse_lane_fast.lib" }

# -----------------------------------------------------------------
# Modes
# -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dse_top.sdc"]

[[mode]]
name = "lanes_off"
sdc  = ["constraints/dse_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dse_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dse_top.sdc"]

# -----------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------
# Test pins are timed against the 10 ns shift clock.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "test_mode", "scan_en"]
input_pct  = [0, 20]
output_pct = [0, 20]

# The functional budgets hold in scan shift as well, where the SDC keeps them.
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# -----------------------------------------------------------------
# Scan
# -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's six chains are stitched by location after global placement"

# -----------------------------------------------------------------
# dse_lane.toml  Sign-off configuration of the lane partition
# -----------------------------------------------------------------
include = "signoff/dse_lane.limits.toml"
design  = "designs/dse_lane.json"

[files]
synth = "build/dse_lane/synth/dse_lane.v"
def   = "build/dse_lane/final.def"
gds   = "build/dse_lane/final.gds"

# -----------------------------------------------------------------
# Macros
# -----------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The top's memories, which the lane's bench simulates around u_lane0
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# -----------------------------------------------------------------
# Lane bench
# -----------------------------------------------------------------
# The top-level bench sees the lane only through the top. This bench drives
# and checks the lane's own ports.
[[extra_bench]]
top      = "dse_lane_tb"
files    = ["tb/dse_tb_pkg.sv", "tb/lane/dse_lane_tb.sv"]
plusargs = ["+test=status", "+test=idle", "+test=after_end"]

# -----------------------------------------------------------------
# Modes
# -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dse_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dse_lane.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/dse_lane.sdc"]

# -----------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------
# Every lane port is registered at its pin, and the top takes 60% of the
# period on each link.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# -----------------------------------------------------------------
# Scan
# -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are stitched by location after global placement"

# -----------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the lane reset comes from the top's sequencer and is released through the lane's own synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan test test_mode bypasses the reset synchronizer, so rst_n drives the lane's resets directly as an input that the tester changes in step with the shift clock"

# -----------------------------------------------------------------
# Structure
# -----------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cin_bytes[5]"]
reason = "a beat holds 1 to 32 bytes, and the bit aligner needs only the count less one modulo 32, which bit 5 does not change"

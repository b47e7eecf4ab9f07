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
lib  = { slow = "build/dse_lane/views/dse_lane_ss.lib", typical = "build/dse_lane/views/dse_lane_tt.lib", fast = "build/dse_lane/views/dse_lane_ff.lib" }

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
# Scan
# -----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "the top's six chains are stitched by location after global placement"

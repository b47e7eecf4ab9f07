# -----------------------------------------------------------------
# idle_power.tcl  Standard-cell power idle against peak, flat
# -----------------------------------------------------------------
set idle_share_max 0.15

# -----------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------
# LANE_OUT and TOP_OUT are the sign-off folders of both levels, whose
# netlists and typical parasitics are read unless LANE_NETLIST,
# TOP_NETLIST, LANE_SPEF or TOP_SPEF name others. PEAK_SAIF and IDLE_SAIF
# hold the activity of the top instance (ACTIVITY_SCOPE) in each window.
# A SPEF of "none" leaves that level without wires, and the run then
# fails.
proc input {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set lane_out [input LANE_OUT build/signoff/dse_lane]
set top_out  [input TOP_OUT build/signoff/dse_top]
set lane_netlist [input LANE_NETLIST $lane_out/layout/final.v]
set top_netlist  [input TOP_NETLIST $top_out/layout/final.v]
set lane_spef    [input LANE_SPEF $lane_out/parasitics/TT.spef]
set top_spef     [input TOP_SPEF $top_out/parasitics/TT.spef]
set windows [dict create peak [input PEAK_SAIF ""] idle [input IDLE_SAIF ""]]
set scope [input ACTIVITY_SCOPE power_window_tb/u_bench/dut]

set missing {}
foreach file [concat [list $lane_netlist $top_netlist $lane_spef $top_spef] [dict values $windows]] {
  if {$file eq "" || ($file ne "none" && ![file readable $file])} {
    lappend missing [expr {$file eq "" ? "an activity file" : $file}]
  }
}
if {[llength $missing]} {
  puts "FAIL idle_power: missing [join $missing {, }]"
  exit 1
}

# -----------------------------------------------------------------
# Design at the typical corner
# -----------------------------------------------------------------
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x256 fakeram7_2048x39} {
  read_liberty $libs/$macro.lib
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dse_top
set unread {}
if {$top_spef eq "none"} {
  lappend unread dse_top
} else {
  read_spef $top_spef
}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  if {$lane_spef eq "none"} {
    lappend unread $lane
  } else {
    read_spef -path $lane $lane_spef
  }
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/dse_top.sdc

# -----------------------------------------------------------------
# Power of each window
# -----------------------------------------------------------------
# Standard cells are the sequential, combinational and clock groups; the
# SRAM macros are left out
package require json
set cells [dict create]
dict for {window saif} $windows {
  read_saif -scope $scope $saif
  with_output_to_variable text {
    report_power -format json
  }
  set groups [json::json2dict $text]
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    set total [expr {$total + [dict get $groups $group total]}]
  }
  dict set cells $window $total
  puts [format "idle_power: %s window from %s, standard cells %.3f mW, macros %.3f mW" \
    $window $saif [expr {1e3 * $total}] [expr {1e3 * [dict get $groups Macro total]}]]
  report_power
}

set peak [dict get $cells peak]
set idle [dict get $cells idle]
set share [expr {$peak > 0 ? $idle / $peak : 1.0}]
set text [format "idle %.3f mW is %.1f%% of peak %.3f mW, limit %.0f%%" \
  [expr {1e3 * $idle}] [expr {100 * $share}] [expr {1e3 * $peak}] [expr {100 * $idle_share_max}]]
if {[llength $unread]} {
  puts "FAIL idle_power: no parasitics for $unread; $text"
  exit 1
}
if {$peak <= 0 || $share > $idle_share_max} {
  puts "FAIL idle_power: $text"
  exit 1
}
puts "PASS idle_power: $text"
exit 0

# -----------------------------------------------------------------
# flat_timing.tcl  Top and lanes timed flat, one mode and corner
# -----------------------------------------------------------------

# -----------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------
# LANE_OUT and TOP_OUT are the sign-off folders of both levels. Each
# level's netlist and parasitics come from there, unless LANE_NETLIST,
# TOP_NETLIST, LANE_SPEF or TOP_SPEF name others; a SPEF of "none" times
# that level without wires, and the run then fails.
proc input {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
foreach name {MODE CORNER REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  puts "FAIL setup: corner $corner is neither SS nor FF"
  exit 1
}
set lane_out [input LANE_OUT build/signoff/dse_lane]
set top_out  [input TOP_OUT build/signoff/dse_top]
set lane_netlist [input LANE_NETLIST $lane_out/layout/final.v]
set top_netlist  [input TOP_NETLIST $top_out/layout/final.v]
set lane_spef    [input LANE_SPEF $lane_out/parasitics/$corner.spef]
set top_spef     [input TOP_SPEF $top_out/parasitics/$corner.spef]

set missing {}
foreach file [list $lane_netlist $top_netlist $lane_spef $top_spef] {
  if {$file ne "none" && ![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  puts "FAIL flat_timing $mode $corner: missing [join $missing {, }]"
  exit 1
}

# -----------------------------------------------------------------
# Design
# -----------------------------------------------------------------
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
# The SRAM macros have a typical view only; the SDC derates them
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x256 fakeram7_2048x39} {
  read_liberty $libs/$macro.lib
}

proc stage {text} {
  puts "flat_timing: $text at [clock format [clock seconds] -format %T]"
}
stage "libraries read"

# The lane's netlist defines the module that the top's instantiates
read_verilog $lane_netlist
read_verilog $top_netlist
link_design dse_top

set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  puts "FAIL flat_timing $mode $corner: lane instances '$lanes'"
  exit 1
}

stage "netlists linked"
set unread {}
if {$top_spef eq "none"} {
  lappend unread dse_top
} else {
  read_spef $top_spef
}
foreach lane $lanes {
  if {$lane_spef eq "none"} {
    lappend unread $lane
  } else {
    read_spef -path $lane $lane_spef
  }
}

stage "parasitics read"

# Clocks are propagated through the top's tree, the root gates and the
# lanes' trees
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/dse_top.sdc

# -----------------------------------------------------------------
# Report
# -----------------------------------------------------------------
stage "constraints read"
set setup [worst_slack -max]
set hold  [worst_slack -min]
set tns   [total_negative_slack -max]

set report $::env(REPORT)
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "mode $mode, corner $corner"
puts $channel "top netlist $top_netlist, parasitics $top_spef"
puts $channel "lane netlist $lane_netlist, parasitics $lane_spef"
puts $channel [format "setup wns %.1f ps, tns %.1f ps" $setup $tns]
puts $channel [format "hold wns %.1f ps" $hold]
close $channel

stage "slack found"

# Worst slack through the lane pins, read at the leaf pins that each
# lane pin joins: inside the lane for an input, outside for an output.
# Every lane port is registered inside the lane, so these are the paths
# that cross the boundary.
proc leaf_loads {pin inside} {
  set lane [get_full_name [get_cells -of_objects $pin]]
  set loads {}
  set pins [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {![$leaf is_leaf] || [get_property $leaf direction] ne "input"} {
      continue
    }
    if {[string match "$lane/*" [get_full_name $leaf]] == $inside} {
      lappend loads $leaf
    }
  }
  $pins finish
  return $loads
}

set crossing [dict create]
foreach name {into_lanes out_of_lanes} {
  foreach check {setup hold} {
    dict set crossing $name $check [list INF ""]
  }
}
foreach lane $lanes {
  # The lane clock is timed through the trees, not as data
  foreach pin [get_pins $lane/* -filter "name != clk"] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set name into_lanes
      set loads [leaf_loads $pin 1]
    } else {
      set name out_of_lanes
      set loads [leaf_loads $pin 0]
    }
    foreach load $loads {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $load $property]
        if {![string is double -strict $slack]} {
          continue
        }
        lassign [dict get $crossing $name $check] worst
        if {$worst eq "INF" || $slack < $worst} {
          dict set crossing $name $check [list $slack $load]
        }
      }
    }
  }
}

foreach name {into_lanes out_of_lanes} {
  foreach {check delay} {setup max hold min} {
    lassign [dict get $crossing $name $check] slack load
    set channel [open $report a]
    puts $channel "# $check, worst path $name: $slack ps"
    close $channel
    if {$load ne ""} {
      report_checks -through $load -path_delay $delay -fields {fanout capacitance slew} -digits 1 >> $report
    }
  }
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_clock_skew -digits 1 >> $report

stage "paths reported"

# -----------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------
proc ps {value} {
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}
set crossing_text [join [lmap name {into_lanes out_of_lanes} {
  format "%s setup %s hold %s ps" $name [ps [lindex [dict get $crossing $name setup] 0]] \
    [ps [lindex [dict get $crossing $name hold] 0]]
}] ", "]
set figures [format "setup %.1f ps, hold %.1f ps; %s" $setup $hold $crossing_text]
if {[llength $unread]} {
  puts "FAIL flat_timing $mode $corner: no parasitics for $unread; $figures"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing $mode $corner: $figures"
  exit 1
}
puts "PASS flat_timing $mode $corner: $figures"
exit 0

# -----------------------------------------------------------------
# check_connectivity.tcl  Supply connections of lanes, clamps and top
# -----------------------------------------------------------------
source [file join [file dirname [info script]] check_common.tcl]

# LEVEL names the level and DEF its layout
foreach name {LEVEL DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if {$level ni {dse_lane dse_top}} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
set block [read_layout $::env(DEF)]

# -----------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------
set supplies [dict create \
  dse_lane {VDD_LANE POWER VSS GROUND} \
  dse_top  {VDD POWER VDD_LANE POWER VSS GROUND}]
set faults {}
dict for {name type} [dict get $supplies $level] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
    lappend faults "no special $type net $name"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![dict exists [dict get $supplies $level] [$net getName]]} {
    lappend faults "unexpected supply net [$net getName]"
  }
}
check_result [expr {[llength $faults] == 0}] supply_nets \
  "[dict keys [dict get $supplies $level]]: [llength $faults] faults [lrange $faults 0 2]"

# -----------------------------------------------------------------
# Lanes and clamps
# -----------------------------------------------------------------
proc is_lane {inst} {
  expr {[[$inst getMaster] getName] eq "dse_lane"}
}
proc is_clamp {inst} {
  regexp {^u_link[0-3]\.u_isolation\.g_clamp\[[0-9]+\]\.u_and$} [plain_name $inst]
}

set lanes  {}
set clamps {}
foreach inst [$block getInsts] {
  if {[is_lane $inst]} {
    lappend lanes [$inst getName]
  } elseif {[is_clamp $inst]} {
    lappend clamps $inst
  }
}

# Every lane output that drives anything reaches, through buffers alone,
# the A pin of one clamp of its own link. Outputs that the top leaves
# unread need no clamp.
if {$level eq "dse_top"} {
  check_result [expr {[lsort $lanes] eq {u_lane0 u_lane1 u_lane2 u_lane3}}] lanes \
    "lane instances: $lanes"
  set clamped 0
  set unread 0
  set unclamped {}
  foreach name $lanes {
    set index [string index $name end]
    dict for {port ends} [output_loads [$block findInst $name]] {
      if {![llength $ends]} {
        incr unread
        continue
      }
      set end [lindex $ends 0]
      if {[llength $ends] == 1 && [is_clamp [$end getInst]] && [[$end getMTerm] getName] eq "A"
          && [string match "u_link$index.*" [plain_name [$end getInst]]]} {
        incr clamped
      } else {
        lappend unclamped "$name/$port to [lmap end $ends {plain_name [$end getInst]}]"
      }
    }
  }
  set not_and [lmap inst $clamps {
    expr {[string match AND2x* [[$inst getMaster] getName]] ? [continue] : [$inst getName]}
  }]
  check_result [expr {[llength $lanes] && ![llength $unclamped] && [llength $clamps] == $clamped && ![llength $not_and]}] clamps \
    "[llength $clamps] clamps, $clamped lane outputs clamped, $unread unread, [llength $unclamped] reach no clamp of their own [lrange $unclamped 0 2], [llength $not_and] clamps not AND gates"
}

# -----------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------
# The lane's own cells and the lane instances on VDD_LANE, clamps and the
# rest of the top on VDD, all on VSS
proc wanted_supplies {level inst} {
  if {$level eq "dse_lane" || [is_lane $inst]} {
    return {VDD_LANE VSS}
  }
  return {VDD VSS}
}
lassign [supply_pin_faults $block [list wanted_supplies $level]] pins faults

set groups [dict create lanes {} clamps {} others {}]
foreach fault $faults {
  set name [lindex [split [lindex $fault 0] /] 0]
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [is_lane $inst]} {
    dict lappend groups lanes $fault
  } elseif {$inst ne "NULL" && [is_clamp $inst]} {
    dict lappend groups clamps $fault
  } else {
    dict lappend groups others $fault
  }
}
set instances [llength [$block getInsts]]
if {$level eq "dse_lane"} {
  check_result [expr {[llength $faults] == 0}] lane_cells_supply \
    "$instances instances, $pins supply pins, [llength $faults] not on VDD_LANE and VSS [lrange $faults 0 2]"
} else {
  set lane_faults  [dict get $groups lanes]
  set clamp_faults [dict get $groups clamps]
  set other_faults [dict get $groups others]
  check_result [expr {[llength $lanes] > 0 && [llength $lane_faults] == 0}] lanes_supply \
    "[llength $lanes] lanes, [llength $lane_faults] pins not on VDD_LANE and VSS [lrange $lane_faults 0 2]"
  check_result [expr {[llength $clamps] > 0 && [llength $clamp_faults] == 0}] clamps_supply \
    "[llength $clamps] clamps, [llength $clamp_faults] pins not on VDD and VSS [lrange $clamp_faults 0 2]"
  check_result [expr {[llength $other_faults] == 0}] top_cells_supply \
    "[expr {$instances - [llength $lanes] - [llength $clamps]}] other instances, [llength $other_faults] pins not on VDD and VSS [lrange $other_faults 0 2]"
}

check_verdict "check_connectivity $level"

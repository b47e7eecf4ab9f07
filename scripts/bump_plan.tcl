# -----------------------------------------------------------------
# bump_plan.tcl  Bump sites of the routed top and their rails
# -----------------------------------------------------------------
# The sites come from the flow's own bump rule (flow/dse_top/bumps.tcl)
# with the settings of flow/dse_top/config.mk, applied to the lanes of the
# final layout. A bump feeds its rail through the M9 straps of its net
# that lie under its pad, so those are counted for each bump.

source [file join [file dirname [info script]] check_common.tcl]
source [file join [file dirname [info script]] .. flow dse_top bumps.tcl]

foreach name {DEF OUT TOP_BUMP_PITCH TOP_BUMP_PAD TOP_STRAP_PAIRS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

set block [read_layout $::env(DEF)]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set m9 [[[ord::get_db] getTech] findLayer M9]

lassign [lane_row $block] lanes channels
set lane_boxes {}
foreach lane $lanes {
  set box [$lane getBBox]
  lappend lane_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# M9 straps of each net, in microns
set straps [dict create]
foreach net_name {VDD VDD_LANE VSS} {
  dict set straps $net_name {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "FAIL bump_plan: no net $net_name in $::env(DEF)"
    exit 1
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
      }
    }
  }
}

# -----------------------------------------------------------------
# Sites
# -----------------------------------------------------------------
set half [expr {$::env(TOP_BUMP_PAD) / 2.0}]
set lines [list [format "die,%.3f,%.3f,%s" $die_width $die_height $::env(TOP_BUMP_PAD)]]
foreach lane $lanes box $lane_boxes {
  lappend lines [format "lane,%s,%.3f,%.3f,%.3f,%.3f" [$lane getName] {*}$box]
}

set counts [dict create VDD 0 VDD_LANE 0 VSS 0]
set unfed {}
foreach site [top_bump_sites $die_width $die_height $lane_boxes] {
  lassign $site column row x y net
  set under 0
  foreach strap [dict get $straps $net] {
    lassign $strap x_min y_min x_max y_max
    if {$x_min >= $x - $half && $x_max <= $x + $half && $y_min < $y + $half && $y_max > $y - $half} {
      incr under
    }
  }
  dict incr counts $net
  if {!$under} {
    lappend unfed [format "%s at (%.1f, %.1f)" $net $x $y]
  }
  lappend lines [format "bump,%d,%d,%.3f,%.3f,%s,%d" $column $row $x $y $net $under]
}

set channel [open $::env(OUT) w]
puts $channel [join $lines "\n"]
close $channel

set total [expr {[dict get $counts VDD] + [dict get $counts VDD_LANE] + [dict get $counts VSS]}]
check_result [expr {$total > 0}] bump_plan [format "%d VDD, %d VDD_LANE and %d VSS bumps at %s um pitch, %d over no strap of their net%s" \
  [dict get $counts VDD] [dict get $counts VDD_LANE] [dict get $counts VSS] $::env(TOP_BUMP_PITCH) [llength $unfed] \
  [expr {[llength $unfed] ? " ([join $unfed {, }])" : ""}]]
check_verdict bump_plan

# -----------------------------------------------------------------
# check_figures.tcl  Threshold share, lane utilization, channels, clocks
# -----------------------------------------------------------------
source [file join [file dirname [info script]] check_common.tcl]
package require json

# LANE_DEF and TOP_DEF name the final layouts, LANE_REPORT and TOP_REPORT
# the sign-off reports of both levels
foreach name {LANE_DEF TOP_DEF LANE_REPORT TOP_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}

# -----------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------
set slvt_share_max  0.28
# The routed lane must read between 53.5 and 54.0%, the specification's
# 54% less half a point for the rounding of the outline to whole rows
set lane_utilization_min 0.535
set lane_utilization_max 0.540
set channel_max     12.0

# -----------------------------------------------------------------
# Cell counts and utilization of one layout
# -----------------------------------------------------------------
# Logic cells by threshold, without fill, decap, taps and the hardened
# lanes; utilization as sign-off reads it: cells, taps and macros over
# the core, without fill and decap
proc is_physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc layout_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + $area}]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    switch -regexp [$master getName] {
      {_ASAP7_75t_R$}  { dict incr counts RVT }
      {_ASAP7_75t_L$}  { dict incr counts LVT }
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      default          { dict incr counts other }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  list $counts [expr {$used / $core_area}]
}

# -----------------------------------------------------------------
# Layouts
# -----------------------------------------------------------------
set block [read_layout $::env(LANE_DEF)]
lassign [layout_figures $block] lane_counts lane_used
odb::dbChip_destroy [[ord::get_db] getChip]

set top_def $::env(TOP_DEF)
if {![file readable $top_def]} {
  puts "FAIL setup: no file $top_def"
  exit 1
}
read_def $top_def
set block [ord::get_db_block]
lassign [layout_figures $block] top_counts top_used
lassign [lane_row $block] lanes channels

# Threshold share of the whole block: the top's cells and four lanes
proc total {counts} {
  tcl::mathop::+ {*}[dict values $counts]
}
set lane_copies [llength $lanes]
set cells [expr {[total $top_counts] + $lane_copies * [total $lane_counts]}]
set slvt  [expr {[dict get $top_counts SLVT] + $lane_copies * [dict get $lane_counts SLVT]}]
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
check_result [expr {$lane_copies == 4 && $cells > 0 && $share <= $slvt_share_max}] slvt_share \
  [format "%.1f%% SLVT of %d cells (top %d of %d, lane %d of %d, %d lanes), limit %.0f%%" \
    [expr {100 * $share}] $cells [dict get $top_counts SLVT] [total $top_counts] \
    [dict get $lane_counts SLVT] [total $lane_counts] $lane_copies [expr {100 * $slvt_share_max}]]
if {[dict get $lane_counts other] || [dict get $top_counts other]} {
  check_result 0 cell_thresholds \
    "[dict get $lane_counts other] lane and [dict get $top_counts other] top cells of no known threshold"
}

# Each lane is one copy of the same layout
check_result [expr {$lane_used >= $lane_utilization_min && $lane_used <= $lane_utilization_max}] lane_utilization \
  [format "%.2f%%, target %.1f to %.1f%%" [expr {100 * $lane_used}] \
    [expr {100 * $lane_utilization_min}] [expr {100 * $lane_utilization_max}]]

set wide [lmap width $channels {expr {$width > $channel_max + 1e-6 || $width < 0 ? $width : [continue]}}]
check_result [expr {[llength $channels] == 3 && [llength $wide] == 0}] lane_channels \
  "[lmap width $channels {format %.3f $width}] um between [lmap inst $lanes {$inst getName}], limit $channel_max um"

# -----------------------------------------------------------------
# Clocks from the sign-off reports
# -----------------------------------------------------------------
# The specification sets no figure for skew and insertion delay: they are
# printed, and a report that lacks them fails
foreach {level report} [list dse_lane $::env(LANE_REPORT) dse_top $::env(TOP_REPORT)] {
  if {![file readable $report]} {
    check_result 0 ${level}_clocks "no sign-off report $report"
    continue
  }
  set channel [open $report r]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
  set found {}
  foreach {key name} {clock_latency_ns "insertion delay" clock_skew_ns skew} {
    if {[dict exists $figures $key]} {
      lappend found [format "%s %.1f ps" $name [expr {1e3 * [dict get $figures $key]}]]
    }
  }
  check_result [expr {[llength $found] == 2}] ${level}_clocks [join $found ", "]
}

check_verdict "check_figures"

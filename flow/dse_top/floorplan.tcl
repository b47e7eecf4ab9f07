# -----------------------------------------------------------------
# floorplan.tcl  Top outline from the lane partition's size
# -----------------------------------------------------------------
# Runs before the floorplan is made. The lanes stand in one row along the
# south edge; the north band above them holds the AXI4 master, the
# pager's staging buffer, the link registers and clamps. The die is as wide as
# TOP_WIDTH and as tall as a lane plus the north band.

# The flow's repair at the end of this step runs before it sets the
# barred cells, which then come back into the netlist
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set lane [$db findMaster dse_lane]
if {$lane eq "NULL"} {
  error "Top outline: no LEF of the lane partition dse_lane"
}
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Row and site grid of the ASAP7 cells
set site_width 0.054
set row_height 0.270
set margin     [expr {4 * $row_height}]

set die_width   $::env(TOP_WIDTH)
set core_sites  [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set rows        [expr {int(ceil(($lane_height + $::env(TOP_NORTH_BAND)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $margin}]

# The row of lanes with its channels must leave a west column
set channel [expr {floor($::env(TOP_LANE_CHANNEL) / $site_width) * $site_width}]
set row_of_lanes [expr {4 * $lane_width + 3 * $channel}]
set west_column [expr {$core_width - $row_of_lanes}]
if {$west_column < 40.0} {
  error "Top outline: a west column of [format %.1f $west_column] um leaves no room for the stream logic"
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top outline: lane %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), west column %.2f um, channels %.3f um" \
  $lane_width $lane_height $die_width $die_height [expr {$die_width / $die_height}] $west_column $channel]

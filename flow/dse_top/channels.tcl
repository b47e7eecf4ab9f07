# -----------------------------------------------------------------
# channels.tcl  Empty channels between the lanes
# -----------------------------------------------------------------
# Runs after the taps. The channels between lanes hold no cells: the
# lanes' M8 straps cross them (pdn_join.tcl) and no link runs there. Their
# rows, with the taps and end caps in them, are removed.

set block [ord::get_db_block]

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dse_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]

proc channel_holds {channel box} {
  lassign $channel x_min y_min x_max y_max
  expr {[$box xMin] >= $x_min && [$box xMax] <= $x_max && [$box yMin] >= $y_min && [$box yMax] <= $y_max}
}

set rows  0
set cells 0
for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
  set west [lindex $lane_boxes [expr {$index - 1}]]
  set east [lindex $lane_boxes $index]
  set channel [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
  foreach row [$block getRows] {
    if {[channel_holds $channel [$row getBBox]]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [channel_holds $channel [$inst getBBox]]} {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
}
puts "Channels: $rows rows and $cells taps and end caps removed between the lanes"

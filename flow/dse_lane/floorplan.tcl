# -----------------------------------------------------------------
# floorplan.tcl  Lane outline from the synthesized area
# -----------------------------------------------------------------
# Runs before the floorplan is made. The width is fixed by the top's row
# of lanes; the height follows from the macros and the standard cells at
# the target utilization, and is never less than the macro stacks need.

# The flow's repair at the end of this step runs before it sets the
# barred cells, which then come back into the netlist
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Row and site grid of the ASAP7 cells
set site_width 0.054
set row_height 0.270

# -----------------------------------------------------------------
# Areas of the netlist
# -----------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Each DFFHQN becomes the SDFH of the same drive and threshold
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan ne "NULL"} {
      set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
      set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
  }
}

# Taps, the clock tree and repair added 14.7% to the scan netlist's area
# in the routed lane of run L19, whose chains were stitched by clock leaf
set placed_cells [expr {1.147 * ($cell_area + $scan_extra)}]

# -----------------------------------------------------------------
# Outline
# -----------------------------------------------------------------
# A margin of four rows on the north edge leaves room for the pins, and
# one of three rows on the other edges for the grid's ends.
set margin      [expr {3 * $row_height}]
set margin_top  [expr {4 * $row_height}]
set die_width   $::env(LANE_WIDTH)
set core_sites  [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]
set utilization $::env(LANE_UTILIZATION)
set core_needed [expr {($macro_area + $placed_cells) / $utilization}]
set rows        [expr {int(ceil($core_needed / $core_width / $row_height))}]

# Two 84 um rows of window macros, the 84 um transition stack above them,
# a 5.4 um passage between and a north band of 32 rows for the link
# registers and input staging.
set rows_least [expr {int(ceil((2 * 84.0 + 5.4 + 84.0) / $row_height)) + 32}]
if {$rows < $rows_least} {
  utl::warn FLW 901 "Lane outline: the macro stacks need $rows_least rows, more than the $rows that the utilization asks"
  set rows $rows_least
}

set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + $margin + $margin_top}]
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]

set core_area [expr {$core_width * $core_height}]
puts [format "Lane outline: macros %.1f um2, cells %.1f um2, scan %.1f um2, placed estimate %.1f um2" \
  $macro_area $cell_area $scan_extra $placed_cells]
puts [format "Lane outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($macro_area + $placed_cells) / $core_area}]]

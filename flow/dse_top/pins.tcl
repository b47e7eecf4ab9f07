# -----------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# -----------------------------------------------------------------
# Streams on the west edge above the context macros, AXI4 on the north
# edge around its middle,
# registers, TAP, test and regulator on the east edge of the north band,
# above the last lane.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# The pins are constrained before the macros are placed, so the heights
# come from the masters as macros.tcl places them: lanes on the core's
# south edge, and the context macros' tops level with the lanes'. The east
# and the stream pins stay above both.
set core [$block getCoreArea]
set lane     [[ord::get_db] findMaster dse_lane]
set lane_top [expr {double([$core yMin] + [$lane getHeight]) / $dbu}]

proc top_pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west_pins  [top_pin_names {s_axis_* m_axis_*}]
set north_pins [top_pin_names {m_axi_* clk rst_n}]
set east_pins  [top_pin_names {apb_* irq pclk presetn tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out* pwr_*}]

set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$lane_top + 4.0}] [expr {$die_height - 2.0}]] -pin_names $west_pins
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]] -pin_names $north_pins
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$lane_top + 4.0}] [expr {$die_height - 2.0}]] -pin_names $east_pins

# Every port must be in one of the groups
set placed [concat $west_pins $north_pins $east_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "Top pins: port [get_full_name $port] belongs to no group"
  }
}

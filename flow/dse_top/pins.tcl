# -----------------------------------------------------------------
# pins.tcl  Top pins by interface and edge
# -----------------------------------------------------------------
# The input stream on the west edge under the context macros, the report
# stream on the west edge above them, AXI4 on the north edge around its
# middle, registers, TAP, test and regulator on the east edge of the
# north band, above the last lane.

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

set input_pins   [top_pin_names {s_axis_tdata*}]
set control_pins [top_pin_names {s_axis_tvalid s_axis_tready s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set west_pins    [top_pin_names {m_axis_*}]
set north_pins   [top_pin_names {m_axi_* clk rst_n}]
set east_pins    [top_pin_names {apb_* irq pclk presetn tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out* pwr_*}]

# The input stream enters at the column's foot beside the park ring. Its
# handshake, keep and user pins stand together at the top of that range,
# nearest the dispatcher's first stage, whose root clock gates take their
# enable from s_axis_tvalid: from the middle of the range (run T28) that
# enable missed by 56 ps.
set_io_pin_constraint -region [format "left:%.3f-%.3f" 4.0 120.0] -pin_names $input_pins
set_io_pin_constraint -region [format "left:%.3f-%.3f" 118.0 133.0] -pin_names $control_pins
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$lane_top + 4.0}] [expr {$die_height - 2.0}]] -pin_names $west_pins

# AXI4 over the pager's staging buffer; spread over half the edge (run
# T17), read data pins stood up to 170 um from their registers
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {0.35 * $die_width}] [expr {0.65 * $die_width}]] -pin_names $north_pins
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$lane_top + 4.0}] [expr {$die_height - 2.0}]] -pin_names $east_pins

# Every port must be in one of the groups
set placed [concat $input_pins $control_pins $west_pins $north_pins $east_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "Top pins: port [get_full_name $port] belongs to no group"
  }
}

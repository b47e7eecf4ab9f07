# -----------------------------------------------------------------
# pins.tcl  Lane pins on the north edge, grouped by link
# -----------------------------------------------------------------
# Every pin lies on the north edge, under the top's link registers. The
# input link sits over the decoder in the west, the page link over the
# two copy-engine channels, and reports, rules and status over the
# scanner in the east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc lane_pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Shares of the edge, west to east
set west_end [expr {0.30 * $die_width}]
set east_end [expr {0.82 * $die_width}]

set west_pins [lane_pin_names {cin_* rst_n test_mode scan_en scan_in* scan_out* bist_*}]
set page_pins [lane_pin_names {clk page_*}]
set east_pins [lane_pin_names {match_* cfg_* status_*}]

set_io_pin_constraint -region [format "top:%.3f-%.3f" 1.0 $west_end]              -pin_names $west_pins
set_io_pin_constraint -region [format "top:%.3f-%.3f" $west_end $east_end]         -pin_names $page_pins
set_io_pin_constraint -region [format "top:%.3f-%.3f" $east_end [expr {$die_width - 1.0}]] -pin_names $east_pins

# Every port must be in one of the groups
set placed [concat $west_pins $page_pins $east_pins]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "Lane pins: port [get_full_name $port] belongs to no group"
  }
}

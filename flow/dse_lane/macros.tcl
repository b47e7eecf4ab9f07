# -----------------------------------------------------------------
# macros.tcl  Lane macro placement by data flow
# -----------------------------------------------------------------
# fakeram pins all lie on the left edge (M4). A macro placed R0 faces its
# pins west, one placed MY faces them east, so two macros are placed
# mirrored around the channel that holds their logic.
#
#   north band   no macros: room for the pin registers and input staging
#   north tier   code tables | decoder | transitions | scanner | transitions
#   window row 1 W4 (MY) | channel A | W6 (R0) W5 (MY) | channel B | W7 (R0)
#   window row 0 W0 (MY) | channel A | W2 (R0) W1 (MY) | channel B | W3 (R0)
#
# Window pair p holds beats p mod 4, its even macro bytes 0 to 15 and its
# odd macro bytes 16 to 31. The even macros share the low half of the
# write and page read buses, the odd macros the high half, so channel A
# holds the low half's logic and channel B the high half's. With pairs
# facing the channels instead (run L7), both halves' muxes stood in
# channel A and their wires crossed the middle macros on M5 and M6,
# which overflowed along their faces. Channel B leads up into the
# scanner's channel, and channel A into the decoder.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The flow may source this file inside a procedure: lane_place reads the
# grid from the namespace.
set site_width 0.054
set row_height 0.270
set ::lane_grid [list $core_left $core_bottom $site_width $row_height]

# Macros of one kind, in the order of their names (g[0], g[1] .. g[10])
proc lane_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place on the site and row grid of the core; place_macro then moves the
# macro onto the routing tracks of its pins. Returns the box it took.
proc lane_place {inst x y orientation} {
  lassign $::lane_grid core_left core_bottom site_width row_height
  set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

proc lane_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set windows     [lane_macros fakeram_256x128]
set transitions [lane_macros fakeram_256x64]
set tables      [lane_macros fakeram7_256x32]
if {[llength $windows] != 8 || [llength $transitions] != 4 || [llength $tables] != 2} {
  error "Lane macros: expected 8 window, 4 transition and 2 code-table macros, found\
    [llength $windows], [llength $transitions] and [llength $tables]"
}

# -----------------------------------------------------------------
# Window rows
# -----------------------------------------------------------------
# Four macros across the core leave two channels of equal width. The
# middle two stand back to back, 0.54 um apart: abutted, the supply straps
# on M4 of one come too close to the M4 obstruction of the other. Each row
# starts on the top of the last.
lassign [lane_size [lindex $windows 0]] window_width window_height
set back_gap 0.54
set channel [expr {($core_right - $core_left - 4 * $window_width - $back_gap) / 2}]

set y $core_bottom
foreach row {0 1} {
  set first [expr {4 * $row}]
  set box [lane_place [lindex $windows $first] $core_left $y MY]
  set y_next [lindex $box 3]
  set box [lane_place [lindex $windows [expr {$first + 2}]] [expr {[lindex $box 2] + $channel}] $y R0]
  set box [lane_place [lindex $windows [expr {$first + 1}]] [expr {[lindex $box 2] + $back_gap}] $y MY]
  set x_last [expr {$core_left + floor(($core_right - $window_width - $core_left) / $site_width) * $site_width}]
  lane_place [lindex $windows [expr {$first + 3}]] $x_last $y R0
  set y $y_next
}
set window_top $y

# -----------------------------------------------------------------
# Transition macros around the scanner
# -----------------------------------------------------------------
# The next-state loop runs from the four macros' read data through the
# 16:1 select to their address pins, so the channel between the two
# columns holds the scanner and is sized from its cells: at half density
# over the 84 um of the stack, plus a 1.08 um keep-out on each side.
lassign [lane_size [lindex $transitions 0]] table_width table_height
set scanner_area 0.0
foreach inst [$block getInsts] {
  if {[string match -nocase "*scanner*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set scanner_area [expr {$scanner_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set scanner_channel [expr {max(20.0, $scanner_area / (0.5 * 2 * $table_height)) + 2 * 1.08}]
set scanner_channel [expr {ceil($scanner_channel / $site_width) * $site_width}]
puts [format "Lane macros: window channels %.2f um, scanner cells %.1f um2, scanner channel %.2f um" \
  $channel $scanner_area $scanner_channel]

set passage 5.4
set y_stack [expr {$window_top + $passage}]
set x_right [expr {$core_left + floor(($core_right - $table_width - $core_left) / $site_width) * $site_width}]
set x_left  [expr {$x_right - $scanner_channel - $table_width}]
foreach index {0 1} {
  set box [lane_place [lindex $transitions $index] $x_left $y_stack MY]
  lane_place [lindex $transitions [expr {$index + 2}]] $x_right $y_stack R0
  set y_stack [lindex $box 3]
}

# -----------------------------------------------------------------
# Code tables by the decoder
# -----------------------------------------------------------------
# Both tables stand at the west edge below the north band, pins east
# towards the decoder, which lies between them and the transition stack.
lassign [lane_size [lindex $tables 0]] code_width code_height
set north_band [expr {32 * $row_height}]
set y_tables [expr {$core_top - $north_band - 2 * $code_height}]
foreach index {0 1} {
  set box [lane_place [lindex $tables $index] $core_left $y_tables MY]
  set y_tables [lindex $box 3]
}

# -----------------------------------------------------------------
# Pin faces
# -----------------------------------------------------------------
# Every macro pin leaves its face on M4, one in six tracks, and turns
# into the logic beside it. With cells packed up to the row ends, the
# gcells along the window and transition faces overflowed horizontally
# (191 gcells on run L7). A soft blockage keeps the global placer off a
# strip beside each face; later legalization may still use it.
set face_strip 2.16
foreach inst [concat $windows $transitions $tables] {
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x_max [expr {min($core_right, $x_max + $face_strip)}]]
  } else {
    set strip [list [expr {max($core_left, $x_min - $face_strip)}] $x_min]
  }
  lassign $strip strip_left strip_right
  if {$strip_right - $strip_left < $site_width} {
    continue
  }
  set blockage [odb::dbBlockage_create $block [expr {round($strip_left * $dbu)}] [$box yMin] \
    [expr {round($strip_right * $dbu)}] [$box yMax]]
  $blockage setSoft
}

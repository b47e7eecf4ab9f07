# -----------------------------------------------------------------
# macros.tcl  Top placement of lanes, context and staging macros
# -----------------------------------------------------------------
# fakeram pins lie on the left edge (M4): R0 faces them west, MY east.
#
#   north band   report pins and stream logic | link registers and clamps
#                over each lane, the pager's staging buffer under the AXI4
#                pins | APB, TAP, sequencer
#   south row    west column with the context macros and the dispatcher
#                between them, and the park ring under them beside the
#                stream input pins | lane 0 to 3
#
# The lanes' pins are on their north edges, under the link registers.
# The two context macros face each other around the dispatcher.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The flow may source this file inside a procedure: top_place reads the
# grid from the namespace.
set site_width 0.054
set row_height 0.270
set ::top_grid [list $core_left $core_bottom $site_width $row_height]

proc top_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Place on the site and row grid; place_macro then moves the macro onto the
# tracks of its pins. Returns the box it took.
proc top_place {inst x y orientation} {
  lassign $::top_grid core_left core_bottom site_width row_height
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}

proc top_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set lanes    [top_instances dse_lane]
set contexts [top_instances fakeram7_2048x39]
set staging  [top_instances fakeram7_256x256]
if {[llength $lanes] != 4 || [llength $contexts] != 2 || [llength $staging] != 2} {
  error "Top macros: expected 4 lanes, 2 context and 2 staging macros, found\
    [llength $lanes], [llength $contexts] and [llength $staging]"
}

# -----------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------
# Lane 3 ends at the core's east edge. place_macro moves each lane onto
# the M5 tracks of its pins, so a lane that lands too far from the last is
# placed again one track to the west until its channel is within the limit.
lassign [top_size [lindex $lanes 0]] lane_width lane_height
set channel_limit $::env(TOP_LANE_CHANNEL)
set channel [expr {floor($channel_limit / $site_width) * $site_width}]
set lane_sites [expr {ceil($lane_width / $site_width - 1e-6)}]
set x [expr {$core_left + floor(($core_right - $core_left) / $site_width) * $site_width \
             - 4 * $lane_sites * $site_width - 3 * $channel}]
set west_edge $x
set previous ""
foreach inst $lanes {
  set box [top_place $inst $x $core_bottom R0]
  for {set try 0} {$previous ne "" && [lindex $box 0] - [lindex $previous 2] > $channel_limit && $try < 8} {incr try} {
    set x [expr {$x - 0.048}]
    set box [top_place $inst $x $core_bottom R0]
  }
  set previous $box
  set x [expr {[lindex $box 2] + $channel}]
}
set lane_top [lindex $box 3]
puts [format "Top macros: lanes from x %.3f, channels %.3f um, lane tops at %.3f" $west_edge $channel $lane_top]

# -----------------------------------------------------------------
# Context macros in the west column
# -----------------------------------------------------------------
# Upright in the west column, a mirrored pair facing the dispatcher
# between them: a record is read from both at once. Their tops stand level
# with the lanes', so that the north band above them stays open for the
# stream pins and for the dispatcher's 256-bit beats on their way east; a
# pair at the top of the column left those beats only M6 over the eastern
# macro and overflowed there.
lassign [top_size [lindex $contexts 0]] context_width context_height
set y [expr {$lane_top - $context_height}]
top_place [lindex $contexts 0] $core_left $y MY
top_place [lindex $contexts 1] [expr {$west_edge - 2 * 1.08 - $context_width}] $y R0

# -----------------------------------------------------------------
# Staging buffers
# -----------------------------------------------------------------
# Staging buffer 0 is the dispatcher's park ring. It stands at the foot
# of the west column under the context macros, pins west towards the
# stream input pins, so that its write and read words stay in the column.
# As a pair with the pager's buffer in the middle of the north band (run
# T12), those words crossed the band twice and overflowed the rows over
# lanes 0 and 1; at the top of the column (T16) it left the band's
# traffic only M6 over it and global routing failed. Staging buffer 1 is
# the pager's, in the middle of the band with 16 rows above it for the
# AXI4 pin registers, pins west towards the pager.
set park  [lmap inst $staging {expr {[string match *u_dispatcher* [$inst getName]] ? $inst : [continue]}}]
set stage [lmap inst $staging {expr {[string match *u_pager* [$inst getName]] ? $inst : [continue]}}]
if {[llength $park] != 1 || [llength $stage] != 1} {
  error "Top macros: expected one staging buffer of the dispatcher and one of the pager"
}
lassign [top_size $park] staging_width staging_height
top_place $park [expr {$west_edge - 2 * 1.08 - $context_width - $staging_width}] $core_bottom R0

set middle [expr {($core_left + $core_right) / 2}]
set y [expr {$core_top - 16 * $row_height - $staging_height}]
top_place $stage [expr {$middle + 20.0}] $y R0

# -----------------------------------------------------------------
# Link bands
# -----------------------------------------------------------------
set lane_boxes [lmap inst $lanes {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}
}]

# Each lane's link registers, clamps and root clock gate stand in a band
# of rows along the lane's north edge, under its pins.
set link_rows $::env(TOP_LINK_ROWS)
foreach inst $lanes box $lane_boxes {
  set index [string range [$inst getName] end end]
  lassign $box x_min y_min x_max y_max
  set band_bottom [expr {$y_max + $::env(MACRO_ROWS_HALO_Y)}]
  set band_top    [expr {$band_bottom + $link_rows * $row_height}]
  set region [odb::dbRegion_create $block link_band_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x_min * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round($x_max * $dbu)}] [expr {round($band_top * $dbu)}]
  set group [odb::dbGroup_create $region link_$index]
  set members 0
  foreach cell [$block getInsts] {
    if {[string match "u_link$index.*" [$cell getName]]} {
      $group addInst $cell
      incr members
    }
  }
  puts [format "Top macros: %d cells of u_link%s in rows %.2f to %.2f um over %s" \
    $members $index $band_bottom $band_top [$inst getName]]
}

# -----------------------------------------------------------------
# Stream column
# -----------------------------------------------------------------
# The dispatcher's registers stay in the west column, between the context
# macros whose pins face them and next to the stream pins below them. The
# core reset synchronizer, which gates the stream handshakes, joins them.
set column_right [expr {[lindex $lane_boxes 0 0] - $::env(MACRO_ROWS_HALO_X)}]
set region [odb::dbRegion_create $block stream_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($column_right * $dbu)}] [expr {round($core_top * $dbu)}]

# Above the link bands the column widens by 30 um. Held at the lanes' edge
# there, the dispatcher's cells piled up against it, and global routing
# overflowed by 465 tracks in the gcells along it (T49).
set band_top [expr {[lindex $lane_boxes 0 3] + $::env(MACRO_ROWS_HALO_Y) + $link_rows * $row_height}]
odb::dbBox_create $region [expr {round($column_right * $dbu)}] [expr {round($band_top * $dbu)}] \
  [expr {round(($column_right + 30.0) * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region stream]

# The root clock gates of the skid and first stage take their enables
# from s_axis_tvalid and are clocked some 200 ps before the registers
# that the port budget counts from. They are placed beside the stream
# control pins (pins.tcl); placed by their loads, their enables missed by
# 31 ps (run T17). The tree builder still moves them towards their
# registers.
set region [odb::dbRegion_create $block stream_gates]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round(110.0 * $dbu)}] \
  [expr {round(($core_left + 25.0) * $dbu)}] [expr {round(135.0 * $dbu)}]
set gate_group [odb::dbGroup_create $region stream_gates]

set members 0
set gates 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_data_path\.u_dispatcher\.(u_skid_gate|u_r0_gate)\.} $name]} {
    $gate_group addInst $cell
    incr gates
  } elseif {[string match "u_data_path.u_dispatcher.*" $name] || [string match "u_core_reset_sync.*" $name]} {
    $group addInst $cell
    incr members
  }
}
if {$gates != 2} {
  error "Top macros: expected the two root clock gates of the stream input, found $gates"
}
puts [format "Top macros: %d cells of the dispatcher and reset in the west column, x up to %.2f um" $members $column_right]

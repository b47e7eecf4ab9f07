# -----------------------------------------------------------------
# bumps.tcl  Bump array and M8/M9 strap phase of the top
# -----------------------------------------------------------------
# The bumps stand on a square array at TOP_BUMP_PITCH, centred on the die,
# power and VSS alternating like a checkerboard. Under every bump column
# run one power and one VSS strap on M9, and under every row one of each on
# M8; the same pair repeats TOP_STRAP_PAIRS times a bump pitch, so that
# every bump lands on straps of both nets whatever its own net is.

proc top_bump_pitch {} {
  return $::env(TOP_BUMP_PITCH)
}

# Pitch of one power and VSS strap pair on M8 and M9
proc top_strap_pitch {} {
  return [expr {double($::env(TOP_BUMP_PITCH)) / $::env(TOP_STRAP_PAIRS)}]
}

# Centres of the bump columns (or rows) along a die side of the given
# length, half a pitch or more from each edge
proc top_bump_axis {length} {
  set pitch [top_bump_pitch]
  set count [expr {int(floor(($length - $pitch) / $pitch + 1e-6)) + 1}]
  set first [expr {($length - ($count - 1) * $pitch) / 2.0}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [expr {$first + $index * $pitch}]
  }
  return $centres
}

# Left (or lower) edge of the first power strap at or after position
# start, with the pattern held to the bump array: power strap centred a
# quarter strap pitch before each bump centre, VSS a quarter after
proc top_strap_offset {start length width} {
  set pitch [top_strap_pitch]
  set first [lindex [top_bump_axis $length] 0]
  set edge  [expr {$first - $pitch / 4.0 - $width / 2.0}]
  set offset [expr {fmod($edge - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {round($offset * 1000.0) / 1000.0}]
}

# Every bump as {column row x y net}; power bumps over a lane carry
# VDD_LANE. lane_boxes holds {x_min y_min x_max y_max} for each lane.
proc top_bump_sites {die_width die_height lane_boxes} {
  set sites {}
  set column 0
  foreach x [top_bump_axis $die_width] {
    set row 0
    foreach y [top_bump_axis $die_height] {
      if {($column + $row) % 2} {
        set net VSS
      } else {
        set net VDD
        foreach box $lane_boxes {
          lassign $box x_min y_min x_max y_max
          if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set net VDD_LANE
          }
        }
      }
      lappend sites [list $column $row $x $y $net]
      incr row
    }
    incr column
  }
  return $sites
}

# -----------------------------------------------------------------
# bumps.tcl  Bump array and M8/M9 strap phase of the top
# -----------------------------------------------------------------
# The bumps stand on a square array at TOP_BUMP_PITCH, power and VSS
# alternating like a checkerboard. Under every bump column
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
# length, centred on it, half a pitch or more from each edge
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

# Distance of a position from the nearest of the intervals {low high},
# negative inside one
proc top_clearance {position intervals} {
  set clearance 1e9
  foreach interval $intervals {
    lassign $interval low high
    set clearance [expr {min($clearance, max($low - $position, $position - $high))}]
  }
  return $clearance
}

# Whether the figures of a list rank above those of another, first first
proc top_ranks_above {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a > $b}]
    }
  }
  return 0
}

# Bump columns that keep their pads off the channels between lanes, where
# no M9 strap runs: the centred array is moved by whole strap pitches,
# which keeps the straps under every bump, to where every pad clears the
# channels by a strap pitch, with as many columns and as near the centre as
# that allows. avoid holds the channels as {low high}.
proc top_bump_columns {length avoid} {
  set pitch  [top_bump_pitch]
  set step   [top_strap_pitch]
  set half   [expr {$::env(TOP_BUMP_PAD) / 2.0}]
  set centre [lindex [top_bump_axis $length] 0]
  set best {}
  for {set shift [expr {-int(ceil($centre / $step))}]} {$shift * $step < $pitch} {incr shift} {
    set first [expr {$centre + $shift * $step}]
    if {$first < $half} {
      continue
    }
    set centres {}
    for {set x $first} {$x <= $length - $half} {set x [expr {$x + $pitch}]} {
      lappend centres $x
    }
    set clearance [expr {min($half + $step, [tcl::mathfunc::min {*}[lmap x $centres {top_clearance $x $avoid}]])}]
    set key [list $clearance [llength $centres] [expr {-abs($shift)}]]
    if {$best eq "" || [top_ranks_above $key [lindex $best 0]]} {
      set best [list $key $centres]
    }
  }
  return [lindex $best 1]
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
  set channels {}
  set lane_boxes [lsort -real -index 0 $lane_boxes]
  for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
    lappend channels [list [lindex $lane_boxes [expr {$index - 1}] 2] [lindex $lane_boxes $index 0]]
  }
  set sites {}
  set column 0
  foreach x [top_bump_columns $die_width $channels] {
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

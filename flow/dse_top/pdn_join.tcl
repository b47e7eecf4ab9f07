# -----------------------------------------------------------------
# pdn_join.tcl  Supply straps joined across lane edges
# -----------------------------------------------------------------
# The grid generator keeps the top's straps off each lane's halo and trims
# every strap back to its last via, so the top's M8 and M9 straps stop
# short of the lane's. That gap must stay between VDD and VDD_LANE, but VSS
# is one net in both domains, and the four lanes' VDD_LANE grids are one
# net too, and each must be joined in metal: a gap in a line of straps of
# one of them that spans a lane edge, and that no other net's strap enters,
# gets a bridge. Between lanes that runs the lanes' M8 straps across the
# empty channel.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# The channel obstructions have served the grid generator
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Lane edges across each direction of strap
set vertical_edges   {}
set horizontal_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dse_lane"} {
    set box [$inst getBBox]
    lappend vertical_edges   [$box xMin] [$box xMax]
    lappend horizontal_edges [$box yMin] [$box yMax]
  }
}

# Longest bridge: a channel and two strap pitches, past the trimmed ends
set join_limit [expr {round(($::env(TOP_LANE_CHANNEL) + 2.0 * $::env(TOP_BUMP_PITCH) / $::env(TOP_STRAP_PAIRS)) * $dbu)}]

proc join_crosses_edge {edges low high} {
  foreach edge $edges {
    if {$edge >= $low && $edge <= $high} {
      return 1
    }
  }
  return 0
}

proc join_overlaps {first second} {
  expr {[lindex $first 0] < [lindex $second 2] && [lindex $first 2] > [lindex $second 0]
        && [lindex $first 1] < [lindex $second 3] && [lindex $first 3] > [lindex $second 1]}
}

# Straps of one net on one layer, keyed by their line, and every other
# supply net's boxes on that layer
proc join_lines {net layer horizontal} {
  set lines  [dict create]
  set others {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$other getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$other ne $net} {
          lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {$horizontal} {
          dict lappend lines "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
        } else {
          dict lappend lines "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  list $lines $others
}

foreach net_name {VSS VDD_LANE} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bridges 0
  foreach layer_name {M8 M9} {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set edges [expr {$horizontal ? $vertical_edges : $horizontal_edges}]
    lassign [join_lines $net $layer $horizontal] lines others

    dict for {line spans} $lines {
      lassign $line low high
      set spans [lsort -integer -index 0 $spans]
      set reach [lindex $spans 0 1]
      foreach span [lrange $spans 1 end] {
        lassign $span start end
        if {$start > $reach && $start - $reach <= $join_limit && [join_crosses_edge $edges $reach $start]} {
          if {$horizontal} {
            set bridge [list $reach $low $start $high]
          } else {
            set bridge [list $low $reach $high $start]
          }
          set blocked 0
          foreach shape $others {
            if {[join_overlaps $shape $bridge]} {
              set blocked 1
              break
            }
          }
          if {!$blocked} {
            odb::dbSBox_create $swire $layer {*}$bridge STRIPE
            incr bridges
          }
        }
        set reach [expr {max($reach, $end)}]
      }
    }
  }
  puts "Supply join: $bridges bridges of $net_name across lane edges"
}

# -----------------------------------------------------------------
# VDD_LANE pins
# -----------------------------------------------------------------
# The generator makes pins only for the core grid's nets, so every
# VDD_LANE strap on M9 becomes a pin as the VDD and VSS straps are.
set lane_net [$block findNet VDD_LANE]
set bterm [$block findBTerm VDD_LANE]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $lane_net VDD_LANE]
}
$bterm setSigType POWER
$bterm setIoType INOUT
$bterm setSpecial
set pin [odb::dbBPin_create $bterm]
set m9  [$tech findLayer M9]
set pins 0
foreach wire [$lane_net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr pins
    }
  }
}
$pin setPlacementStatus FIRM
puts "VDD_LANE pins: $pins straps on M9"

# -----------------------------------------------------------------
# scan_restitch.tcl  Restitch the scan chains by clock leaf
# -----------------------------------------------------------------
# Sourced once the clock tree is built and before hold repair. Each chain
# keeps its ports and length from the placement stitch (scan_stitch.tcl),
# but takes the flops of one clock leaf together, in place order, so that
# most shift paths launch and capture on the same leaf. The leaves of a
# chain are visited in bands of clock arrival from the latest to the
# earliest, so that a hop between leaves never captures more than one
# band later than it launched.
# SCAN_BAND_PS sets the band in ps of early arrival at the fast corner.

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set band_ps 10.0
if {[info exists ::env(SCAN_BAND_PS)]} {
  set band_ps $::env(SCAN_BAND_PS)
}

proc scan_is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# -----------------------------------------------------------------
# Ends of the stitched chains
# -----------------------------------------------------------------
# The net at the first scan input after the port's buffers
proc scan_chain_head {in_name} {
  set net [[scan_port_net $in_name] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[scan_is_repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "Scan restitch: $in_name reaches no scan input"
}

# The pin that the last flop drives toward the port: the port itself or
# the input of the first buffer on the way. A repeater that also drives
# functional loads stays with the old flop, so the walk ends below it.
proc scan_chain_tail {out_name} {
  set pin [scan_port_net $out_name]
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $pin
    }
    if {![scan_is_repeater $inst]} {
      break
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] + [llength [$net getBTerms]] > 1} {
      return $pin
    }
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  error "Scan restitch: no scan flop drives $out_name"
}

# -----------------------------------------------------------------
# Leaves and arrivals
# -----------------------------------------------------------------
# Early arrival of a flop's clock, the fast corner's in a two-corner session
proc scan_arrival {inst} {
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "Scan restitch: no clock arrival at [$inst getName]"
  }
  return $arrival
}

proc scan_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Flops of one leaf from the given point, each to the nearest one left
proc scan_nearest_order {units x y} {
  set left $units
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $left {
      lassign [scan_location [lindex $unit 0]] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered {*}$unit
    lassign [scan_location [lindex $unit end]] x y
  }
  return [list $ordered $x $y]
}

# The leaf of the unit nearest a point
proc scan_nearest_leaf {units point} {
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach unit $units {
    lassign [scan_location [lindex $unit 0]] ux uy
    set distance [expr {abs($ux - $x) + abs($uy - $y)}]
    if {$distance < $best_distance} {
      set best [scan_leaf [lindex $unit 0]]
      set best_distance $distance
    }
  }
  return $best
}

# A stripe's units by leaf, the leaves in bands of arrival from the latest.
# Within a band each next leaf is the one whose centre lies nearest the
# last flop. The leaf nearest the scan input comes first and the one
# nearest the scan output last, so that the port paths stay short.
proc scan_leaf_order {units start end band_ps} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [scan_leaf [lindex $unit 0]] $unit
  }
  set first [scan_nearest_leaf $units $start]
  set last  [scan_nearest_leaf $units $end]
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set sum_t 0.0
    set count 0
    foreach unit $members {
      foreach inst $unit {
        lassign [scan_location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set sum_t [expr {$sum_t + [scan_arrival $inst]}]
        incr count
      }
    }
    set band [expr {-int(floor($sum_t / $count / $band_ps))}]
    if {$leaf eq $first} {
      set band -Inf
    } elseif {$leaf eq $last} {
      set band Inf
    }
    lappend keyed [list $band [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }

  set ordered {}
  lassign $start x y
  foreach band [lsort -real -unique [lmap entry $keyed {lindex $entry 0}]] {
    set left [lmap entry $keyed {expr {[lindex $entry 0] eq $band ? $entry : [continue]}}]
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach entry $left {
        lassign $entry - leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [scan_nearest_order [lindex $left $best 3] $x $y] flops x y
      lappend ordered {*}$flops
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}

# -----------------------------------------------------------------
# Restitch
# -----------------------------------------------------------------
proc scan_port_location {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [[scan_port_net $name] getBPins] 0] getBBox]
  list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]
}

set port_first 0
if {[info exists ::env(SCAN_PORT_FIRST)]} {
  set port_first $::env(SCAN_PORT_FIRST)
}

# Both ends of every chain before any pin moves
set ends [dict create]
set port_index $port_first
foreach {clock count} $::env(SCAN_CHAINS) {
  for {set k 0} {$k < $count} {incr k} {
    dict set ends $port_index [list [scan_chain_head "scan_in\[$port_index\]"] \
      [scan_chain_tail "scan_out\[$port_index\]"]]
    incr port_index
  }
}

set flops [scan_flops_by_clock]
set old_nets [dict create]
set report {}
set port_index $port_first
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "Scan restitch: no scan flop on clock $clock"
  }
  set rising  {}
  set falling {}
  foreach inst [dict get $flops $clock] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }

  # Stripes of equal length from west to east, a leaf's flops together
  set units [scan_units $rising 1]
  set leaf_x [dict create]
  foreach unit $units {
    dict lappend leaf_x [scan_leaf [lindex $unit 0]] [lindex [scan_location [lindex $unit 0]] 0]
  }
  set keyed [lmap unit $units {
    set xs [dict get $leaf_x [scan_leaf [lindex $unit 0]]]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [lindex [scan_location [lindex $unit 0]] 0] $unit
  }]
  set keyed [lsort -real -index 0 [lsort -real -index 1 $keyed]]
  set stripes [scan_stripes $keyed $count]

  for {set k 0} {$k < $count} {incr k} {
    set chain [scan_leaf_order [lindex $stripes $k] [scan_port_location "scan_in\[$port_index\]"] \
      [scan_port_location "scan_out\[$port_index\]"] $band_ps]
    if {$k == $count - 1} {
      lappend chain {*}[scan_order [scan_units $falling 1]]
    }
    if {![llength $chain]} {
      error "Scan restitch: chain $k of clock $clock is empty"
    }

    lassign [dict get $ends $port_index] previous tail
    set leaves 0
    set leaf ""
    foreach inst $chain {
      set si [$inst findITerm SI]
      dict set old_nets [$si getNet] 1
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      if {[scan_leaf $inst] ne $leaf} {
        set leaf [scan_leaf $inst]
        incr leaves
      }
    }
    dict set old_nets [$tail getNet] 1
    $tail disconnect
    $tail connect $previous
    lappend report [format "chain %2d  %-6s %6d flops on %4d leaf runs" $port_index $clock [llength $chain] $leaves]
    incr port_index
  }
  dict unset flops $clock
}
if {[dict size $flops]} {
  error "Scan restitch: SCAN_CHAINS names no chain for the clocks [dict keys $flops]"
}

# -----------------------------------------------------------------
# Repeaters the old chains leave idle
# -----------------------------------------------------------------
set removed 0
set destroyed [dict create]
set nets [dict keys $old_nets]
while {[llength $nets]} {
  set further {}
  foreach net $nets {
    if {[dict exists $destroyed $net]} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads]} {
      continue
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      dict set destroyed $net 1
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[scan_is_repeater $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      dict set destroyed $net 1
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend further $input
      }
    } elseif {[string match *_scan [$net getName]]} {
      $driver disconnect
      dict set destroyed $net 1
      odb::dbNet_destroy $net
    }
  }
  set nets $further
}

foreach line $report {
  puts "Scan restitch: $line"
}
puts "Scan restitch: $removed idle repeaters removed"

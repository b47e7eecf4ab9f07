# -----------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by cell location
# -----------------------------------------------------------------
# Runs after the first global placement, when every scan flop has a
# place. SCAN_CHAINS lists each clock port with its number of chains, as
# "clk 4"; chain k of the list runs from scan_in[k] to scan_out[k], the
# count starting at SCAN_PORT_FIRST (0 by default).
#
# The flops of a clock are split into stripes of equal length from west to
# east. Each chain runs down the west half of its stripe and back up the
# east half, in slices of ten rows, so that it starts and ends near the
# north edge where the scan pins are. ASAP7's scan flop has only QN, so
# each stage inverts what it shifts.

set block [ord::get_db_block]

# -----------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# The scan flop whose D this QN reaches through single-reader buffers and
# inverters, as a synchronizer stage reaches the next. Such a pair must
# stay adjacent in its chain so that the first stage feeds nothing else.
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return NULL
    }
    set load   [lindex $loads 0]
    set next   [$load getInst]
    set master [[$next getMaster] getName]
    if {[string match SDF* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : "NULL"}]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return NULL
    }
    set net [[$next findITerm Y] getNet]
  }
  return NULL
}

proc scan_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# -----------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------
set flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops $clock $inst
}
if {[llength $unclocked]} {
  error "Scan stitch: [llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}

# Strings of flops that must stay adjacent
proc scan_units {insts} {
  set successor [dict create]
  set has_predecessor [dict create]
  foreach inst $insts {
    set next [scan_successor $inst]
    if {$next ne "NULL" && [lsearch -exact $insts $next] >= 0} {
      dict set successor $inst $next
      dict set has_predecessor $next 1
    }
  }
  set units {}
  foreach inst $insts {
    if {[dict exists $has_predecessor $inst]} {
      continue
    }
    set unit [list $inst]
    set current $inst
    while {[dict exists $successor $current] && [llength $unit] < 64} {
      set current [dict get $successor $current]
      lappend unit $current
    }
    lappend units $unit
  }
  return $units
}

# Down one half of a stripe and up the other, in slices of ten rows
proc scan_order {units} {
  set slice 2.7
  set keyed {}
  foreach unit $units {
    lassign [scan_location [lindex $unit 0]] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set sliced {}
    foreach entry $part {
      lassign $entry x y unit
      set row [expr {int(floor($y / $slice))}]
      set row [expr {$direction eq "down" ? -$row : $row}]
      set x [expr {$row % 2 ? -$x : $x}]
      lappend sliced [list $row $x $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $sliced]] {
      lappend ordered {*}[lindex $entry 2]
    }
  }
  return $ordered
}

# -----------------------------------------------------------------
# Chains
# -----------------------------------------------------------------
proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan stitch: no port $name"
  }
  return $bterm
}

proc scan_connect_chain {chain in_name out_name} {
  set block [ord::get_db_block]
  set previous [[scan_port_net $in_name] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low: a tie cell that drove only the port
  # goes with its net
  set out_port [scan_port_net $out_name]
  set old_net  [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set iterms [$old_net getITerms]
    if {[llength $iterms] == 1} {
      set tie [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
}

set port_index 0
if {[info exists ::env(SCAN_PORT_FIRST)]} {
  set port_index $::env(SCAN_PORT_FIRST)
}
set report {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    error "Scan stitch: no scan flop on clock $clock"
  }
  set insts [dict get $flops $clock]
  dict unset flops $clock

  # Falling-edge flops go to the end of the last chain of their clock
  set rising  {}
  set falling {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }

  set units [lsort -real -index 0 [lmap unit [scan_units $rising] {
    list [lindex [scan_location [lindex $unit 0]] 0] $unit
  }]]
  set total [llength $rising]
  set stripes {}
  set stripe {}
  set filled 0
  foreach entry $units {
    set unit [lindex $entry 1]
    lappend stripe $unit
    incr filled [llength $unit]
    if {[llength $stripes] < $count - 1 && $filled >= $total * ([llength $stripes] + 1) / $count} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe

  for {set k 0} {$k < $count} {incr k} {
    set chain [scan_order [lindex $stripes $k]]
    if {$k == $count - 1} {
      lappend chain {*}[scan_order [scan_units $falling]]
    }
    if {![llength $chain]} {
      error "Scan stitch: chain $k of clock $clock is empty"
    }
    scan_connect_chain $chain "scan_in\[$port_index\]" "scan_out\[$port_index\]"
    lappend report [format "chain %2d  %-6s %6d flops  from %s" $port_index $clock [llength $chain] [[lindex $chain 0] getName]]
    incr port_index
  }
}
if {[dict size $flops]} {
  error "Scan stitch: SCAN_CHAINS names no chain for the clocks [dict keys $flops]"
}
foreach line $report {
  puts "Scan stitch: $line"
}

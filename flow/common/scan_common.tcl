# -----------------------------------------------------------------
# scan_common.tcl  Scan flop queries shared by both stitches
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
# With synchronizers_only set, only the register stage1 of dse_sync starts
# a pair, and the stages of a pipeline, which each have a clock gate and a
# leaf of their own, may part. Scan inputs do not count as readers, so
# that a stitched chain gives the same pairs as an unstitched one.
proc scan_successor {inst synchronizers_only} {
  if {$synchronizers_only && ![string match {*.stage1*} [$inst getName]]} {
    return NULL
  }
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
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

# Scan flops of each clock port
proc scan_flops_by_clock {} {
  set flops [dict create]
  set unclocked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $flops
}

# Strings of flops that must stay adjacent
proc scan_units {insts {synchronizers_only 0}} {
  set successor [dict create]
  set has_predecessor [dict create]
  foreach inst $insts {
    set next [scan_successor $inst $synchronizers_only]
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

# Units in stripes of equal flop count, in the order given; each entry
# ends with its unit
proc scan_stripes {entries count} {
  set total 0
  foreach entry $entries {
    incr total [llength [lindex $entry end]]
  }
  set stripes {}
  set stripe {}
  set filled 0
  foreach entry $entries {
    set unit [lindex $entry end]
    lappend stripe $unit
    incr filled [llength $unit]
    if {[llength $stripes] < $count - 1 && $filled >= $total * ([llength $stripes] + 1) / $count} {
      lappend stripes $stripe
      set stripe {}
    }
  }
  lappend stripes $stripe
  return $stripes
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan stitch: no port $name"
  }
  return $bterm
}

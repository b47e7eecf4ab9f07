# -----------------------------------------------------------------
# cell_classes.tcl  Placed cells by class, area and leakage
# -----------------------------------------------------------------
source [file join [file dirname [info script]] check_common.tcl]

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Inputs
foreach name {DEF SYNTH OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setup: $name is not set"
  }
}
if {![file readable $::env(SYNTH)]} {
  fail "setup: no file $::env(SYNTH)"
}

# -----------------------------------------------------------------
# Leakage at the typical corner
# -----------------------------------------------------------------
# A cell's leakage is its cell_leakage_power where the library gives one,
# else the mean over the states (when) of its leakage_power groups, each
# state summed over its supply pins, or the sum of its groups where it has
# no states. The kit's standard cells have no cell_leakage_power, and their
# group without a state holds the same mean.

# Liberty files
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [glob -nocomplain $library_folder/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib \
                                $library_folder/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib.gz]
set macro_libraries [glob -nocomplain $library_folder/fakeram*.lib]
if {[llength $libraries] < 3 || [llength $macro_libraries] == 0} {
  fail "setup: no TT Liberty files in $library_folder"
}

# Leakage and kind of each cell
set leakage [dict create]
set kind [dict create]
foreach file [concat $libraries $macro_libraries] {
  set channel [open $file rb]
  set text [read $channel]
  close $channel
  if {[string match *.gz $file]} {
    set text [zlib gunzip $text]
  }
  if {![regexp {leakage_power_unit\s*:\s*"?1([pnum])W} $text -> prefix]} {
    fail "liberty: no leakage unit in $file"
  }
  set scale [dict get {p 1e-6 n 1e-3 u 1.0 m 1e3} $prefix]

  # Cells
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  set count [expr {[llength $starts] / 2}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $starts [expr {2 * $k}]] first
    set last [expr {$k + 1 < $count ? [lindex $starts [expr {2 * $k + 2}] 0] - 1 : "end"}]
    set body [string range $text $first $last]
    set cell [string range $text {*}[lindex $starts [expr {2 * $k + 1}]]]

    if {[regexp {cell_leakage_power\s*:\s*([-+0-9.eE]+)} $body -> value]} {
      dict set leakage $cell [expr {$value * $scale}]
    } else {
      set states [dict create]
      foreach {group content} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {![regexp {value\s*:\s*"?([-+0-9.eE]+)} $content -> value]} {
          fail "liberty: leakage group without value in $cell, $file"
        }
        set state [expr {[regexp {when\s*:\s*"([^"]*)"} $content -> when] ? $when : "always"}]
        dict set states $state [expr {[dict exists $states $state] ? [dict get $states $state] + $value : $value}]
      }
      if {[dict size $states] > 1} {
        dict unset states always
      }
      if {[dict size $states]} {
        set total [tcl::mathop::+ {*}[dict values $states]]
        dict set leakage $cell [expr {$total / [dict size $states] * $scale}]
      }
    }

    # Kind
    if {[regexp {clock_gating_integrated_cell} $body]} {
      dict set kind $cell clock_gate
    } elseif {[regexp {\n\s*(ff|latch|ff_bank|latch_bank)\s*\(} $body]} {
      dict set kind $cell register
    } else {
      dict set kind $cell logic
    }
  }
}

# -----------------------------------------------------------------
# Layout and synthesized netlist
# -----------------------------------------------------------------
if {[catch {read_layout $::env(DEF)} block]} {
  fail "layout: $block"
}
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

# Synthesized instance names
set channel [open $::env(SYNTH) r]
set text [read $channel]
close $channel
if {![regexp -line "^module $design\\s*\\(" $text]} {
  fail "synthesized netlist $::env(SYNTH) has no module $design"
}
set synthesized [dict create]
foreach {line cell name} [regexp -all -inline -line {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $text] {
  dict set synthesized [string range $name [string equal [string index $name 0] \\] end] $cell
}
unset text
if {[dict size $synthesized] == 0} {
  fail "synthesized netlist $::env(SYNTH) holds no instances"
}

# -----------------------------------------------------------------
# Classes
# -----------------------------------------------------------------
set classes {
  logic       "synthesized logic"
  registers   "registers"
  clock       "clock-tree buffers and clock gates"
  hold_scan   "hold buffers on scan paths"
  hold_data   "hold buffers on functional and port paths"
  repair      "other repair buffers"
  tie         "tie cells"
}
set extra_rows {
  macros      "SRAM macros (not in the total)"
  blocks      "lane blocks (not in the total)"
}
foreach {class title} [concat $classes $extra_rows] {
  dict set tally $class [list 0 0.0 0.0]
}

proc count_in {class inst} {
  global tally leakage dbu
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set power [expr {[dict exists $leakage [$master getName]] ? [dict get $leakage [$master getName]] : 0.0}]
  lassign [dict get $tally $class] count total_area total_power
  dict set tally $class [list [incr count] [expr {$total_area + $area}] [expr {$total_power + $power}]]
}

# Every instance but fill, decap, taps and blocks counts, as in the
# figures check. A cell that the layout added on a clock net belongs to
# the tree whatever its name.
set placed 0
set layout_names [dict create]
set hold_buffers [dict create]
set repair_buffers [dict create]
set repair_prefixes [dict create]
set added_elsewhere [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
    continue
  }
  if {[$master isBlock]} {
    dict set layout_names [plain_name $inst] 1
    if {![string match fakeram* $cell]} {
      count_in blocks $inst
    } elseif {[dict exists $leakage $cell]} {
      count_in macros $inst
    } else {
      fail "no Liberty leakage for $cell ([plain_name $inst])"
    }
    continue
  }
  incr placed
  set name [plain_name $inst]
  dict set layout_names $name 1
  if {![dict exists $leakage $cell]} {
    fail "no Liberty leakage for $cell ($name)"
  }
  set from_synthesis [dict exists $synthesized $name]
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }

  if {[dict get $kind $cell] eq "register"} {
    set class registers
  } elseif {[dict get $kind $cell] eq "clock_gate"} {
    set class clock
  } elseif {[regexp {^TIE(HI|LO)} $cell]} {
    set class tie
  } elseif {$from_synthesis} {
    set class logic
  } elseif {[regexp {^hold[0-9]+$} $name]} {
    if {![regexp {^(BUF|HB)} $cell]} {
      fail "hold cell $name is a $cell, not a buffer"
    }
    dict set hold_buffers $name $inst
    continue
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name] || $on_clock} {
    set class clock
  } elseif {[regexp {^([A-Za-z]+(_[A-Za-z]+)*)} $name -> prefix]} {
    set class repair
    dict incr repair_prefixes $prefix
    dict set repair_buffers $name $inst
  } else {
    fail "cannot classify $name ($cell): not in the synthesized netlist and of no known prefix"
  }
  if {!$from_synthesis && $class ne "repair"} {
    dict incr added_elsewhere $class
  }
  count_in $class $inst
}

# -----------------------------------------------------------------
# Ends and sources of the added buffers
# -----------------------------------------------------------------
# Pins, ports and registers are named without bit index, lanes and links
# without their number
proc group_of {name} {
  regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] "" name
  regsub -all {(u_lane|u_link)[0-9]+} $name {\1*} name
  regsub {\$_.*$} $name ""
}

proc is_register {inst} {
  expr {[dict get $::kind [[$inst getMaster] getName]] eq "register"}
}

# A load pin as an end, coarse for the hold chains or fine for the sites
proc end_of {iterm fine} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [group_of [[$iterm getMTerm] getName]]
  if {[string match fakeram* [$master getName]]} {
    return "macro [group_of [plain_name $inst]] $pin"
  }
  if {[$master isBlock]} {
    return "lane pin $pin"
  }
  if {$fine} {
    return [expr {[is_register $inst] ? "[group_of [plain_name $inst]] $pin" : "logic"}]
  }
  if {$pin eq "SI" && [is_register $inst]} {
    return "flop SI"
  }
  return "register D or other data pin"
}

# The ends that the outputs of an instance reach through the instances
# named in the dict through
proc ends_through {start through fine} {
  set ends {}
  set queue [list $start]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ends "output port [group_of [$bterm getName]]"
        }
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set name [plain_name $next]
        if {![dict exists $through $name]} {
          lappend ends [end_of $load $fine]
        } elseif {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue $next
        }
      }
    }
  }
  lsort -unique $ends
}

# The driver of a buffer's input, back through the instances named in the
# dict through
proc source_through {inst through} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return "no driver"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "input port [group_of [$bterm getName]]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[dict exists $through [plain_name $inst]]} {
      continue
    }
    set pin [group_of [[$driver getMTerm] getName]]
    if {[string match fakeram* [$master getName]]} {
      return "macro [group_of [plain_name $inst]] $pin"
    }
    if {[$master isBlock]} {
      return "lane pin $pin"
    }
    return [expr {[is_register $inst] ? "[group_of [plain_name $inst]] $pin" : "logic"}]
  }
  return "no driver"
}

# -----------------------------------------------------------------
# Hold buffers
# -----------------------------------------------------------------
# A hold buffer is on a scan path where its chain of hold buffers reaches
# a flop's SI, a lane's scan_in or a scan_out port
set hold_ends [dict create]
foreach {name inst} $hold_buffers {
  set ends [ends_through $inst $hold_buffers 0]
  if {![llength $ends]} {
    fail "cannot classify $name: its hold chain reaches no pin"
  }
  set scan [expr {[lsearch -regexp $ends {^(flop SI|lane pin scan_in|output port scan_out)$}] >= 0}]
  dict set hold_class $name [expr {$scan ? "hold_scan" : "hold_data"}]
  count_in [dict get $hold_class $name] $inst
  dict incr hold_ends [join $ends " + "]
}

# -----------------------------------------------------------------
# Totals
# -----------------------------------------------------------------
# The classes must hold exactly the cells that the figures check counts
set total [list 0 0.0 0.0]
foreach {class title} $classes {
  set total [lmap sum $total value [dict get $tally $class] {expr {$sum + $value}}]
}
if {[lindex $total 0] != $placed} {
  fail "the classes hold [lindex $total 0] cells, the layout $placed placed cells"
}

# Table and CSV
if {[catch {open $::env(OUT) w} channel]} {
  fail "cannot write $::env(OUT)"
}
puts $channel "level,class,count,area_um2,leakage_uW"
puts [format "%-44s %8s %12s %12s" "$design class" count "area um2" "leakage uW"]
foreach {class title} [concat $classes [list total total] $extra_rows] {
  lassign [expr {$class eq "total" ? $total : [dict get $tally $class]}] count area power
  if {$class eq "blocks"} {
    set power ""
  } else {
    set power [format %.3f $power]
  }
  puts [format "%-44s %8d %12.3f %12s" $title $count $area $power]
  puts $channel [format "%s,%s,%d,%.3f,%s" $design $title $count $area $power]
}
close $channel
puts "Leakage at TT in uW from the Liberty files; lane blocks have none and are not counted."
puts "Placed cells by the figures check's rule: $placed, the sum of the classes: [lindex $total 0]"

# At most one hold buffer on the scan paths for every ten scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [dict get $kind [[$inst getMaster] getName]] eq "register"} {
    incr scan_flops
  }
}
set scan_holds [lindex [dict get $tally hold_scan] 0]
set scan_verdict [expr {$scan_flops > 0 && 10 * $scan_holds <= $scan_flops ? "PASS" : "FAIL"}]
puts "$scan_verdict scan_hold: $scan_holds hold buffers on the scan paths of $scan_flops scan flops, limit one for every ten"

# -----------------------------------------------------------------
# Breakdowns
# -----------------------------------------------------------------
proc breakdown {title counts {rows 1000}} {
  puts "\n$title"
  set rest 0
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {[incr rows -1] >= 0} {
      puts [format "  %8d  %s" $count $key]
    } else {
      incr rest $count
    }
  }
  if {$rest} {
    puts [format "  %8d  %s" $rest "all others"]
  }
}

# Growth over synthesis
set synthesized_cells [expr {[dict size $synthesized] - [lindex [dict get $tally macros] 0] - [lindex [dict get $tally blocks] 0]}]
puts "\nGrowth over the synthesized netlist's $synthesized_cells cells: [expr {$placed - $synthesized_cells}]"
set removed [dict create]
dict for {name cell} $synthesized {
  if {![dict exists $layout_names $name]} {
    regexp {^(.*?)(x[0-9p]+[a-z]*)?_ASAP7} $cell -> cell
    dict incr removed $cell
  }
}
breakdown "Synthesized instances not in the layout, by cell" $removed 10

# Added cells
breakdown "Cells of the register, clock and tie classes added by the layout" $added_elsewhere
breakdown "Other repair buffers by name prefix" $repair_prefixes
breakdown "Hold buffers by the ends of their chain" $hold_ends

# Sites of the added buffers, each as its driver and ends through all
# added buffers and inverters
set added [dict create]
foreach {name inst} [concat $hold_buffers $repair_buffers] {
  if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    dict set added $name $inst
  }
}
foreach class {hold_scan hold_data repair} {
  dict set sites $class [dict create]
  dict set drivers $class [dict create]
}
foreach {name inst} [concat $hold_buffers $repair_buffers] {
  set class [expr {[dict exists $hold_class $name] ? [dict get $hold_class $name] : "repair"}]
  set driver [source_through $inst $added]
  set ends [ends_through $inst $added 1]
  if {[llength $ends] > 2} {
    set ends [list {*}[lrange $ends 0 1] "[expr {[llength $ends] - 2}] more"]
  }
  dict update sites $class counts {
    dict incr counts "$driver -> [join $ends {, }]"
  }
  dict update drivers $class counts {
    dict incr counts $driver
  }
}
foreach {class title} $classes {
  if {[dict exists $sites $class]} {
    breakdown "Sites of the $title: driver -> ends" [dict get $sites $class] 15
    breakdown "Drivers of the $title" [dict get $drivers $class] 10
  }
}

if {$scan_verdict ne "PASS"} {
  exit 1
}

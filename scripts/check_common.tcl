# -----------------------------------------------------------------
# check_common.tcl  Layout reading, supply pins and check verdicts
# -----------------------------------------------------------------

# -----------------------------------------------------------------
# Layout
# -----------------------------------------------------------------
# Kit LEFs, the fakeram LEFs, the LEFs in EXTRA_LEFS, then the DEF. A
# missing DEF or LEF ends the script with exit code 1.
proc read_layout {def} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs {*}[glob $platform/lef/fakeram*.lef]
  if {[info exists ::env(EXTRA_LEFS)]} {
    lappend lefs {*}$::env(EXTRA_LEFS)
  }
  foreach file [concat $lefs [list $def]] {
    if {![file readable $file]} {
      puts "FAIL setup: no file $file"
      exit 1
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
  return [ord::get_db_block]
}

# The layout keeps the backslashes that escape the brackets of a
# flattened name (u_link0.u_isolation.g_clamp\[0\].u_and)
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# -----------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------
# Every POWER pin of an instance must be on the power net and every
# GROUND pin on the ground net that the command prefix net_rule returns
# for it as {power ground}, and every instance needs one of each.
# Returns {pins faults}: the number of supply pins and one text a fault.
proc supply_pin_faults {block net_rule} {
  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    lassign [{*}$net_rule $inst] power ground
    set kinds {}
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      dict set kinds $type 1
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
      set wanted [expr {$type eq "POWER" ? $power : $ground}]
      if {$name ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $name, not $wanted"
      }
    }
    foreach type {POWER GROUND} {
      if {![dict exists $kinds $type]} {
        lappend faults "[$inst getName] ([[$inst getMaster] getName]) has no [string tolower $type] pin"
      }
    }
  }
  list $pins $faults
}

# -----------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------
set ::check_failures 0

# One line a check: PASS or FAIL, its name and its figures
proc check_result {ok name text} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::check_failures
  }
}

# The last line, and exit code 1 after any failure
proc check_verdict {script} {
  if {$::check_failures} {
    puts "$script: FAIL, $::check_failures checks failed"
    exit 1
  }
  puts "$script: PASS"
  exit 0
}

# -----------------------------------------------------------------
# Lane outputs
# -----------------------------------------------------------------
proc is_buffer {inst} {
  regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

# The input pins that each output pin of an instance reaches through
# buffers, as a dict from the pin's name to a list of ITerms; an output
# without a net or load maps to an empty list
proc output_loads {inst} {
  set found [dict create]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    set ends {}
    set nets [expr {[$iterm getNet] eq "NULL" ? {} : [list [$iterm getNet]]}]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set further {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          if {[is_buffer $cell]} {
            foreach out [$cell getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend further [$out getNet]
              }
            }
          } else {
            lappend ends $load
          }
        }
      }
      set nets $further
    }
    dict set found [string map {\\ ""} [$mterm getName]] $ends
  }
  return $found
}

# -----------------------------------------------------------------
# Lane row
# -----------------------------------------------------------------
# The lane instances from west to east, and the widths in um of the
# channels between neighbours
proc lane_row {block} {
  set dbu [$block getDbUnitsPerMicron]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dse_lane"} {
      lappend lanes [list [[$inst getBBox] xMin] $inst]
    }
  }
  set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
  set channels {}
  for {set k 1} {$k < [llength $lanes]} {incr k} {
    set west [[lindex $lanes [expr {$k - 1}]] getBBox]
    set east [[lindex $lanes $k] getBBox]
    lappend channels [expr {double([$east xMin] - [$west xMax]) / $dbu}]
  }
  list $lanes $channels
}

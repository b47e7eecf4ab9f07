# -----------------------------------------------------------------
# eco_ports.tcl  Surplus hold buffers removed from input port paths
# -----------------------------------------------------------------
# The hold repair after the tree pads each input port path in steps of
# one buffer, on placement estimates, and the setup repair after routing
# keeps those buffers. On T40 the m_axi_rdata paths kept seven each, 32 ps
# of hold at FF where 10 were asked, and setup missed the guard band by
# 5.7 ps (flat timing by 15 ps). This stage times the routed top at both
# corners, removes the port-side hold buffers of each input port path
# whose setup slack is under SETUP_AIM while its hold slack stays at
# HOLD_KEEP or more, and routes the changed nets. Sign-off reads these
# paths' hold about 4 ps worse than this stage does (7.5 against 11.5 ps
# on the first trial, E1), so HOLD_KEEP leaves 10 ps at sign-off.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set setup_aim [expr {[info exists ::env(SETUP_AIM)] ? $::env(SETUP_AIM) : 30.0}]
set hold_keep [expr {[info exists ::env(HOLD_KEEP)] ? $::env(HOLD_KEEP) : 14.0}]

# -----------------------------------------------------------------
# Design at both corners
# -----------------------------------------------------------------
define_corners slow fast
foreach {corner code view} {slow SS slow fast FF fast} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    foreach family {AO INVBUF OA SIMPLE} {
      set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
      read_liberty -corner $corner $libs/asap7sc7p5t_${family}_${vt}_${code}_nldm_${date}.lib.gz
    }
  }
  foreach macro {fakeram7_2048x39 fakeram7_256x256} {
    read_liberty -corner $corner $libs/$macro.lib
  }
  read_liberty -corner $corner $::env(LANE_VIEWS)/dse_lane_${view}.lib
}

read_db $::env(IN)
source $platform/setRC.tcl

# Wires come before the constraints, which pick the register at the mean
# clock arrival as the reference of the port budgets
proc time_design {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}
time_design

set report [open $::env(REPORT) w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# -----------------------------------------------------------------
# Hold buffer chains behind the input ports
# -----------------------------------------------------------------
# A port's chain is the run of single-load buffers behind its pin; the
# slack at the run's last output is that of the port's paths alone, and
# the buffers named hold* in it are the hold repair's.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] <= 1} {
    return [lindex $loads 0]
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc hold_chain {bterm} {
  set chain {}
  set last ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set load [single_load $net]
    if {$load eq ""} {
      break
    }
    set inst [$load getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend chain [$inst getName]
    }
    set last [$inst getName]
    set net [output_net $inst]
  }
  list $chain $last
}

# Delay of one buffer: the larger edge at the fast corner, which hold
# loses, and the smaller at the slow corner, which setup gains
proc buffer_delays {name} {
  set in  [get_pins $name/A]
  set out [get_pins $name/Y]
  set fast 0.0
  set slow INF
  foreach edge {rise fall} {
    set fast [expr {max($fast, [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge])}]
    set gain [expr {[get_property $out arrival_max_$edge] - [get_property $in arrival_max_$edge]}]
    set slow [expr {$slow eq "INF" ? $gain : min($slow, $gain)}]
  }
  list $fast $slow
}

# A buffer of the chain swapped for BUFx2, which is faster on these short
# nets, gives a finer step than a removal: each swap is timed, and undone
# where hold would fall under HOLD_KEEP
proc downsize {name last hold_keep} {
  set inst [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^BUF(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> drive vt] || $drive eq "x2"} {
    return 0
  }
  set setup [get_property $last slack_max]
  replace_cell $inst BUFx2_ASAP7_75t_$vt
  if {[get_property $last slack_min] < $hold_keep || [get_property $last slack_max] <= $setup} {
    replace_cell $inst $master
    return 0
  }
  return 1
}

# Edits from here on are routed at the session's end
global_route -start_incremental

set removed {}
set swapped {}
set paths 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [hold_chain $bterm] chain last
  if {![llength $chain]} {
    continue
  }
  set last [get_pins $last/Y]
  set setup [get_property $last slack_max]
  set hold  [get_property $last slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup >= $setup_aim} {
    continue
  }
  incr paths

  set resized {}
  foreach name $chain {
    if {[get_property $last slack_max] >= $setup_aim} {
      break
    }
    if {[downsize $name $last $hold_keep]} {
      lappend resized $name
    }
  }
  lappend swapped {*}$resized
  set setup [get_property $last slack_max]
  set hold  [get_property $last slack_min]

  # The buffers that cost hold least go first
  set costs {}
  foreach name $chain {
    lappend costs [list $name {*}[buffer_delays $name]]
  }
  set taken {}
  foreach entry [lsort -real -index 1 $costs] {
    lassign $entry name fast slow
    if {$setup >= $setup_aim} {
      break
    }
    if {$hold - $fast < $hold_keep} {
      continue
    }
    set hold  [expr {$hold - $fast}]
    set setup [expr {$setup + $slow}]
    lappend taken $name
  }
  if {[llength $taken] || [llength $resized]} {
    lappend removed {*}$taken
    puts $report [format "%-24s %d of %d hold buffers made BUFx2, %d removed, setup %.1f ps and hold %.1f ps foreseen" \
      [$bterm getName] [llength $resized] [llength $chain] [llength $taken] $setup $hold]
  }
}
puts $report "$paths port paths under the setup aim of $setup_aim ps, [llength $swapped] buffers made BUFx2, [llength $removed] removed"

# -----------------------------------------------------------------
# Edit and route
# -----------------------------------------------------------------
# The swaps moved pins, so their nets are routed again with the others.
# remove_buffers with no names strips every buffer of the design, so it
# is called only with a list that is known to be full.
foreach name $swapped {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
global_route -end_incremental
if {[llength $removed] || [llength $swapped]} {
  detailed_route -droute_end_iter 64 -verbose 0
  set fillers {}
  foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  check_antennas -report_file $::env(REPORT).antennas
  time_design
}

# -----------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts $report [format "after: setup %.1f ps, hold %.1f ps" $setup $hold]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end >> $::env(REPORT)

write_db $::env(OUT)
if {$hold < 0} {
  puts "FAIL eco_ports: hold $hold ps after the edit"
  exit 1
}
puts [format "eco_ports: %d buffers made BUFx2, %d removed, setup %.1f ps, hold %.1f ps" [llength $swapped] [llength $removed] $setup $hold]

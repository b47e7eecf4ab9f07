# -----------------------------------------------------------------
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# -----------------------------------------------------------------

# -----------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------
set targets {
  dse_lane {
    utilization    0.5375
    tolerance      0.04
    pin_edges      {* north}
    supply_nets    {VDD_LANE VSS}
    supply_layers  {M1 M2 M5 M6}
    supply_pins    M6
    min_layer      M2
    max_layer      M6
    chains         {clk 4}
    chain_first    0
  }
  dse_top {
    utilization    {}
    tolerance      {}
    lane_channel   12.0
    pin_edges      {s_axis_* west m_axis_* west m_axi_* north apb_* east irq east
                    tms east tdi east tdo east test_mode east scan_* east pwr_* east
                    clk * rst_n * pclk * presetn * tck * trst_n *}
    supply_nets    {VDD VDD_LANE VSS}
    supply_layers  {M1 M2 M5 M7 M8 M9}
    supply_pins    M9
    min_layer      M2
    max_layer      M7
    chains         {clk 4 pclk 1 tck 1}
    chain_first    16
  }
}

# LEVEL names the level and DEF its placed layout. A check that can't run
# fails, and any failure ends the script with exit code 1.
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
set target [dict get $targets $level]
set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0
source [file join $project scripts check_common.tcl]

proc result {ok name text} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr failures
  }
}

# -----------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------
set settings [dict create]
set config [file join $project flow $level config.mk]
if {![file readable $config]} {
  puts "FAIL setup: no $config"
  exit 1
}
set channel [open $config r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

# -----------------------------------------------------------------
# Layout
# -----------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
if {![file readable $::env(DEF)]} {
  puts "FAIL setup: no layout $::env(DEF)"
  exit 1
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# -----------------------------------------------------------------
# Placement and utilization
# -----------------------------------------------------------------
set unplaced [lmap inst [$block getInsts] {
  expr {[$inst isPlaced] ? [continue] : [$inst getName]}
}]
result [expr {[llength $unplaced] == 0}] placed \
  "[llength $unplaced] of [llength [$block getInsts]] instances unplaced [lrange $unplaced 0 2]"

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
set aim [dict get $target utilization]
set tolerance [dict get $target tolerance]
if {$aim eq ""} {
  puts [format "NOTE %-22s %.1f%% of %.0f um2 core, no target at this level (%.1f x %.1f um die)" utilization \
    [expr {100 * $utilization}] $core_area [um [$die dx]] [um [$die dy]]]
} else {
  result [expr {abs($utilization - $aim) <= $tolerance}] utilization \
    [format "%.1f%% of %.0f um2 core, target %.0f%% within %.0f points (%.1f x %.1f um die)" \
      [expr {100 * $utilization}] $core_area [expr {100 * $aim}] [expr {100 * $tolerance}] \
      [um [$die dx]] [um [$die dy]]]
}

if {$level eq "dse_lane"} {
  result [expr {abs([um [$die dx]] - [setting LANE_WIDTH]) < 0.01 && [setting LANE_UTILIZATION] == $aim}] \
    outline_settings "die width [um [$die dx]] against LANE_WIDTH [setting LANE_WIDTH], LANE_UTILIZATION [setting LANE_UTILIZATION]"
}

# The lanes stand in one row on the core's south edge, with channels of at
# most the target between them
if {[dict exists $target lane_channel]} {
  lassign [lane_row $block] lanes channels
  set faults {}
  set gaps {}
  foreach inst $lanes {
    if {[[$inst getBBox] yMin] - [$core yMin] > 0.5 * $dbu} {
      lappend faults "[$inst getName] not on the south edge"
    }
  }
  foreach inst [lrange $lanes 1 end] gap $channels {
    lappend gaps [format %.3f $gap]
    if {$gap > [dict get $target lane_channel] + 1e-6 || $gap < 0} {
      lappend faults "channel of $gap um before [$inst getName]"
    }
  }
  result [expr {[llength $lanes] == 4 && [llength $faults] == 0}] lane_row \
    "[llength $lanes] lanes, channels $gaps um, [lrange $faults 0 2]"
}

# -----------------------------------------------------------------
# Macros: orientation, pin edge and keep-outs
# -----------------------------------------------------------------
# fakeram pins lie on the master's left edge, so R0 faces them west and MY
# east. Outside that edge a strip as wide as the keep-out must be free of
# other macros and inside the core, so that the pins reach their logic.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_y eq ""} {
  result 0 macro_halo "MACRO_ROWS_HALO_X and _Y are not set in $config"
  set halo_x 0
  set halo_y 0
}
set bad_orientation {}
set blocked_pins {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend bad_orientation "[$inst getName] $orient"
    continue
  }
  set strip_width [expr {int(max($halo_x, 1.0) * $dbu)}]
  if {$orient eq "R0"} {
    set strip [list [expr {[$box xMin] - $strip_width}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width}] [$box yMax]]
  }
  lassign $strip x1 y1 x2 y2
  if {$x1 < [$core xMin] || $x2 > [$core xMax]} {
    lappend blocked_pins "[$inst getName] faces the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
      lappend blocked_pins "[$inst getName] faces [$other getName]"
    }
  }
}
result [expr {[llength $bad_orientation] == 0}] macro_orientation \
  "[llength $macros] macros, [llength $bad_orientation] not R0 or MY [lrange $bad_orientation 0 2]"
result [expr {[llength $blocked_pins] == 0}] macro_pin_edges \
  "[llength $blocked_pins] macros whose pin edge is blocked [lrange $blocked_pins 0 2]"

# No standard cell inside a macro's keep-out
set intruders {}
set keep_x [expr {int($halo_x * $dbu) - 1}]
set keep_y [expr {int($halo_y * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keep_x}]
  set y1 [expr {[$box yMin] - $keep_y}]
  set x2 [expr {[$box xMax] + $keep_x}]
  set y2 [expr {[$box yMax] + $keep_y}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x2 && [$cbox xMax] > $x1 && [$cbox yMin] < $y2 && [$cbox yMax] > $y1} {
      lappend intruders "[$cell getName] by [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] macro_keepout \
  [format "keep-out %.2f x %.2f um, %d cells inside %s" $halo_x $halo_y [llength $intruders] [lrange $intruders 0 1]]

# -----------------------------------------------------------------
# Pins
# -----------------------------------------------------------------
proc edge_of {box} {
  global die
  set distances [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  set least 1e30
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set wrong_edge {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} [dict get $target pin_edges] {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend wrong_edge "$name has no edge in the targets"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong_edge "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set found [edge_of $box]
  if {$wanted ne "*" && $found ne $wanted} {
    lappend wrong_edge "$name on $found, not $wanted"
  }
}
result [expr {[llength $wrong_edge] == 0}] pin_edges \
  "$signal_pins signal pins, [llength $wrong_edge] misplaced [lrange $wrong_edge 0 2]"

# -----------------------------------------------------------------
# Routing layers and supply grid
# -----------------------------------------------------------------
result [expr {[setting MIN_ROUTING_LAYER] eq [dict get $target min_layer] \
           && [setting MAX_ROUTING_LAYER] eq [dict get $target max_layer]}] routing_layers \
  "flow routes [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], target [dict get $target min_layer] to [dict get $target max_layer]"

set tech [ord::get_db_tech]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers \
  "[llength $high_pins] signal pins above [dict get $target max_layer] [lrange $high_pins 0 2]"

set wrong_supply {}
set supply_pin_layers {}
foreach name [dict get $target supply_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend wrong_supply "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN RING}} {
        continue
      }
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [lsearch -exact $layers [$layer getName]] < 0} {
        lappend layers [$layer getName]
      }
    }
  }
  foreach layer $layers {
    if {$layer ni [dict get $target supply_layers]} {
      lappend wrong_supply "$name has straps on $layer"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[llength $wrong_supply] == 0}] supply_grid \
  "nets [dict get $target supply_nets] on [dict get $target supply_layers]: [llength $wrong_supply] faults [lrange $wrong_supply 0 2]"
result [expr {[dict keys $supply_pin_layers] eq [list [dict get $target supply_pins]]}] supply_pins \
  "supply pins on [dict keys $supply_pin_layers], target [dict get $target supply_pins]"

# Every supply pin is on a supply net of its kind: the lane partitions'
# on VDD_LANE, all else on the level's first power net
proc level_supplies {power_net inst} {
  if {[[$inst getMaster] getName] eq "dse_lane"} {
    return {VDD_LANE VSS}
  }
  list $power_net VSS
}
lassign [supply_pin_faults $block [list level_supplies [lindex [dict get $target supply_nets] 0]]] supply_count unconnected
result [expr {[llength $unconnected] == 0}] supply_connections \
  "$supply_count supply pins, [llength $unconnected] not on their net [lrange $unconnected 0 2]"

# -----------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------
# Each chain runs from scan_in[k] through SI and QN of scan flops to
# scan_out[k]. Every register but those with an asynchronous reset must
# be a scan flop on exactly one chain, and chains of one clock are even.
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# The scan flop whose SI this net reaches, through repeaters that may also
# feed other logic
proc next_on_chain {net scan_flops} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops $inst]} {
          return $inst
        }
        if {[is_repeater $inst]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

# Whether the net reaches the port through repeaters
proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $name] >= 0} {
        return 1
      }
      foreach iterm [load_pins $net] {
        if {[is_repeater [$iterm getInst]]} {
          lappend further [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return 0
}

proc load_pins {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }
}

set chain_targets [dict get $target chains]
if {[llength $chain_targets]} {
  result [expr {[setting SCAN_CHAINS] eq $chain_targets}] chain_settings \
    "flow SCAN_CHAINS '[setting SCAN_CHAINS]', target '$chain_targets'"

  set plain_flops {}
  set scan_flops [dict create]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]QN} $master]} {
      lappend plain_flops [$inst getName]
    } elseif {[string match SDF* $master]} {
      dict set scan_flops $inst 0
    }
  }
  result [expr {[llength $plain_flops] == 0}] scan_flops \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] registers without scan [lrange $plain_flops 0 2]"

  result [expr {[setting SCAN_PORT_FIRST] eq "" && [dict get $target chain_first] == 0
              || [setting SCAN_PORT_FIRST] eq [dict get $target chain_first]}] chain_ports \
    "flow SCAN_PORT_FIRST '[setting SCAN_PORT_FIRST]', target [dict get $target chain_first]"

  set first [dict get $target chain_first]
  set chain_count [tcl::mathop::+ {*}[lmap {clock count} $chain_targets {set count}]]
  set lengths {}
  set broken {}
  for {set k $first} {$k < $first + $chain_count} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      lappend broken "chain $k has no scan_in or scan_out port"
      continue
    }
    set net [$in_port getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      if {[reaches_port $net "scan_out\[$k\]"]} {
        set ended 1
        break
      }
      set next [next_on_chain $net $scan_flops]
      if {$next eq ""} {
        break
      }
      if {[dict get $scan_flops $next]} {
        lappend broken "chain $k meets [$next getName] twice"
        break
      }
      dict set scan_flops $next 1
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
      lappend broken "chain $k ends after $length flops without reaching scan_out\[$k\]"
    }
    lappend lengths $length
  }
  set missing [lmap {inst seen} $scan_flops {expr {$seen ? [continue] : [$inst getName]}}]
  result [expr {[llength $broken] == 0}] chains_connected \
    "$chain_count chains of [join $lengths {, }] flops; [lrange $broken 0 2]"
  result [expr {[llength $missing] == 0}] chains_cover \
    "[llength $missing] scan flops on no chain [lrange $missing 0 2]"

  # Chains of one clock are even
  set uneven {}
  set index 0
  foreach {clock count} $chain_targets {
    set group [lrange $lengths $index [expr {$index + $count - 1}]]
    incr index $count
    if {![llength $group]} {
      continue
    }
    set longest  [tcl::mathfunc::max {*}$group]
    set shortest [tcl::mathfunc::min {*}$group]
    if {$longest - $shortest > max(2, 0.02 * $longest)} {
      lappend uneven "$clock $shortest to $longest"
    }
  }
  result [expr {[llength $uneven] == 0}] chains_balanced \
    "lengths [join $lengths {, }] by clock [dict keys $chain_targets]; uneven: $uneven"

  # SE pins reach scan_en through buffers and an even number of inverters
  set scan_enable [$block findBTerm scan_en]
  set se_pins 0
  set se_wrong {}
  foreach inst [dict keys $scan_flops] {
    incr se_pins
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[lsearch -exact [$net getBTerms] $scan_enable] >= 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        set net NULL
        break
      }
      if {[string match *INV* [[$driver getMaster] getName]]} {
        incr inversions
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [lsearch -exact [$net getBTerms] $scan_enable] < 0 || $inversions % 2} {
      lappend se_wrong [$inst getName]
    }
  }
  result [expr {[llength $se_wrong] == 0}] scan_enable \
    "$se_pins SE pins, [llength $se_wrong] not driven from scan_en [lrange $se_wrong 0 2]"
}

# -----------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------
if {$failures} {
  puts "check_floorplan $level: $failures checks failed"
  exit 1
}
puts "check_floorplan $level: all checks passed"
exit 0

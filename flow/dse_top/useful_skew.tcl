# -----------------------------------------------------------------
# useful_skew.tcl  Later root gates and an earlier record macro
# -----------------------------------------------------------------
# The tree clocks a root gate, which heads a gated branch, about 250 ps
# before the registers of its branch, so the gate's enable has the period
# less that skew. The enables of the dispatcher's and the pager's root
# gates come from the stream and memory ports and from the record macros,
# and on the layouts of T55 they were the top's worst setup paths (+8.3 to
# +20 ps at sign-off), however the repair rebuilt them.
#
# The tree drives each gated branch through one buffer after the gate.
# That buffer is moved ahead of the gate, which is sized up to drive the
# branch, so that the gate is clocked one buffer later. The gated clock is
# the same function of the clock and the enable.

source [file join [file dirname [info script]] .. common scan_common.tcl]

proc skew_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [lindex $loads 0]
}

proc skew_gate_later {gate_name gate_master} {
  set block [ord::get_db_block]
  set gate  [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "useful_skew: no instance $gate_name"
  }
  set clock_pin  [$gate findITerm CLK]
  set gated_pin  [$gate findITerm GCLK]
  set clock_net  [$clock_pin getNet]
  set gated_net  [$gated_pin getNet]
  set buffer_pin [skew_single_load $gated_net]
  if {$buffer_pin eq "NULL" || ![string match BUF* [[[$buffer_pin getInst] getMaster] getName]]} {
    puts "useful_skew: $gate_name does not drive its branch through one buffer and stays"
    return
  }
  set buffer     [$buffer_pin getInst]
  set buffer_out [$buffer findITerm Y]
  set branch_net [$buffer_out getNet]
  set before     [get_property [get_pins $gate_name/CLK] arrival_max_rise]

  # Clock, buffer, gate, branch
  foreach iterm [list $clock_pin $gated_pin $buffer_pin $buffer_out] {
    $iterm disconnect
  }
  $buffer_pin connect $clock_net
  $buffer_out connect $gated_net
  $clock_pin  connect $gated_net
  $gated_pin  connect $branch_net

  # The gate now drives the branch's long wires
  set master [[ord::get_db] findMaster $gate_master]
  if {$master eq "NULL"} {
    error "useful_skew: no cell $gate_master"
  }
  $gate swapMaster $master
  puts [format "useful_skew: %s behind %s, clocked at %.1f ps before the move" \
    $gate_name [$buffer getName] $before]
}

# The gate drives the branch more slowly than the buffer did. Behind the
# r0 and skid gates that made the stream's port registers about 20 ps
# later at SS (T60), where they already stood 25 ps after the mean of the
# port registers against the 44 ps that port skew allows, so those two
# gates stay, and their enables are mended below. The pager's r gate stays
# too: with it moved (T61), global routing overflowed by 640 tracks with
# the tightest spot beside the pager.
foreach gate {
  u_data_path.u_dispatcher.u_r1_gate.u_gate
  u_data_path.u_dispatcher.u_r2_gate.u_gate
} {
  skew_gate_later $gate ICGx5_ASAP7_75t_SL
}

# -----------------------------------------------------------------
# Low record macro
# -----------------------------------------------------------------
# The read data of the flow context's low record macro drives the enables
# of the dispatcher's root gates r0 and r2. On T55 its read path was the
# top's worst setup path (+8.3 ps at sign-off), while the macro's input
# paths had 78 ps of setup to spare and its read data reached registers
# with over 250 ps of hold at FF.
#
# The macro's leaf buffer, which drives the macro's clock pin alone, is
# moved up its branch to the net whose arrival is nearest to the given
# advance before its own, which trades slack from the write side to the read
# side (useful skew). Only buffers are passed, so that the clock keeps its
# polarity. It runs after the tree is built and before timing and hold
# repair, which then time the macro at its new latency.

proc macro_skew_advance {inst_name advance} {
  set block [ord::get_db_block]
  set inst  [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "macro_skew: no instance $inst_name"
  }
  set leaf_net [[$inst findITerm clk] getNet]
  set leaf_out [scan_driver $leaf_net]
  if {$leaf_out eq "NULL" || [llength [$leaf_net getITerms]] != 2} {
    error "macro_skew: the clock of $inst_name has no leaf buffer of its own"
  }
  set leaf [$leaf_out getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    error "macro_skew: [$leaf getName] is not a buffer"
  }
  set leaf_in [$leaf findITerm A]
  set from_net [$leaf_in getNet]
  set start [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  set goal  [expr {$start - $advance}]

  # Up the branch through buffers, to the net nearest the goal
  set best_net  NULL
  set best_time $start
  set net [$leaf_in getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set up_net [[$buffer findITerm A] getNet]
    set time   [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    if {abs($time - $goal) < abs($best_time - $goal)} {
      set best_net  $up_net
      set best_time $time
    }
    if {$time < $goal} {
      break
    }
    set net $up_net
  }
  if {$best_net eq "NULL"} {
    error "macro_skew: no earlier net on the branch of $inst_name"
  }
  $leaf_in disconnect
  $leaf_in connect $best_net
  puts [format "macro_skew: %s's leaf buffer %s moved from %s (%.1f ps) to %s (%.1f ps)" \
    $inst_name [$leaf getName] [$from_net getName] $start [$best_net getName] $best_time]
}

macro_skew_advance u_data_path.u_flow_context.u_record_low.u_macro 45

# -----------------------------------------------------------------
# Stream valid into the r0 and skid gates
# -----------------------------------------------------------------
# The enable of the dispatcher's r0 gate combines s_axis_tvalid with state
# from the flow context to the north, and the placement puts that logic
# beside the state, about 190 um from the stream's pins and 140 um north
# of the gate, so the valid crosses the column twice (T64). The skid gate's
# enable is alike. The cells that lie on paths from the port to each
# enable are moved beside its gate, so that the late port path is short
# and the state, launched at the registers' latency, takes the long wires.

proc skew_cone {start_iterms direction} {
  set cone [dict create]
  set queue $start_iterms
  while {[llength $queue]} {
    set iterm [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$iterm getInst]
    if {[dict exists $cone [$inst getName]] || [$inst isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set sequential 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}} {
        set sequential 1
      }
    }
    if {$sequential} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach next [$inst getITerms] {
      set net [$next getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$direction eq "forward" && [$next isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend queue $load
          }
        }
      } elseif {$direction eq "backward" && [$next isInputSignal]} {
        set driver [scan_driver $net]
        if {$driver ne "NULL"} {
          lappend queue $driver
        }
      }
    }
  }
  return $cone
}

proc skew_pull_cone {port_name pin_name} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set target [$block findITerm $pin_name]
  set gate   [$target getInst]
  set ahead  [skew_cone $loads forward]
  set behind [skew_cone [list [scan_driver [$target getNet]]] backward]
  set location [$gate getLocation]
  set moved 0
  dict for {name inst} $ahead {
    if {[dict exists $behind $name] && ![$inst isFixed]} {
      $inst setLocation [lindex $location 0] [lindex $location 1]
      incr moved
    }
  }
  puts "useful_skew: $moved cells between $port_name and $pin_name placed beside the gate"
}

skew_pull_cone s_axis_tvalid u_data_path.u_dispatcher.u_r0_gate.u_gate/ENA
skew_pull_cone s_axis_tvalid u_data_path.u_dispatcher.u_skid_gate.u_gate/ENA
detailed_placement

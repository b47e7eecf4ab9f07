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
source [file join [file dirname [info script]] scan_common.tcl]

# -----------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------
set flops [scan_flops_by_clock]

# -----------------------------------------------------------------
# Chains
# -----------------------------------------------------------------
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
  set stripes [scan_stripes $units $count]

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

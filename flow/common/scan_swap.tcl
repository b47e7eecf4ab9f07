# -----------------------------------------------------------------
# scan_swap.tcl  Replace each register by its scan flop
# -----------------------------------------------------------------
# Runs after the floorplan. Every DFFHQN (rising edge) becomes the SDFH
# and every DFFLQN (falling edge) the SDFL of the same drive and
# threshold; their QN outputs match, so the logic is unchanged while
# scan_en is low. Registers with an asynchronous reset (the reset
# synchronizers and the TAP) have no scan twin in ASAP7 and stay. The
# chains are stitched by scan_stitch.tcl after the first placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "Scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "Scan swap: no SDF${edge}x${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  # Same name, same nets; SE on scan_en, SI left for the stitching
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

puts "Scan swap: $swapped registers replaced by scan flops"
foreach entry $kept {
  puts "Scan swap: kept without scan $entry"
}

# -----------------------------------------------------------------
# write_handoff.tcl  Netlists, parasitics and views at one corner
# -----------------------------------------------------------------
# One corner a session, since with several corners loaded the fast view
# gets the slow clock-to-output. The hardened lanes are timed by their
# views of the same corner (EXTRA_LIBS), and the constraints are read
# without the input driver (SDC_VIEWS=1), which would count into every arc.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(IN)

# Only the views of the macros that the layout holds, so that the
# constraints' wildcards name no other library
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[file exists $libs/$name.lib] && [lsearch -exact $macros $name] < 0} {
    lappend macros $name
    read_liberty $libs/$name.lib
  }
}

proc requested {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}

# -----------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------
# Masters with supply pins alone (taps, fill, decaps) carry no signal and
# are left out of the logical netlist; the physical one keeps every cell
# with its supply connections.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[lsearch -exact $physical $name] >= 0} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}

if {[requested NETLIST]} {
  write_verilog -remove_cells $physical $::env(NETLIST)
}
if {[requested PHYSICAL_NETLIST]} {
  write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
}

# -----------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------
# Every layer that the level routes counts as taken, so a parent routes
# over it only above that
if {[requested LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}

# -----------------------------------------------------------------
# Parasitics and timing view
# -----------------------------------------------------------------
# The routed layout is timed with its built tree, so that the view carries
# the clock insertion delay
if {[requested LIB] && ![requested SPEF]} {
  error "write_handoff.tcl: a timing view needs the extracted wires, and SPEF is not set"
}
if {[requested SPEF]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source $platform/setRC.tcl

  # The kit has one set of extraction rules, which serves every corner.
  # The timer takes the extraction from its SPEF.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef $::env(SPEF)
}

if {[requested LIB]} {
  write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)
}

# -----------------------------------------------------------------
# Written files
# -----------------------------------------------------------------
set written {}
foreach name {NETLIST PHYSICAL_NETLIST LEF SPEF LIB} {
  if {[requested $name]} {
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
      error "write_handoff.tcl: $::env($name) was not written"
    }
    lappend written [file tail $::env($name)]
  }
}
puts "Hand-off: [join $written {, }] written at corner $corner, [llength $physical] physical masters left out of the netlist"

# -----------------------------------------------------------------
# write_mode_sdc.tcl  Constraints of one mode as written by the timer
# -----------------------------------------------------------------
# The constraints are read on the routed layout with its built tree and
# its slow-corner wires, in the order that sign-off reads them, so that
# the port budgets name the register that sits at the mean clock arrival.
# The timer then writes them out as plain SDC, which needs no variable and
# no other file. With COMPARE set, the session reads such a written file
# instead and holds its slack to the figures of the writing session.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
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
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set figures [format "setup %.2f ps (total %.2f), hold %.2f ps (total %.2f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set mode $::env(SDC_MODE)

# -----------------------------------------------------------------
# Written file against the project's constraints
# -----------------------------------------------------------------
if {[info exists ::env(COMPARE)]} {
  set channel [open $::env(COMPARE) r]
  set expected [string trim [read $channel]]
  close $channel
  if {$figures ne $expected} {
    error "write_mode_sdc.tcl: [file tail $::env(SDC)] gives $figures, the project's constraints $expected"
  }
  puts "Mode constraints: [file tail $::env(SDC)] times as the project's constraints in $mode ($figures)"
  exit 0
}

# -----------------------------------------------------------------
# Write
# -----------------------------------------------------------------
write_sdc -no_timestamp $::env(OUT)
set channel [open $::env(FIGURES) w]
puts $channel $figures
close $channel

# The file must stand alone
set channel [open $::env(OUT) r]
set text [read $channel]
close $channel
foreach pattern {{\msource\M} {env\(} {/opt/} {at_mean_arrival}} {
  if {[regexp -line "^\[^#\]*$pattern.*$" $text line]} {
    error "write_mode_sdc.tcl: [file tail $::env(OUT)] still depends on its setting: $line"
  }
}
if {![regexp {\mcreate_clock\M} $text]} {
  error "write_mode_sdc.tcl: [file tail $::env(OUT)] holds no clock"
}
puts "Mode constraints: [file tail $::env(OUT)] written in $mode ($figures)"

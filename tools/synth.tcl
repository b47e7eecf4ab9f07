# -----------------------------------------------------------------
# synth.tcl  gatesyn synthesis of the lane and the top
# -----------------------------------------------------------------
lassign $argv level file_list out_dir threads lane_lib
if {$level ni {dse_lane dse_top}} {
  error "synth.tcl: level must be dse_lane or dse_top, not '$level'"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
file mkdir $out_dir

set_thread_count $threads

# -----------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------
# Slow corner only; the first file sets the units. All three thresholds are
# read, and the share of SLVT is counted at the end.
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
  }
}

# Macros last
if {$level eq "dse_lane"} {
  set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
} else {
  set macros {fakeram7_2048x39 fakeram7_256x256}
}
foreach macro $macros {
  read_liberty $libs/$macro.lib
}

# The hardened lane is a cell of its own Liberty view once that exists
if {$level eq "dse_top" && $lane_lib ne ""} {
  read_liberty $lane_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# -----------------------------------------------------------------
# Cells
# -----------------------------------------------------------------
# Weak and half-size cells crowd the rows (the layout flow bars them too).
# The full adder FAx1 is slow at the slow corner and sat on the decoder's
# longest placed paths; sums are built from plain gates instead. DFFHQx4
# and DFFLQx4 have a Q output and no scan twin, so every register must be a
# DFFHQN that the scan swap can replace by an SDFH. Scan flops and clock
# gates come only where the RTL or the scan swap puts them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# A tie cell of its own for each constant output, so that the scan
# stitching can replace the one on each scan output
set_tie_cells -per_port

# -----------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------
# Registers keep their names, their polarity and their constant or equal
# twins, so that sign-off's RTL comparison pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# -----------------------------------------------------------------
# Sources
# -----------------------------------------------------------------
# One source a line; "-I folder" names an include folder
set files    {}
set includes {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {[string match "-I *" $line]} {
    lappend includes -include [string range $line 3 end]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $channel

if {$level eq "dse_lane"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {rst_n presetn trst_n}
}
if {$level eq "dse_top" && $lane_lib eq ""} {
  read_rtl -top $level -blackbox dse_lane {*}$includes $files
} else {
  read_rtl -top $level {*}$includes $files
}
link_design $level

# Clock gates of the RTL stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} {
  set_dont_touch $gates
}

# -----------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -effort high -stages $out_dir/stages

# -----------------------------------------------------------------
# Results
# -----------------------------------------------------------------
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Cell count by threshold and kind
set counts [dict create total 0 SLVT 0 LVT 0 RVT 0 other 0 registers 0 clock_gates 0 latches 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
  switch -glob -- $master {
    DFF* -
    SDF*  { dict incr counts registers }
    ICG*  { dict incr counts clock_gates }
    DHL* -
    DLL*  { dict incr counts latches }
    fakeram* { dict incr counts macros }
  }
}
set channel [open $out_dir/counts.txt w]
dict for {name value} $counts {
  puts $channel [format "%-12s %8d" $name $value]
}
if {[dict get $counts total] > 0} {
  puts $channel [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]]
}
close $channel

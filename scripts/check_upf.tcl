# -----------------------------------------------------------------
# check_upf.tcl  Power intent against the layout's domains and supplies
# -----------------------------------------------------------------
source [file join [file dirname [info script]] check_common.tcl]

# UPF names the power intent and DEF the layout of one level
foreach name {UPF DEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if {![file readable $::env(UPF)]} {
  puts "FAIL setup: no file $::env(UPF)"
  exit 1
}

# -----------------------------------------------------------------
# Reading the UPF
# -----------------------------------------------------------------
# The file runs in a safe interpreter in which each UPF command that the
# project uses records its arguments. Any other command, or an option
# that the command does not know, fails the check.
set upf [dict create version "" ports {} nets {} connections {} sets {} domains {} \
  port_states {} psts {} pst_states {} isolation {}]

# Options of a command: valued ones, repeatable ones (a list of values)
# and flags
proc upf_options {command arguments valued {repeated {}} {flags {}}} {
  set options [dict create]
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string index $word 0] ne "-"} {
      lappend positional $word
    } elseif {$word in $flags} {
      dict set options $word 1
    } elseif {$word in $valued || $word in $repeated} {
      incr index
      if {$index >= [llength $arguments]} {
        error "$command: $word needs a value"
      }
      if {$word in $repeated} {
        dict lappend options $word [lindex $arguments $index]
      } else {
        dict set options $word [lindex $arguments $index]
      }
    } else {
      error "$command: unknown option $word"
    }
  }
  list $positional $options
}

proc upf_version {version} {
  dict set ::upf version $version
}

proc create_supply_port {args} {
  lassign [upf_options create_supply_port $args {-direction}] names options
  dict set ::upf ports [lindex $names 0] [expr {[dict exists $options -direction] ? [dict get $options -direction] : "in"}]
}

proc create_supply_net {args} {
  lassign [upf_options create_supply_net $args {-domain}] names options
  dict lappend ::upf nets [lindex $names 0]
}

proc connect_supply_net {args} {
  lassign [upf_options connect_supply_net $args {-ports}] names options
  foreach port [dict get $options -ports] {
    dict set ::upf connections $port [lindex $names 0]
  }
}

proc create_supply_set {args} {
  lassign [upf_options create_supply_set $args {} {-function}] names options
  set functions [dict create]
  foreach function [dict get $options -function] {
    dict set functions [lindex $function 0] [lindex $function 1]
  }
  dict set ::upf sets [lindex $names 0] $functions
}

proc create_power_domain {args} {
  lassign [upf_options create_power_domain $args {-elements -supply} {} {-include_scope}] names options
  set primary ""
  foreach {handle set} [dict get $options -supply] {
    if {$handle eq "primary"} {
      set primary $set
    }
  }
  dict set ::upf domains [lindex $names 0] [dict create \
    elements [expr {[dict exists $options -elements] ? [dict get $options -elements] : {}}] \
    include_scope [dict exists $options -include_scope] primary $primary]
}

proc add_port_state {args} {
  lassign [upf_options add_port_state $args {} {-state}] names options
  foreach state [dict get $options -state] {
    dict set ::upf port_states [lindex $names 0] [lindex $state 0] [lrange $state 1 end]
  }
}

proc create_pst {args} {
  lassign [upf_options create_pst $args {-supplies}] names options
  dict set ::upf psts [lindex $names 0] [dict get $options -supplies]
}

proc add_pst_state {args} {
  lassign [upf_options add_pst_state $args {-pst -state}] names options
  dict set ::upf pst_states [dict get $options -pst] [lindex $names 0] [dict get $options -state]
}

proc set_isolation {args} {
  lassign [upf_options set_isolation $args {-domain -elements -applies_to -isolation_supply_set
    -clamp_value -isolation_signal -isolation_sense -location -instance}] names options
  dict set ::upf isolation [lindex $names 0] $options
}

set reader [interp create -safe]
foreach command {upf_version create_supply_port create_supply_net connect_supply_net create_supply_set
                 create_power_domain add_port_state create_pst add_pst_state set_isolation} {
  interp alias $reader $command {} $command
}
set channel [open $::env(UPF) r]
set text [read $channel]
close $channel
if {[catch {interp eval $reader $text} message]} {
  puts "FAIL upf_read: $message"
  exit 1
}
interp delete $reader
check_result [expr {[dict get $upf version] eq "2.1"}] upf_read \
  "$::env(UPF): UPF [dict get $upf version], [dict size [dict get $upf domains]] domains, [dict size [dict get $upf isolation]] isolation strategies"

# -----------------------------------------------------------------
# The UPF on its own
# -----------------------------------------------------------------
set nets  [dict get $upf nets]
set ports [dict get $upf ports]
set faults {}
dict for {port net} [dict get $upf connections] {
  if {$net ni $nets} {
    lappend faults "$port connected to undeclared net $net"
  }
  if {[string first / $port] < 0 && ![dict exists $ports $port]} {
    lappend faults "undeclared supply port $port"
  }
}
dict for {port direction} $ports {
  if {![dict exists [dict get $upf connections] $port]} {
    lappend faults "supply port $port connects to no net"
  }
  if {![dict exists [dict get $upf port_states] $port]} {
    lappend faults "supply port $port has no state"
  }
}
dict for {set functions} [dict get $upf sets] {
  foreach function {power ground} {
    if {![dict exists $functions $function] || [dict get $functions $function] ni $nets} {
      lappend faults "supply set $set has no $function net"
    }
  }
}
set scopes 0
set claimed [dict create]
dict for {domain info} [dict get $upf domains] {
  if {![dict exists [dict get $upf sets] [dict get $info primary]]} {
    lappend faults "domain $domain has no primary supply set"
  }
  incr scopes [dict get $info include_scope]
  foreach element [dict get $info elements] {
    if {[dict exists $claimed $element]} {
      lappend faults "$element in two domains"
    }
    dict set claimed $element $domain
  }
}
if {$scopes != 1} {
  lappend faults "$scopes domains include the scope, not one"
}
dict for {pst supplies} [dict get $upf psts] {
  foreach supply $supplies {
    if {![dict exists [dict get $upf port_states] $supply]} {
      lappend faults "table $pst names $supply, which has no states"
    }
  }
  if {![dict exists [dict get $upf pst_states] $pst]} {
    lappend faults "table $pst has no state"
    continue
  }
  dict for {name states} [dict get $upf pst_states $pst] {
    if {[llength $states] != [llength $supplies]} {
      lappend faults "state $name of $pst gives [llength $states] states for [llength $supplies] supplies"
      continue
    }
    foreach supply $supplies state $states {
      if {![dict exists [dict get $upf port_states] $supply $state]} {
        lappend faults "state $name of $pst: $supply has no state $state"
      }
    }
  }
}
dict for {strategy options} [dict get $upf isolation] {
  foreach option {-domain -elements -applies_to -isolation_supply_set -clamp_value -isolation_signal
                  -isolation_sense -location -instance} {
    if {![dict exists $options $option]} {
      lappend faults "isolation $strategy has no $option"
    }
  }
  if {[llength $faults]} {
    continue
  }
  set domain [dict get $options -domain]
  if {![dict exists [dict get $upf domains] $domain]} {
    lappend faults "isolation $strategy on undeclared domain $domain"
    continue
  }
  foreach element [dict get $options -elements] {
    if {$element ni [dict get $upf domains $domain elements]} {
      lappend faults "isolation $strategy names $element outside $domain"
    }
  }
  if {![dict exists [dict get $upf sets] [dict get $options -isolation_supply_set]]} {
    lappend faults "isolation $strategy on undeclared supply set [dict get $options -isolation_supply_set]"
  }
}
check_result [expr {[llength $faults] == 0}] upf_consistent \
  "[llength $nets] supply nets, [dict size $ports] ports, [dict size [dict get $upf psts]] state tables: [llength $faults] faults [lrange $faults 0 2]"
if {[llength $faults]} {
  check_verdict "check_upf"
}

# -----------------------------------------------------------------
# Layout
# -----------------------------------------------------------------
set block [read_layout $::env(DEF)]

# UPF names are hierarchical with '/', the flat layout's joined with '.'
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain_name $inst] $inst
}
proc layout_name {upf_name} {
  string map {/ .} $upf_name
}

# Supply nets and their types from the supply sets
set types [dict create]
dict for {set functions} [dict get $upf sets] {
  dict set types [dict get $functions power] POWER
  dict set types [dict get $functions ground] GROUND
}
set faults {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend faults "no supply net $name"
  } elseif {[dict exists $types $name] && [$net getSigType] ne [dict get $types $name]} {
    lappend faults "$name is [$net getSigType], not [dict get $types $name]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $nets} {
    lappend faults "layout net [$net getName] is not in the UPF"
  }
}
check_result [expr {[llength $faults] == 0}] supply_nets "$nets: [llength $faults] faults [lrange $faults 0 2]"

# Supply ports as block pins, and instance pins on their nets
set faults {}
dict for {port net} [dict get $upf connections] {
  set slash [string last / $port]
  if {$slash < 0} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [[$bterm getNet] getName] ne $net} {
      lappend faults "no pin $port on $net"
    }
    continue
  }
  set name [layout_name [string range $port 0 [expr {$slash - 1}]]]
  set pin [string range $port [expr {$slash + 1}] end]
  if {![dict exists $instances $name]} {
    lappend faults "no instance $name"
    continue
  }
  set iterm [[dict get $instances $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
    lappend faults "$port not on $net"
  }
}
check_result [expr {[llength $faults] == 0}] supply_ports \
  "[dict size [dict get $upf connections]] supply ports and pins: [llength $faults] faults [lrange $faults 0 2]"

# -----------------------------------------------------------------
# Domains
# -----------------------------------------------------------------
# An instance belongs to the domain of the element that it is or lies
# under, else to the domain that includes the scope
set scope_domain ""
set element_domain [dict create]
dict for {domain info} [dict get $upf domains] {
  if {[dict get $info include_scope]} {
    set scope_domain $domain
  }
  foreach element [dict get $info elements] {
    dict set element_domain [layout_name $element] $domain
  }
}
proc domain_of {inst} {
  set name [plain_name $inst]
  dict for {element domain} $::element_domain {
    if {$name eq $element || [string match "$element.*" $name]} {
      return $domain
    }
  }
  return $::scope_domain
}

set faults {}
dict for {element domain} $element_domain {
  if {![dict exists $instances $element] && ![llength [dict filter $instances key "$element.*"]]} {
    lappend faults "$domain element $element matches no instance"
  }
}
check_result [expr {[llength $faults] == 0}] domain_elements \
  "[dict size $element_domain] elements: [llength $faults] faults [lrange $faults 0 2]"

proc domain_supplies {inst} {
  set functions [dict get $::upf sets [dict get $::upf domains [domain_of $inst] primary]]
  list [dict get $functions power] [dict get $functions ground]
}
lassign [supply_pin_faults $block domain_supplies] pins faults
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [domain_of $inst]
}
check_result [expr {[llength $faults] == 0}] domain_supplies \
  "[join [lmap {domain count} $counts {expr {"$domain $count instances"}}] {, }], $pins supply pins: [llength $faults] not on their domain's supply [lrange $faults 0 2]"

# -----------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------
# Each strategy names the existing clamp of each element output. An
# output that the layout leaves unread needs none; every other output
# must reach, through buffers alone, exactly the named clamp, which
# stands on the isolation supply. A kit AND gate clamps to 0 while its
# enable is low, an OR gate to 1 while it is high.
#
# The enable of every clamp of a strategy must come from the same
# sources. The isolation signal lane_clamp_n[k] of dse_top is the
# sequencer's register clamp_n_q[k] and'ed with the pwr_good pin, then
# or'ed with test_mode.
set signal_sources {lane_clamp_n {u_power_seq.clamp_n_q {pwr_good test_mode}}}

# Registers and ports in the cone of a net, through at most 8 cells
# other than buffers
proc cone_sources {net {depth 0}} {
  set sources {}
  foreach bterm [$net getBTerms] {
    lappend sources [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set next [expr {[is_buffer $inst] ? $depth : $depth + 1}]
    if {[regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
      regsub {\$.*$} [plain_name $inst] "" register
      lappend sources $register
    } elseif {$next <= 8} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[cone_sources [$input getNet] $next]
        }
      }
    }
  }
  lsort -unique $sources
}

set used_sources {}
dict for {strategy options} [dict get $upf isolation] {
  set faults {}
  set notes {}
  set functions [dict get $upf sets [dict get $options -isolation_supply_set]]
  set iso_power [dict get $functions power]
  set iso_ground [dict get $functions ground]

  # Named clamps by element output
  set named [dict create]
  foreach pair [dict get $options -instance] {
    lassign $pair clamp port
    set slash [string last / $port]
    set element [string range $port 0 [expr {$slash - 1}]]
    if {$element ni [dict get $options -elements]} {
      lappend faults "$port is no pin of [dict get $options -elements]"
    }
    dict set named [layout_name $element]/[string range $port [expr {$slash + 1}] end] [layout_name $clamp]
  }

  set clamped 0
  set unread 0
  set enables {}
  foreach element [dict get $options -elements] {
    set name [layout_name $element]
    if {![dict exists $instances $name]} {
      lappend faults "no instance $name"
      continue
    }
    dict for {pin ends} [output_loads [dict get $instances $name]] {
      if {![dict exists $named $name/$pin]} {
        lappend faults "$name/$pin has no clamp in the UPF"
        continue
      }
      set clamp [dict get $named $name/$pin]
      if {![llength $ends]} {
        incr unread
        continue
      }
      set end [lindex $ends 0]
      if {[llength $ends] != 1 || [plain_name [$end getInst]] ne $clamp} {
        lappend faults "$name/$pin reaches [lmap end $ends {plain_name [$end getInst]}], not $clamp"
        continue
      }
      set inst [$end getInst]
      set master [[$inst getMaster] getName]
      set clamp_value [dict get $options -clamp_value]
      set sense [dict get $options -isolation_sense]
      if {!([string match AND2x* $master] && $clamp_value eq "0" && $sense eq "low")
          && !([string match OR2x* $master] && $clamp_value eq "1" && $sense eq "high")} {
        lappend faults "$clamp is $master, which does not clamp to $clamp_value with a $sense enable"
        continue
      }
      if {[domain_supplies $inst] ne [list $iso_power $iso_ground] || [domain_of $inst] in [dict values $element_domain]} {
        lappend faults "$clamp is in [domain_of $inst], not on $iso_power and $iso_ground in the parent"
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && $input ne $end && [$input getNet] ne "NULL"} {
          dict lappend enables [$input getNet] $clamp
        }
      }
      incr clamped
    }
  }

  # Enable sources
  set signal [dict get $options -isolation_signal]
  regexp {^(\w+)(\[\d+\])?$} $signal -> signal_base signal_index
  set wanted {}
  if {[dict exists $signal_sources $signal_base]} {
    lassign [dict get $signal_sources $signal_base] register ports
    set wanted [lsort [list $register$signal_index {*}$ports]]
  } else {
    lappend faults "no known source of $signal"
  }
  set found {}
  dict for {net clamps} $enables {
    set sources [cone_sources $net]
    if {$sources ne $wanted} {
      lappend faults "enable [$net getName] of [llength $clamps] clamps comes from $sources, not $wanted"
    }
    lappend found {*}$sources
  }
  if {$wanted ne "" && $wanted in $used_sources} {
    lappend faults "$signal also enables another strategy"
  }
  lappend used_sources $wanted

  check_result [expr {[llength $faults] == 0 && $clamped > 0}] $strategy \
    "$clamped outputs clamped by $signal ([dict size $enables] enable nets), $unread unread: [llength $faults] faults [lrange $faults 0 2]"
}

check_verdict "check_upf"

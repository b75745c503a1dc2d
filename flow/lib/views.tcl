# -----------------------------------------------------------------------------
# views.tcl : abstract, timing model, netlist and parasitics
# -----------------------------------------------------------------------------
# One session per corner: with several loaded, the fast model would take the
# slow clock-to-output and hide hold at the top.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views
# The routed level whose views these are: this build, or the build of an ECO
# on it (VIEWS_SOURCE)
set source_build $build
if {[info exists ::env(VIEWS_SOURCE)] && $::env(VIEWS_SOURCE) ne ""} {
  set source_build $::env(VIEWS_SOURCE)
}

# The model would count the clock ports' driving cell into every arc, and
# the published latency too: the constraints set one on [all_inputs], and
# set_drive 0 afterwards leaves it in place (on R15e's bank, 170.6 ps to
# drain_data[92] either way, 151.8 ps with a BUFx24 instead, against 141.1
# ps behind the top's trunk in flat timing). The constraints are therefore
# read with set_driving_cell applied to the other inputs only.
rename set_driving_cell views_set_driving_cell
set ::views_undriven_clock_ports {}
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  if {![llength $clock_ports]} {
    error "views: set_driving_cell before any clock is created"
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::views_undriven_clock_ports [get_full_name $port]
    } else {
      lappend kept $port
    }
  }
  views_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

read_timing_views $corner
read_db $source_build/6_final.odb
routing_layers
read_constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $source_build/6_final.spef

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [lsort -unique $clock_ports] {
  if {$port ni $::views_undriven_clock_ports} {
    error "views: clock port $port kept a driving cell"
  }
}
puts "views: no driving cell on [lsort -unique $::views_undriven_clock_ports]"
report_clock_latency -digits 1 > $build/reports/views_latency_$corner.rpt

# Port-to-register latency that the top balances against: earliest, mean
# and latest over the clk_core registers and register-file clock pins
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
  lappend latencies [expr {1e12 * [dict get $corners $corner]}]
}
set channel [open $views/${design}_latency_$corner.txt w]
puts $channel [format "clk_core %.1f %.1f %.1f" [tcl::mathfunc::min {*}$latencies] \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
close $channel

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  file copy -force $source_build/6_final.v $views/$design.v
  file copy -force $source_build/6_final.spef $views/$design.spef
  file copy -force $source_build/6_final.gds $views/$design.gds
}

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

# The model counts an input's driving cell into every arc from that input,
# while the top times its own driver of the pin as well. On the clock port
# it moved the published latency (on R15e's bank, 170.6 ps to
# drain_data[92] with the constraints' BUFx4, 151.8 ps with a BUFx24,
# against 141.1 ps behind the top's trunk in flat timing); on the data
# inputs it shortened the hold checks and lengthened the setup checks: at
# FF, the bank's hold checks read 2.1 to 11.3 ps short (ret_in_data[102])
# and the ingress's 2.0 to 4.1 ps short, against views written without it.
# The constraints are therefore read here with no driving cell on any port
# (set_drive, which would do the same, stops the views).
rename set_driving_cell views_set_driving_cell
rename set_drive views_set_drive
set ::views_undriven_ports {}
proc set_driving_cell {args} {
  foreach port [lindex $args end] {
    lappend ::views_undriven_ports [get_full_name $port]
  }
}
proc set_drive {args} {
  error "views: set_drive in the constraints, which the model would count into every arc"
}

read_timing_views $corner
read_db $source_build/6_final.odb
routing_layers
read_constraints
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $source_build/6_final.spef

puts "views: no driving cell on any input ([llength [lsort -unique $::views_undriven_ports]] named by the constraints' set_driving_cell)"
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

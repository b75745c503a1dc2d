# -----------------------------------------------------------------------------
# views.tcl : abstract and timing model of a placed partition
# -----------------------------------------------------------------------------
# One session per corner: with both loaded, the fast model would take the
# slow clock-to-output and hide hold at the top.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

open_stage 3_5_place_dp $corner

# Before the partition's own tree exists, its clock ports drive every sink
# over one unbuffered net per clock gate, which would put nanoseconds of
# clock-tree delay into the model. A trial tree, built in this session only
# and never saved, gives the model a latency of the kind the tree will have.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/reports/views_trial_latency_$corner.rpt

# The model would count the clock ports' driving cell into every arc
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_drive 0 [get_ports [get_full_name $source]]
  }
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

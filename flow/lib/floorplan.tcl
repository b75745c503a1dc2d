# -----------------------------------------------------------------------------
# floorplan.tcl : floorplan stage driver
# -----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/lib/common.tcl
source $root/flow/lib/pins.tcl
source $root/flow/lib/grid.tcl
source $root/flow/lib/macros.tcl

open_netlist

# Outline, macros, taps, pins, grid and keep-outs of the level
source $root/flow/$level/floorplan.tcl
routing_layers

# Constant drivers next to their loads
repair_tie_fanout [lindex $kit_tie_low 0]/[lindex $kit_tie_low 1]
repair_tie_fanout [lindex $kit_tie_high 0]/[lindex $kit_tie_high 1]

save_stage 2_1_floorplan
report_stage 2_1_floorplan

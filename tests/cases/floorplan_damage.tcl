# -----------------------------------------------------------------------------
# floorplan_damage.tcl : bank database edits the floorplan check must catch
# -----------------------------------------------------------------------------
# Turns the first register file so that its pins face away from its lane
# channel, and moves one chain input to the north edge on M5.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sram [$block findInst [lindex [instances_of fakeregfile_128x64] 0]]
set origin [$sram getLocation]
$sram setPlacementStatus PLACED
$sram setOrient [expr {[$sram getOrient] eq "MY" ? "R0" : "MY"}]
$sram setLocation {*}$origin
$sram setPlacementStatus FIRM

place_pin -pin_name beat_in_acc_valid -layer M5 -location {50.0 100.0} \
  -pin_size {0.024 0.5} -force_to_die_boundary

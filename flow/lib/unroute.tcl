# -----------------------------------------------------------------------------
# unroute.tcl : an ECO's placement without its wires, for the route stages
# -----------------------------------------------------------------------------
# Reads the routed ECO database of ECO_SOURCE, takes the fill out and every
# wire but the supplies', and writes the placement as this build's last
# stage before global route (4_2_shift), so that flow/lib/route.tcl routes
# it anew: global route, detailed route from fresh pin access, and the
# final stage. The tree's non-default rules stay on their nets.
#
# Run R20u's hold round left 256 routing faults after a retry on DRT-1231
# in its own session, and a route round on those faults (R20v) met DRT-1231
# again on other untouched pins; the flow's full routes of the same top
# (R19, R20) never did.

source $::env(FLOW_ROOT)/flow/lib/common.tcl

set source_build $::env(ECO_SOURCE)
read_db $source_build/6_final.odb
set block [ord::get_db_block]
remove_fillers
set wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
# The partitions stand fixed, as the flow placed them (the ECO's unlock at
# its end had left them PLACED, which the final stage's checks refuse: run
# R20w, whose final stage ran after the same command on its route)
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
    incr blocks
  }
}
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
puts "unroute: $wires nets lose their wires; [llength [$block getInsts]] cells placed as in $source_build, $blocks partitions fixed"
save_stage 4_2_shift

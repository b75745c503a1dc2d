# route_fault_damage.tcl : one routing fault added to a clean routed database
# (a short on M2 between the first two signal nets, without a shape), for make
# route-faults-fails: the route fault check must then count one fault.
set block [ord::get_db_block]
set category [odb::dbMarkerCategory_createOrReplace $block DRC]
set sub [odb::dbMarkerCategory_createOrReplace $category Short]
set marker [odb::dbMarker_create $sub]
set named 0
foreach net [$block getNets] {
  if {![$net isSpecial] && $named < 2} {
    $marker addSource $net
    incr named
  }
}
$marker setTechLayer [[ord::get_db_tech] findLayer M2]

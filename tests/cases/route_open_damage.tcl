# route_open_damage.tcl : one signal net's wire taken off a clean routed
# database, for make route-faults-fails: the check must then name one net
# without wire.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "route open damage: [$net getName] loses its wire"
    break
  }
}

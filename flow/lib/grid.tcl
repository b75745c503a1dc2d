# -----------------------------------------------------------------------------
# grid.tcl : supply connections and power grids
# -----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Partition grid: M1 rails, M5 and M6 straps, supply pins on M6. The register
# files take their M4 supply bars onto the M5 straps that cross them.
proc partition_grid {strap_pitch} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  if {[llength $::macro_masters]} {
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::macro_masters \
      -halo {0.5 0.5 0.5 0.5}
    add_pdn_connect -grid macros -layers {M4 M5}
  }

  pdngen
}

# Top grid: M1 rails with M5 and M6 straps for the top's own rows, M7 straps
# that join the partitions' M6 supply pins, and M8 and M9 meshes with the
# supply pins on M9. Via pitches follow the deck's cut spacing on V6 and V8.
proc top_grid {blocks} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.000
  add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.000
  add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 4.000
  add_pdn_connect -grid core -layers {M1 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  set masters {}
  foreach inst $blocks {
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[$master getName] ni $masters} {
      lappend masters [$master getName]
    }
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $masters \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  pdngen
}

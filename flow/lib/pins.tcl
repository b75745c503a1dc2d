# -----------------------------------------------------------------------------
# pins.tcl : port placement by edge, span and layer
# -----------------------------------------------------------------------------

# Ports whose names match any of the patterns, bus bits in numeric order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Ports in the order of the pattern list, each group in bit order
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [ports_matching [list $pattern]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc track_nearest {layer_name axis target} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set index [expr {round(($target * $dbu - $origin) / double($pitch))}]
  return [expr {($origin + $index * $pitch) / double($dbu)}]
}

# Pin shape: the layer's width across, and long enough for its minimum area
proc pin_size {layer_name edge} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(4.0 * $width, [$layer getArea] / $width)}]
  if {$edge in {west east}} {
    return [list $length $width]
  }
  return [list $width $length]
}

# Pin slot: index of count spread evenly over [low, high] um along an edge,
# the layers taken in turn, on the nearest track of its layer
proc edge_slot {index count edge layers low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($high - $low) / double($count)}]
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set along [expr {$low + ($index + 0.5) * $step}]
  switch $edge {
    west  { set location [list [expr {[$die xMin] / double($dbu)}] [track_nearest $layer y $along]] }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] [track_nearest $layer y $along]] }
    south { set location [list [track_nearest $layer x $along] [expr {[$die yMin] / double($dbu)}]] }
    north { set location [list [track_nearest $layer x $along] [expr {[$die yMax] / double($dbu)}]] }
  }
  return [list $layer $location]
}

proc place_pin_at {port edge slot} {
  lassign $slot layer location
  place_pin -pin_name $port -layer $layer -location $location \
    -pin_size [pin_size $layer $edge] -force_to_die_boundary -placed_status
}

proc place_edge_pins {ports edge layers low high} {
  set count [llength $ports]
  set index 0
  foreach port $ports {
    place_pin_at $port $edge [edge_slot $index $count $edge $layers $low $high]
    incr index
  }
}

# -----------------------------------------------------------------------------
# Chain ports
# -----------------------------------------------------------------------------
# One order for the chain ports of every partition, written out from the
# chain fields, so that a partition without return ports still puts its
# beat ports at the heights of a bank's.

set chain_fields {
  beat acc_valid 1   beat acc_hop 2     beat acc_ctx 4   beat acc_row 3
  beat acc_first 1   beat drn_valid 1   beat drn_hop 2   beat drn_ctx 4
  beat drn_row 3     beat drn_last 1    beat drn_nodata 1 beat drn_cpl 34
  beat acc_data 256
  ret valid 1        ret nodata 1       ret last 1       ret ctx 4
  ret cpl 34         ret data 256
}

# Chain port names on one side (in or out), in edge order
proc chain_ports {side} {
  set names {}
  foreach {chain field width} $::chain_fields {
    set base ${chain}_${side}_$field
    if {$width == 1} {
      lappend names $base
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$base\[$bit\]"
      }
    }
  }
  return $names
}

# Place those chain ports that the block has, each at its slot in the full order
proc place_chain_pins {side edge layers low high} {
  set block [ord::get_db_block]
  set names [chain_ports $side]
  set count [llength $names]
  set index 0
  set placed 0
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      place_pin_at $name $edge [edge_slot $index $count $edge $layers $low $high]
      incr placed
    }
    incr index
  }
  return $placed
}


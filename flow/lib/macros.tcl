# -----------------------------------------------------------------------------
# macros.tcl : macro queries, placement and keep-outs
# -----------------------------------------------------------------------------

# Instances of a master, in name order (generate indices sort numerically)
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Lower-left corner on the site grid in x and on a common multiple of the row
# height and the M4 pitch in y (2.16 um), so that the register-file pins,
# which are all on M4, stay on track. Then fixed.
set macro_y_grid 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc place_fixed {inst_name x y orientation} {
  set x [snap $x $::kit_site_width]
  set y [snap $y $::macro_y_grid]
  place_macro -macro_name $inst_name -location [list $x $y] -orientation $orientation -exact
  return [list $x $y]
}

proc inst_box_um {inst_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $inst_name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Edge of an instance that holds its signal pins (the register files have
# every pin on one side): west, east, south or north.
proc pin_edge {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set sums [dict create west 0 east 0 south 0 north 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [dict create \
      west  [expr {[$pin xMin] - [$box xMin]}] \
      east  [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] \
      north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    dict incr sums $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sums] 0]
}

# Partial placement blockage of the given width along one edge of an
# instance: placement fills it to max_density percent at most, which leaves
# room for the hold buffers that the clock stage adds next to the pins.
proc keep_out_beside {inst_name edge width max_density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [inst_box_um $inst_name] x0 y0 x1 y1
  switch $edge {
    west  { set box [list [expr {$x0 - $width}] $y0 $x0 $y1] }
    east  { set box [list $x1 $y0 [expr {$x1 + $width}] $y1] }
    south { set box [list $x0 [expr {$y0 - $width}] $x1 $y0] }
    north { set box [list $x0 $y1 $x1 [expr {$y1 + $width}]] }
  }
  lassign $box bx0 by0 bx1 by1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($bx0 * $dbu)}] [expr {round($by0 * $dbu)}] \
    [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]]
  $blockage setMaxDensity $max_density
  return $blockage
}

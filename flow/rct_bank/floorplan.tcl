# -----------------------------------------------------------------------------
# floorplan.tcl : rct_bank outline, register files, pins and grid
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# 86 um wide: the placed bank took 1,973 um2 of cells beside 2,247 um2 of
# register files, 43% of a 100 um square. Tree and hold buffers add about a
# tenth to the cells, which brings the routed bank to the 52% target here.


set die_width   86.0
set die_height  100.0
set core_margin 0.54

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------
# Four columns of two, standing in the interior. Columns 0 and 1 face each
# other across the west lane channel and hold the even register files, 2 and
# 3 face each other across the east one and hold the odd files, so that each
# lane pair sees its own four files. Columns 1 and 2 stand back to back.

set west_strip   10.0
set lane_channel 17.0

set srams [instances_of fakeregfile_128x64]
if {[llength $srams] != 8} {
  error "rct_bank: expected 8 fakeregfile_128x64 instances, found [llength $srams]"
}
set master [[ord::get_db] findMaster fakeregfile_128x64]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

set column_x0 [expr {$core_margin + $west_strip}]
set column_x1 [expr {$column_x0 + $sram_width + $lane_channel}]
set column_x2 [expr {$column_x1 + $sram_width}]
set column_x3 [expr {$column_x2 + $sram_width + $lane_channel}]
set columns [list \
  [list $column_x0 MY] \
  [list $column_x1 R0] \
  [list $column_x2 MY] \
  [list $column_x3 R0]]
set sram_pitch [expr {ceil($sram_height / $macro_y_grid) * $macro_y_grid}]
set row_y0 [expr {($die_height - 2 * $sram_pitch) / 2.0}]

# File index: column and row
set sram_slots {
  0 {0 0}   2 {0 1}   4 {1 0}   6 {1 1}
  1 {2 0}   3 {2 1}   5 {3 0}   7 {3 1}
}

dict for {index slot} $sram_slots {
  lassign $slot column row
  lassign [lindex $columns $column] x orientation
  set y [expr {[snap $row_y0 $macro_y_grid] + $row * $sram_pitch}]
  place_fixed [lindex $srams $index] $x $y $orientation
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Chain ports over the full height of the west and east edges, outputs at the
# heights of their inputs so that the wires cross the channel straight.

set chain_low  $core_margin
set chain_high [expr {$die_height - $core_margin}]
place_chain_pins in  west {M4 M6} $chain_low $chain_high
place_chain_pins out east {M4 M6} $chain_low $chain_high

# Clock, reset and scan in the middle of the south edge, under the trunk tap
set south_ports [ports_in_order {clk_core core_rst_n scan_en scan_mode scan_in* scan_out*}]
place_edge_pins $south_ports south {M5} 45.0 55.0

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "rct_bank: port [$bterm getName] has no place in the floorplan"
  }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

partition_grid 2.16 4.32

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# A strip beside each pin edge is filled to 30% at most, so that about five
# hold buffers for each register-file input find room next to its pin.

set hold_strip 4.32
foreach sram $srams {
  keep_out_beside $sram [pin_edge $sram] $hold_strip 30
}

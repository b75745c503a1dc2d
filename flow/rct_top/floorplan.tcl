# -----------------------------------------------------------------------------
# floorplan.tcl : rct_top strip, partitions, pins and grid
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# West region, ingress, four banks with 12 um channels and the east region
# along a strip, above the south channel. The partitions stand at y = 8.64 um,
# a common multiple of the row height and the M4 and M6 pitches, so that their
# chain pins fall on the top's tracks. Their x origins are multiples of
# 0.432 um (site width and M5 pitch).

set west_region  16.0
set channel      12.0
set east_region  50.0
set block_y      8.64
set die_height   112.0
set core_margin  0.54
set block_grid_x 0.432

set ingress_master [[ord::get_db] findMaster rct_ingress]
set bank_master    [[ord::get_db] findMaster rct_bank]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ingress_width [expr {[$ingress_master getWidth] / double($dbu)}]
set bank_width    [expr {[$bank_master getWidth] / double($dbu)}]

set block_x {}
set x [snap $west_region $block_grid_x]
lappend block_x $x
set x [expr {$x + $ingress_width}]
for {set k 0} {$k < 4} {incr k} {
  set x [snap [expr {$x + $channel}] $block_grid_x]
  lappend block_x $x
  set x [expr {$x + $bank_width}]
}
set east_start $x
set die_width [expr {$east_start + $east_region}]

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

set ingress [instances_of rct_ingress]
set banks   [instances_of rct_bank]
if {[llength $ingress] != 1 || [llength $banks] != 4} {
  error "rct_top: expected one rct_ingress and four rct_bank instances"
}

foreach inst [concat $ingress $banks] x $block_x {
  place_macro -macro_name $inst -location [list $x $block_y] -orientation R0 -exact
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Centre x of a partition pin, in top coordinates
proc block_pin_x {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set box [[$inst findITerm $pin_name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Link receive straight above the ingress pins of the same name
foreach port [ports_matching {lrx_*}] {
  set x [block_pin_x [lindex $ingress 0] $port]
  place_pin_at $port north [list M5 [list [track_nearest M5 x $x] $die_height]]
}

# DMA engine on the south edge under the east region, which holds the
# egress. Spread over the east half of the strip, the pins drew the egress's
# output logic into the south channel and the channel west of the last bank,
# and its wires then crossed that bank on horizontal layers that the bank
# blocks (run P6).
set south_ports [ports_in_order {eg_tvalid eg_tready eg_tlast eg_tid* eg_flush eg_tdata*
                                 cpl_valid cpl_ready cpl_data*}]
place_edge_pins $south_ports south {M5 M7} [expr {$east_start + 1.0}] [expr {$die_width - 2.0}]

# AXI4-Lite, clocks, resets and scan on the west edge, facing the clock unit
set west_ports [ports_in_order {clk_core clk_link rst_core_n rst_link_n csr_aclk csr_flush
                                csr_aw* csr_w* csr_b* csr_ar* csr_r* scan_en scan_mode
                                scan_in* scan_out*}]
place_edge_pins $west_ports west {M4 M6} 2.0 [expr {$die_height - 2.0}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "rct_top: port [$bterm getName] has no place in the floorplan"
  }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

top_grid [concat $ingress $banks]

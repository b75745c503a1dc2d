# -----------------------------------------------------------------------------
# floorplan.tcl : rct_ingress outline, bitmap file, pins and grid
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# 102 um wide: the placed partition took 4,930 um2 of cells (about 8,400
# flops, most of them in the elastic buffer and the payload delay line), 49%
# of a 108 um outline. With tree and hold buffers that makes 55% at 102 um.
# The height matches the banks, so that the chain ports line up.

set die_width   102.0
set die_height  100.0
set core_margin 0.54

initialize_floorplan -site $kit_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Bitmap register file
# -----------------------------------------------------------------------------
# West of centre, below the elastic buffer that sits under the lrx_ pins,
# mirrored so that its pin edge faces east into the context logic.

set bitmaps [instances_of fakeregfile_64x64]
if {[llength $bitmaps] != 1} {
  error "rct_ingress: expected one fakeregfile_64x64, found [llength $bitmaps]"
}
place_fixed [lindex $bitmaps 0] 24.0 20.0 MY

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 1.08 -halo_width_y 0.54

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set low  $core_margin
set high [expr {$die_height - $core_margin}]

# Beat chain on the east edge at the bank's heights
place_chain_pins out east {M4 M6} $low $high

# Link receive over the whole north edge, above the elastic buffer
set north_ports [ports_in_order {lrx_valid lrx_sop lrx_eop lrx_chunk_id* lrx_rank* lrx_slot*
                                 lrx_data* lrx_credit lrx_ready}]
place_edge_pins $north_ports north {M5} 2.0 [expr {$die_width - 2.0}]

# Register commands, link clock and link reset on the west edge, facing the
# register block and the clock unit
set west_ports [ports_in_order {clk_link link_rst_n cmd_req cmd_op* cmd_ctx* cmd_chunk* cmd_n*
                                cmd_p* cmd_addr* cmd_ack cmd_result* cmd_rdata*}]
place_edge_pins $west_ports west {M4 M6} 30.0 90.0

# Core clock, reset and scan in the middle of the south edge under the trunk
# tap, egress returns beside them
set south_ports [ports_in_order {clk_core core_rst_n scan_en scan_mode scan_in* scan_out*
                                 egr_credit egr_posted egr_posted_ctx*}]
place_edge_pins $south_ports south {M5} 48.0 60.0

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "rct_ingress: port [$bterm getName] has no place in the floorplan"
  }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

partition_grid 2.16 4.32

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# As in the bank: the strip beside the pin edge is filled to 30% at most.

keep_out_beside [lindex $bitmaps 0] [pin_edge [lindex $bitmaps 0]] 4.32 30

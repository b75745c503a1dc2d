# -----------------------------------------------------------------------------
# setup.tcl : rct_ingress design and flow settings
# -----------------------------------------------------------------------------

set design rct_ingress

set rtl_files {
  rtl/rct_pkg.sv
  rtl/rct_icg.sv
  rtl/rct_sync.sv
  rtl/rct_reset_sync.sv
  rtl/rct_sram_64x64.sv
  rtl/rct_ebuf.sv
  rtl/rct_ctx.sv
  rtl/rct_launch.sv
  rtl/rct_drain.sv
  rtl/rct_ingress.sv
}
set rtl_params [dict create LANES 4]
set sdc_file   constraints/rct_ingress.sdc

# Synthesis
set macro_masters {fakeregfile_64x64}
set keep_modules  {}
set abc_period_ps 1111

# Floorplan targets
set utilization_max_pct 55.0
set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set supply_pin_layer    M6

# Scan: two chains on clk_core, one on clk_link
set scan_chains [list \
  [dict create name core0 clock clk_core in scan_in\[0\] out scan_out\[0\]] \
  [dict create name core1 clock clk_core in scan_in\[1\] out scan_out\[1\]] \
  [dict create name link  clock clk_link in scan_in\[2\] out scan_out\[2\]] \
]

# Placement
set place_density   0.65
set setup_margin_ps 10
set hold_margin_ps  10
# Shift-mode hold repair after the tree (stage shift): the tester's ports
# have no minimum delay, and the link reset reaches every register through
# the scan bypass. At 5 ps in an ECO, one port path still missed by 14.7 ps
# at sign-off (run R5b).
set shift_hold_margin_ps 25

# Repeaters at least every 100 um, as the top's cross-strip nets need
set repair_max_wire_um 100
set repair_max_utilization 70

# -----------------------------------------------------------------------------
# setup.tcl : rct_bank design and flow settings
# -----------------------------------------------------------------------------

set design rct_bank

set rtl_files {
  rtl/rct_pkg.sv
  rtl/rct_icg.sv
  rtl/rct_sram_128x64.sv
  rtl/rct_fadd.sv
  rtl/rct_station.sv
  rtl/rct_accum.sv
  rtl/rct_round.sv
  rtl/rct_bank.sv
}
set rtl_params [dict create LANES 4]
set sdc_file   constraints/rct_bank.sdc

# Synthesis
set macro_masters {fakeregfile_128x64}
set keep_modules  {rct_fadd}
set abc_period_ps 1111

# Floorplan targets
set utilization_max_pct 52.0
set signal_layers       {M2 M6}
set clock_layers        {M4 M6}
set supply_pin_layer    M6

# Scan: three chains on clk_core
set scan_chains [list \
  [dict create name core0 clock clk_core in scan_in\[0\] out scan_out\[0\]] \
  [dict create name core1 clock clk_core in scan_in\[1\] out scan_out\[1\]] \
  [dict create name core2 clock clk_core in scan_in\[2\] out scan_out\[2\]] \
]

# Placement
set place_density 0.62
set setup_margin_ps 10
set hold_margin_ps  10

# Repeaters at least every 100 um, as the top's cross-strip nets need
set repair_max_wire_um 100
set repair_max_utilization 70

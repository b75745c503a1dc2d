# -----------------------------------------------------------------------------
# rct_top.sdc : top-level constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units: ps and fF. The mode comes from SIGNOFF_MODE (func or shift), default
# func. Without SIGNOFF_MODE the implementation flow reads this file and leaves
# scan_en free, so that the shift paths get hold repair. The partitions are
# read as their timing models here, or as netlists in a flat session.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set scan_en_free [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

source /opt/signoff/sdc.tcl

set csr_mux u_clkrst.u_clk_mux.u_mux

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Shift: clk_csr follows clk_core through the bypass mux, resets come from
  # the pins, scan muxes select scan_in, clock gates stay open
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: clk_csr comes from the divider, resets from the synchronizers
  set_case_analysis 0 [get_ports scan_mode]
  if {!$scan_en_free} {
    # Functional: scan muxes select the functional data
    set_case_analysis 0 [get_ports scan_en]
  }
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
set link_period [expr {$mode eq "shift" ? 10000.0 : 1280.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]

if {$mode eq "shift"} {
  # csr_aclk carries clk_core through the bypass mux in test
  create_generated_clock -name csr_aclk -source [get_ports clk_core] -divide_by 1 \
    [get_ports csr_aclk]
} else {
  # clk_csr is defined on the mux after the divider register, not on the
  # register's own output, where the tree builder cannot take it
  create_generated_clock -name clk_csr -source [get_ports clk_core] -divide_by 2 \
    [get_pins $csr_mux/Y]
  # The forwarded copy at the port, against which the AXI4-Lite master times
  create_generated_clock -name csr_aclk -source [get_pins $csr_mux/Y] -divide_by 1 \
    [get_ports csr_aclk]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register files sit inside the partitions and appear only in a flat
# read of both levels. They have a typical view only and carry 10%.
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files]} {
  set_timing_derate -early -cell_delay 0.90 $register_files
  set_timing_derate -late  -cell_delay 1.10 $register_files
}

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

set link_inputs  [get_ports {lrx_valid lrx_sop lrx_eop lrx_chunk_id[*] lrx_rank[*] lrx_slot[*] lrx_data[*]}]
set link_outputs [get_ports {lrx_credit lrx_ready}]
set dma_inputs   [get_ports {eg_tready cpl_ready}]
set dma_outputs  [get_ports {eg_tvalid eg_tdata[*] eg_tlast eg_tid[*] eg_flush cpl_valid cpl_data[*]}]
set csr_inputs   [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
                             csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_outputs  [get_ports {csr_flush csr_awready csr_wready csr_bvalid csr_bresp[*]
                             csr_arready csr_rvalid csr_rdata[*] csr_rresp[*]}]

# Scan ports on clk_core, except bit 14, which carries the ingress link chain
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[15]}]
set link_scan_inputs  [get_ports {scan_in[14]}]
set link_scan_outputs [get_ports {scan_out[14]}]

if {$mode eq "shift"} {
  # Tester: every data port 3.0 ns from the clock at 100 MHz, the link ports
  # and the link chain's scan ports from clk_link, the rest from clk_core.
  # Timed from clk_core, the link outputs took eleven shift hold buffers
  # each, which cost lrx_ready 258 ps of functional setup (run R10).
  set link_names {}
  foreach port [concat $link_inputs $link_scan_inputs] {
    lappend link_names [get_full_name $port]
  }
  set core_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $link_names} {
      lappend core_inputs $port
    }
  }
  set core_outputs [concat $dma_outputs $csr_outputs $core_scan_outputs]
  set_input_delay  {*}$core_outside -max 3000 $core_inputs
  set_input_delay  {*}$core_outside -min 0    $core_inputs
  set_output_delay {*}$core_outside -max 3000 $core_outputs
  set_output_delay {*}$core_outside -min 0    $core_outputs
  set_input_delay  {*}$link_outside -max 3000 [concat $link_inputs $link_scan_inputs]
  set_input_delay  {*}$link_outside -min 0    [concat $link_inputs $link_scan_inputs]
  set_output_delay {*}$link_outside -max 3000 [concat $link_outputs $link_scan_outputs]
  set_output_delay {*}$link_outside -min 0    [concat $link_outputs $link_scan_outputs]
} else {
  set_input_delay  {*}$link_outside -max 510 $link_inputs
  set_input_delay  {*}$link_outside -min 0   $link_inputs
  set_output_delay {*}$link_outside -max 510 $link_outputs
  set_output_delay {*}$link_outside -min 0   $link_outputs

  set_input_delay  {*}$core_outside -max 500 $dma_inputs
  set_input_delay  {*}$core_outside -min 0   $dma_inputs
  set_output_delay {*}$core_outside -max 500 $dma_outputs
  set_output_delay {*}$core_outside -min 0   $dma_outputs

  # AXI4-Lite against csr_aclk at its pin
  set_input_delay  -clock csr_aclk -max 1110 $csr_inputs
  set_input_delay  -clock csr_aclk -min 0    $csr_inputs
  set_output_delay -clock csr_aclk -max 1110 $csr_outputs
  set_output_delay -clock csr_aclk -min 0    $csr_outputs

  set_input_delay  {*}$core_outside -max 500 $core_scan_inputs
  set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
  set_output_delay {*}$core_outside -max 500 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0   $core_scan_outputs
  set_input_delay  {*}$link_outside -max 500 $link_scan_inputs
  set_input_delay  {*}$link_outside -min 0   $link_scan_inputs
  set_output_delay {*}$link_outside -max 500 $link_scan_outputs
  set_output_delay {*}$link_outside -min 0   $link_scan_outputs
}

# -----------------------------------------------------------------------------
# Asynchronous inputs
# -----------------------------------------------------------------------------
# Both resets assert asynchronously. rst_core_n reaches the reset
# synchronizers of clk_core and clk_csr, and with rst_link_n, through one AND
# gate, the ingress reset synchronizers of both clocks. Each is bounded to
# one core period without clock latency and has no hold check. In shift the
# synchronizers are bypassed and the tester holds both resets with the other
# inputs, 3.0 ns from the clock.
if {$mode ne "shift"} {
  # The input delays only give the ingress's read-side synchronizer, which
  # samples the combined link reset as data, a start point; the bound is
  # the maximum delay
  set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
  set_input_delay {*}$link_outside 0 [get_ports rst_link_n]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n}]
  # Asynchronous reset assertion: no hold relation to any clock
  set_false_path -hold -from [get_ports {rst_core_n rst_link_n}]

  # The ingress's timing model checks the combined link reset against both
  # clocks, at its read-side synchronizer and its link-side reset flops, and
  # the same one-period bound applies here as inside. The pin exists as a
  # leaf pin only where the ingress is read as its model.
  set ingress_link_reset [get_pins -quiet u_ingress/link_rst_n]
  if {[llength $ingress_link_reset]} {
    set_max_delay 1111 -ignore_clock_latency -to $ingress_link_reset
    set_false_path -hold -to $ingress_link_reset
  }
}

if {$scan_en_free} {
  # Implementation only: scan_en also reaches the register block and the
  # ingress link chain, so it arrives on each clock and is timed only
  # against the clock of its capturing flop
  set_input_delay -clock clk_csr -max 500 -add_delay [get_ports scan_en]
  set_input_delay -clock clk_csr -min 0   -add_delay [get_ports scan_en]
  set_input_delay {*}$link_outside -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$link_outside -min 0   -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks {clk_csr clk_link}]
  set_false_path -from [get_clocks clk_csr]  -through [get_ports scan_en] -to [get_clocks {clk_core clk_link}]
  set_false_path -from [get_clocks clk_link] -through [get_ports scan_en] -to [get_clocks {clk_core clk_csr}]

  # Implementation only: scan_en switches in shift, where the period is 10 ns,
  # so its fanout tree gets four cycles while its hold check stays
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold  3 -from [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# rct_ingress.sdc : ingress partition constraints, func and shift modes
# -----------------------------------------------------------------------------
# Units: ps and fF. The mode comes from SIGNOFF_MODE (func or shift), default
# func. Without SIGNOFF_MODE the implementation flow reads this file and leaves
# scan_en free, so that the shift paths get hold repair.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
set scan_en_free [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period [expr {$mode eq "shift" ? 10000.0 : 1111.0}]
set link_period [expr {$mode eq "shift" ? 10000.0 : 1280.0}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period $link_period [get_ports clk_link]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_link}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_link}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_link}]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bitmap register file has a typical view only, so it carries 10% instead of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# -----------------------------------------------------------------------------
# Test control
# -----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Shift: reset synchronizers bypassed to the pin, scan muxes select scan_in,
  # clock gates stay open
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional: reset synchronizers in the path
  set_case_analysis 0 [get_ports scan_mode]
  if {!$scan_en_free} {
    # Functional: scan muxes select the functional data
    set_case_analysis 0 [get_ports scan_en]
  }
}

# -----------------------------------------------------------------------------
# Port electrical environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean register clock arrival
# -----------------------------------------------------------------------------
# Link receive: the top passes lrx_ straight from its north pins, which lie
# over this partition, through one port buffer. The top's budget of 510 ps
# plus 40 ps for that buffer and wire gives 550 ps outside.
#
# Beat chain, register commands and egress returns: registered on both sides,
# the far side being a bank station, the register block in the west region or
# the return pipeline in the south channel. As for the bank, each side keeps
# 35% of the period inside and the delays are 65% of it (722 ps).
#
# core_rst_n, scan_en and the scan ports get half of their clock's period
# outside (556 ps on clk_core, 640 ps on clk_link). The link chain is the
# third one (scan_in[2], scan_out[2]).

set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]

# The lrx_ inputs keep their hold from the clock pin, so that the delay that
# hold needs stands inside this partition. At the top the partition is read
# as its timing model, clk_link reaches no register there, and the top's
# budget counts from the clock's edge at its port: the data came 70 ps after
# the edge, the clk_link pin 44 ps, and the model asked for 147 ps of hold at
# SS (lrx_data[73], -130.0 ps in run R10); the channel ahead of the pins had
# no room for the delay (spec 9.1). The minimum delay is minus the mean
# register arrival, so the data reaches the pin with the clock's edge there.
# With one corner loaded (sign-off, the views) that is the corner's mean;
# with several (the flow) the earliest, the fast corner's, where hold binds:
# the delay that hold repair adds for it grows at the slow corner by more
# than the slow corner's later mean asks for (R11's database: 176.6 ps mean
# at SS, 91.2 ps at FF; lrx_data[73] then needs 37 ps more at FF and 43 ps
# more at SS). Before the tree the mean is 0.
set link_mean {}
foreach {corner seconds} [lindex [::clock_arrival::measure clk_link] 2] {
  set value [sta::time_sta_ui $seconds]
  if {$link_mean eq {} || $value < $link_mean} {
    set link_mean $value
  }
}
if {$link_mean eq {}} {
  set link_mean 0.0
}
# The top's port path guarantees the data 40 ps after the clock's edge at
# this pin: its port buffer and hold cells put at least 50 ps between the
# clk_link pin's arrival and the data's at FF in run R14, and the top's
# sign-off holds it to this model's hold time. Counted from the pin alone,
# the delay cells that hold wanted at FF left only 25 ps of setup on the
# same inputs at SS, and 113 inputs still missed hold at FF by up to
# 27.3 ps (run R13).
# Before the tree the mean is 0, and the partition's budget allows no
# positive minimum delay: the sum is then held at 0.
set link_top_hold_ps 40.0
set link_hold_min [expr {min(0.0, -$link_mean + $link_top_hold_ps)}]

set link_inputs       [get_ports {lrx_valid lrx_sop lrx_eop lrx_chunk_id[*] lrx_rank[*] lrx_slot[*] lrx_data[*]}]
set link_outputs      [get_ports {lrx_credit lrx_ready}]
set registered_inputs [get_ports {cmd_req cmd_op[*] cmd_ctx[*] cmd_chunk[*] cmd_n[*] cmd_p[*]
                                  cmd_addr[*] egr_credit egr_posted egr_posted_ctx[*]}]
set registered_outputs [get_ports {beat_out_* cmd_ack cmd_result[*] cmd_rdata[*]}]
set core_test_inputs  [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1]}]
set link_test_inputs  [get_ports {scan_in[2]}]
set link_test_outputs [get_ports {scan_out[2]}]

if {$mode eq "shift"} {
  # Tester: every port 3.0 ns from the clock, the link ports and the link
  # chain's from clk_link, as at the top, the rest from clk_core. Timed
  # from clk_core, scan_in[2] into the link chain's first flop missed hold
  # by 16.6 ps at SS after routing (run R11), the clk_link tree at the gated
  # entry being some 84 ps later than clk_core's mean.
  set link_names {}
  foreach port [concat $link_inputs $link_test_inputs $link_outputs $link_test_outputs] {
    lappend link_names [get_full_name $port]
  }
  set core_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $link_names} {
      lappend core_inputs $port
    }
  }
  set core_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ni $link_names} {
      lappend core_outputs $port
    }
  }
  set_input_delay  {*}$core_outside -max 3000 $core_inputs
  set_input_delay  {*}$core_outside -min 0    $core_inputs
  set_output_delay {*}$core_outside -max 3000 $core_outputs
  set_output_delay {*}$core_outside -min 0    $core_outputs
  set_input_delay  {*}$link_outside -max 3000 [concat $link_inputs $link_test_inputs]
  set_input_delay  {*}$link_outside -min $link_hold_min $link_inputs
  set_input_delay  {*}$link_outside -min 0    $link_test_inputs
  set_output_delay {*}$link_outside -max 3000 [concat $link_outputs $link_test_outputs]
  set_output_delay {*}$link_outside -min 0    [concat $link_outputs $link_test_outputs]
} else {
  set_input_delay  {*}$link_outside -max 550 $link_inputs
  set_input_delay  {*}$link_outside -min $link_hold_min $link_inputs
  set_output_delay {*}$link_outside -max 550 $link_outputs
  set_output_delay {*}$link_outside -min 0   $link_outputs
  set_input_delay  {*}$core_outside -max 722 $registered_inputs
  set_input_delay  {*}$core_outside -min 0   $registered_inputs
  set_output_delay {*}$core_outside -max 722 $registered_outputs
  set_output_delay {*}$core_outside -min 0   $registered_outputs
  set_input_delay  {*}$core_outside -max 556 $core_test_inputs
  set_input_delay  {*}$core_outside -min 0   $core_test_inputs
  set_output_delay {*}$core_outside -max 556 $core_test_outputs
  set_output_delay {*}$core_outside -min 0   $core_test_outputs
  set_input_delay  {*}$link_outside -max 640 $link_test_inputs
  set_input_delay  {*}$link_outside -min 0   $link_test_inputs
  set_output_delay {*}$link_outside -max 640 $link_test_outputs
  set_output_delay {*}$link_outside -min 0   $link_test_outputs
}

# -----------------------------------------------------------------------------
# Crossings between clk_link and clk_core
# -----------------------------------------------------------------------------
# Each crossing is bounded to one core period from launch to capture,
# without clock latency, and has no hold check: the capturing side samples
# through a synchronizer or reads data that a synchronized pointer qualifies.

# link_rst_n is asynchronous: it clears the link side through the reset
# synchronizer on clk_link, and the read side samples it as data in a
# two-stage synchronizer on clk_core. The input delay only gives that first
# stage's D pin a start point; the bound is the maximum delay. In shift the
# tester holds it with the other inputs, 3.0 ns from the clock.
if {$mode ne "shift"} {
  set_input_delay {*}$link_outside 0 [get_ports link_rst_n]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports link_rst_n]
  set_false_path -hold -from [get_ports link_rst_n]
}

# Gray write pointer into its synchronizer on clk_core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_link] \
  -to [get_pins u_ebuf.u_wr_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_link] -to [get_pins u_ebuf.u_wr_sync.stage1*/D]

# Gray read pointer into its synchronizer on clk_link
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_ebuf.u_rd_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ebuf.u_rd_sync.stage1*/D]

# Core-side ready level into its synchronizer on clk_link
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] \
  -to [get_pins u_ebuf.u_ready_sync.stage1*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_ebuf.u_ready_sync.stage1*/D]

# Buffer entries, written on clk_link and read on clk_core once the
# synchronized write pointer shows them, at least two core cycles later
set_max_delay 1111 -ignore_clock_latency -from [get_cells u_ebuf.entry*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_ebuf.entry*] -to [get_clocks clk_core]

if {$scan_en_free} {
  # Implementation only: scan_en also reaches the link chain, so it arrives
  # on each clock and is timed only against the clock of its capturing flop
  set_input_delay {*}$link_outside -max 640 -add_delay [get_ports scan_en]
  set_input_delay {*}$link_outside -min 0   -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_link]
  set_false_path -from [get_clocks clk_link] -through [get_ports scan_en] -to [get_clocks clk_core]

  # Implementation only: scan_en switches in shift, where the period is 10 ns,
  # so its fanout tree gets four cycles while its hold check stays
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold  3 -from [get_ports scan_en]
}

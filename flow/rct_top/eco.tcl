# -----------------------------------------------------------------------------
# eco.tcl : rct_top ECO start and frozen views
# -----------------------------------------------------------------------------
# An ECO is a script on the routed database, which keeps its logic, pins and
# outline apart from sizes, buffers and the changed cones.

set eco_start_stage 6_final
set eco_keep        {logic pins outline}

# Functional repairs on the routed top (run R14): one register clock pin
# 78.7 um from its clock buffer, 90.0 ps of clock-pin slew at TT against 60
# (the next farthest stands under 45 um), and three signal pins at 322 ps of
# slew at SS against 320.
#
# The lrx_ inputs' delay cells come out and hold is repaired again against
# the ingress views of its ECO (run R14f). R14 put two to four HB4xp67 on
# each lrx_ input against the ingress model of R11; with the views of R13e
# the top's sign-off of R14e kept 69.7 ps or more of hold on them at FF,
# and the flat timing of the assembled design missed setup by 333.8 ps at
# SS on the same inputs, where these cells cost 216 to 442 ps. A hold margin
# of 15 ps also lifts u_egress's entries from bank 3's return outputs, which
# kept 6.5 ps at FF here and missed by 3.0 ps in the flat timing.
set eco_mode            func
set eco_repairs         {strip clock_far design hold}
set eco_strip_ports     {lrx_*}
set eco_strip_cells     {HB*}
set eco_clock_far_um    45
set eco_clock_buffer    BUFx8_ASAP7_75t_L
set eco_slew_margin_pct 10
set eco_setup_margin_ps 0
set eco_hold_margin_ps  15
# The AXI4-Lite ports are timed against the forwarded csr_aclk, which takes
# the slow corner's latency at the fast one in this two-corner session
# (-117.8 ps read on csr_wready at FF where sign-off, one corner at a time,
# reads R14e's +6.5 ps or more): their hold is sign-off's to judge
set eco_hold_skip       {csr_*}
# The bank's timing model gives each output its late clock-to-output delay,
# so the top reads the hold of bank 3's outputs into u_egress better than
# the flat timing does. On R19h at FF, ret_out_ctx[1] into
# u_egress.entry[2091]: the model's arc 171.4 ps from the bank's clock pin
# (0.95 early derate in), the flat netlist 148.8 ps, and the pin itself 9.8
# ps later in the model (its BUFx2 pad drives the pin's lumped 11.6 fF):
# +62.0 ps against +31.7 ps. For the repair, bank 3's early delays are
# derated so that the ECO reads those paths no better than the flat timing
# does: 0.77 reads that path as the flat run, 0.72 (set on R14f's models)
# reads it 9 ps worse. Bank 3 alone drives the egress entries.
set eco_hold_derate     {u_bank3 0.72}
# The trunk trim of the hold round (make top-eco-hold): the top's own tap
# entries read on the routed extraction as the flat timing reads them (R19:
# within 0.3 ps at every tap), and R20's west and south-channel taps came
# 594.1 to 601.4 ps, over the 595 ps limit, where the balance's corrections
# from R19 had them at 589.7 to 591.5 ps. A pad taken out brings its entry
# 17 to 22 ps earlier; 2 ps are kept under the limit.
set eco_trunk_latest_ps 593.0

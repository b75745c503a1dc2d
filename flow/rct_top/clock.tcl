# -----------------------------------------------------------------------------
# clock.tcl : rct_top clock trunk and tap targets
# -----------------------------------------------------------------------------
# A trunk in the south channel takes clk_core from the west pin to the middle
# of the strip and returns in balanced branches to each partition's clock
# port and to the two top regions. The divider takes an early tap so that the
# clk_csr sinks land near the core sinks' mean.

set trunk_max_ps         250
set tap_agreement_ps     30
set core_skew_ps         100
set core_insertion_ps    595
set csr_insertion_ps     714
set csr_to_core_mean_ps  50
# The trunk's horizontal wires run on M6 (clock layers M5 to M7)
set clock_wire_layer     M6
set clock_root_buffer    BUFx12f_ASAP7_75t_L
# The tree builder alone balanced the top's registers against the
# partitions' latency with delay buffers, to about 900 ps of insertion
# (runs R4a, R4, R4b). The trunk is therefore placed by script
# (flow/lib/trunk.tcl) and the builder runs on its tap nets only.
set clock_tree_options {}
set clock_balance      0

# Trunk: from the west pin along the south channel to a turn point near the
# middle of the strip, back east and west in spines with a node under each
# partition clock pin. BUFx12f stages of 53 um and BUFx16f stages of 80 um
# both took about 0.55 ps/um at SS on M5 estimates (trials on run R6's
# placement), and run R14 routed the trunk on M4. With the clock on M5 to M7
# and BUFx12f at most 90 um apart (trial T4 on R14's placement, global
# route), the partitions' pins came at 273 to 292 ps against 355 to 362 ps,
# and the latest sink at 611 ps against 666 ps.
# The turn stands where the two farthest taps, the ingress's clock pin (x =
# 64.4 um) and the east end (514 um), are the same length of trunk from the
# pin (514 um each): at 322 um the ingress's pin was 580 um away and its
# entry the latest, 578.6 ps at the tree stage with R15's bank views (trial
# T5); at 289 um it came at 563.5 ps, still the latest (trial T6).
set trunk_port         clk_core
set trunk_y_um         4.32
set trunk_turn_x_um    289.0
set trunk_east_end_um  514.0
set trunk_west_end_um  8.0
set trunk_step_um      90.0
set trunk_buffer       BUFx12f_ASAP7_75t_L
set trunk_tap_buffer   BUFx16f_ASAP7_75t_L
# Top register groups with a tap of their own: name x0 y0 x1 y1 (um)
set trunk_regions      {west 0 0 16.4 112 east 510.5 0 561 112}
# The divider takes an early tap: the register and the clock mux put about
# 340 ps ahead of the clk_csr registers, and the west end of the trunk came
# too late for them (trial on run R6's placement). Off the root's net it
# stood 537 ps ahead of the core mean at SS, and in shift, where it is a
# port register, sign-off allows 500 (run R10). The net after the third
# trunk buffer, some 120 um east of the pin, is two stages (66 ps at SS in
# R10) and the tap's wire back west later; the clk_csr entry's pads (16
# BUFx2 in R10) take up the difference.
set trunk_group_nodes  {divider trunk_net_2}
# Each early entry gets pads, one at a time, each the slowest of these
# buffers that does not take it past the latest entry by more than the
# tolerance; rounds repeat while the latest entry moves
set trunk_tolerance_ps 8.0
# The balance aligns each entry's latest sink by late arrivals at SS
# (flow/lib/trunk.tcl, trunk_measure), since the insertion limit judges the
# latest sink in flat timing: with the means aligned, R19's latest sinks
# were bank 0's, 27 ps above its mean, while the top's small taps have no
# spread. Late arrivals also carry what the midway missed at the clock
# gates' taps (the east region's gates: 573.4 ps late against 531.6 ps
# midway on R19's tree stage).
set trunk_measure      latest
# The east region's clock gates on taps of at most seven gates each, in bands
# of y (trial T8: its registers 13 to 16 ps earlier at the tree stage)
set trunk_gate_tap_max 7
set trunk_pad_buffers  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_pad_max      6
# Each entry's correction to the tree stage's estimate, in ps: its latest
# sink in the flat timing of the assembled design (late arrival at SS,
# derates in) less the estimate by trunk_measure latest, without
# corrections, on the tree stage's database. Read on run R19 (make
# trunk-estimates on its 4_cts.odb, then make trunk-means on its routed top
# with the flat run of R19h, flow/lib/trunk_means.tcl); the run's record
# gives the table. The partitions come later flat than their pin plus
# published latest latency, the top's small taps earlier than the placement
# estimate of their clock wires, and the divider's clk_csr registers 42.7 ps
# earlier. The east region's gate taps of trial T8 take the figure of the
# single gate tap that R19 had.
set trunk_entry_correction_ps {
  u_bank0               13.5
  u_bank1               18.7
  u_bank2               10.4
  u_bank3               13.0
  u_ingress             11.7
  east                 -10.9
  at_trunk_west_net_0   -8.9
  at_trunk_west_net_3   -9.8
  at_trunk_west_net_4  -11.8
  at_trunk_east_net_2  -13.2
  east_gates_0           3.8
  east_gates_1           3.8
  east_gates_2           3.8
  west                 -11.4
  divider              -42.7
  at_trunk_east_net_0  -13.1
}
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A tap net's load that is a cell of that list (the csr_aclk port buffer)
# takes this cell instead, so that the builder does not skip the net
set trunk_load_buffer    BUFx6f_ASAP7_75t_L

# Global route: signal layers kept a quarter free for the detailed router,
# and more of M2 and M3, where the first bank route left most of its
# violations (end-of-line keep-out on M2 above all)
set route_layer_adjustment 0.25
set route_layer_extra      {M2 0.5 M3 0.35}

# Clock gates move to a tap within this distance of their clock pin
set clock_gate_radius_um 60
set clock_gate_tries     1

# A gated group still this early gets a buffer ahead of its gate
set clock_gate_pad_ps    12
set clock_pad_buffer     BUFx2_ASAP7_75t_L

# Hold repair may add buffers up to this share of the instances
set hold_max_buffer_percent 10

# No hold repair ahead of global route (grt_hold_skip unset). The tree
# stage's repair stopped at its limit on the AXI4-Lite ports, whose paths a
# two-corner session reads at -244 ps at FF (csr_aclk takes the slow
# corner's latency there) and a session with FF alone at +178 ps; the shift
# stage then stopped at its limit on the lrx_data inputs (-109 ps at FF,
# -61 ps left). A repair here with the csr_ ports left out put 1,354 more
# buffers ahead of the lrx_ pins, which detailed placement could not place
# (DPL-0036 on 128 cells, run R10). The lrx_ inputs need the ingress's own
# tree latency in hold at the top; see the specification, section 9.1.

# No repair at global route: the router's incremental update stopped with
# GRT-0228 (an edge's usage read 65535 at the last bank's south edge, by the
# trunk taps) during setup repair (run R6 tree trial). Timing is repaired
# after the tree, and what global route changes is judged at sign-off.
set grt_repair 0

# The divider register moves to the tap that puts the clk_csr registers on
# the core mean: mux instance and the input that the divider drives
set clock_muxes {{u_clkrst.u_clk_mux.u_mux B1}}

# Delay buffers at most on the top register tree roots
set clock_delay_max      40

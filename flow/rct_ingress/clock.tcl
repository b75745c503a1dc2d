# -----------------------------------------------------------------------------
# clock.tcl : rct_ingress clock-tree targets
# -----------------------------------------------------------------------------
# The partition builds its own tree from its clock port, with the register
# files' clock pins hung on the register tree. The sink range it publishes
# must fall inside the window that every partition shares.

set clock_tree_max_ps    300
set clock_window_ps      70
set sram_clock_lead_ps   40
set station_skew_ps      30
set clock_wire_layer     M5
set clock_root_buffer    BUFx12f_ASAP7_75t_L

# The builder's default leaves, with the tree buffers upsized until their
# loads' slew at SS is under 70 ps, as in the bank (run R9: 58.8 ps at TT).
# Leaves of at most 12 sinks over 30 um left 12 clock pins at 97.7 ps at TT
# (run R8), and default leaves without upsizing 4 pins at 66.2 ps (run R3).
set clock_tree_options {}
set clock_leaf_slew_ps 70
set clock_upsize_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_balance      1
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Global route: signal layers kept a quarter free for the detailed router,
# and more of M2 and M3, where the first bank route left most of its
# violations (end-of-line keep-out on M2 above all)
set route_layer_adjustment 0.25
set route_layer_extra      {M2 0.5 M3 0.35}

# Clock gates move to a tap within this distance of their clock pin
set clock_gate_radius_um 60
set clock_gate_tries     2

# A gated group still this early gets a buffer ahead of its gate
set clock_gate_pad_ps    12
set clock_pad_buffer     BUFx2_ASAP7_75t_L

# Hold repair may add buffers up to this share of the instances
set hold_max_buffer_percent 40

# Clock muxes behind a divider register: none here
set clock_muxes {}

# Repair at global route keeps signal slew a fifth under the Liberty limit:
# routed, 6 elastic-buffer D pins read 320.5 ps against 320 ps at SS (run R8)
set repair_slew_margin_pct 20

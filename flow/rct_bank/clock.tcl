# -----------------------------------------------------------------------------
# clock.tcl : rct_bank clock-tree targets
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

# Leaves of the builder's default size (up to 20 sinks over 50 um) left
# clock pins over the 60 ps slew limit at TT (52 pins at 82.4 ps, run R2): leaves of at most 12
# sinks over 30 um
set clock_tree_options {-sink_clustering_size 12 -sink_clustering_max_diameter 30}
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

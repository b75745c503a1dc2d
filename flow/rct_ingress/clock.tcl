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

# Released before hold repair: the strips beside the register-file pins
set release_keep_outs    1

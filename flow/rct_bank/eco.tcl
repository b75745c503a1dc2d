# -----------------------------------------------------------------------------
# eco.tcl : rct_bank ECO start and frozen views
# -----------------------------------------------------------------------------
# An ECO is a script on the routed database, which keeps its logic, pins and
# outline apart from sizes, buffers and the changed cones.

set eco_start_stage 6_final
set eco_keep        {logic pins outline}

# Functional setup repair, then hold: the delay cells that hold repair puts
# on an input port path cost 149 ps at SS, and one such path missed setup by
# 0.5 ps at sign-off (run R12)
set eco_mode            func
set eco_repairs         {setup hold}
set eco_setup_margin_ps 5
set eco_hold_margin_ps  5

# -----------------------------------------------------------------------------
# eco.tcl : rct_ingress ECO start and frozen views
# -----------------------------------------------------------------------------
# An ECO is a script on the routed database, which keeps its logic, pins and
# outline apart from sizes, buffers and the changed cones.

set eco_start_stage 6_final
set eco_keep        {logic pins outline}

# Shift-mode hold repair margin: the ports there have no minimum delay. At
# 5 ps one port path still missed by 14.7 ps at sign-off (run R5b).
set eco_hold_margin_ps 25

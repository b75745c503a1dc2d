# -----------------------------------------------------------------------------
# eco.tcl : rct_ingress ECO start and frozen views
# -----------------------------------------------------------------------------
# An ECO is a script on the routed database, which keeps its logic, pins and
# outline apart from sizes, buffers and the changed cones.

set eco_start_stage 6_final
set eco_keep        {logic pins outline}

# Functional ECO on the routed ingress (run R13): five pins at 321 ps of
# slew at FF against 320, and hold repair with the lrx_ budget of the
# constraints' 40 ps from the top
# Run R16 passed sign-off's slew limits with no ECO. The ECO's slew repair,
# with its 10% margin (and warning EST-0027, no estimated parasitics, on
# the routed database), put one buffer on it, and the router then stopped
# on DRT-1231 at a flip-flop with no new cell within 2 um (R16's ECO,
# twice). Hold repair alone remains.
set eco_mode            func
set eco_repairs         {hold}
set eco_slew_margin_pct 10
set eco_setup_margin_ps 0
set eco_hold_margin_ps  5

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
set clock_wire_layer     M5

# Kaitaia-RCT bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 0.5                  # partition share of 3% per rail; the top keeps 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]                       # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeregfile_128x64 = 2.0

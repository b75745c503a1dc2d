# Kaitaia-RCT top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                      # twice the estimate of 13,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.5                  # top share of 3% per rail; each partition keeps 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = ["clk_csr", "csr_aclk"]     # AXI4-Lite, clk_core divided by two, and its forwarded copy
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.033]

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

[[timing.port]]
name = ["lrx_*"]                   # link receive layer, clk_link
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["eg_*", "cpl_*"]           # DMA engine, clk_core
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["csr_*"]                   # AXI4-Lite, against the forwarded csr_aclk at its pin
modes = ["func"]
input_ns = [0.0, 1.110]
output_ns = [0.0, 1.110]
against = "pin"

[[timing.port]]
name = ["scan_*"]                  # chain ends that stay live in func, timed like the DMA interface
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
optional = true

[[timing.port]]
name = ["*"]                       # tester in scan shift
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_beats_per_kcycle"  # accepted beats per 1000 core cycles with a beat waiting
min = 1000

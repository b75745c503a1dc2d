# -----------------------------------------------------------------------------
# rct_bank_eco.toml : sign-off of the bank after the functional ECO
# -----------------------------------------------------------------------------

include = "signoff/rct_bank.limits.toml"
design  = "designs/rct_bank.json"
name    = "rct_bank-eco"

[files]
synth = "build/rct_bank/1_synth.v"
odb   = "build/rct_bank_eco/6_final.odb"
gds   = "build/rct_bank_eco/6_final.gds"

# The ECO resizes and adds buffers on the routed bank and changes nothing else
[frozen]
start  = "build/rct_bank/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "functional setup and hold repair on the routed bank: sizes and buffers only"

[[mode]]
name = "func"
sdc  = ["constraints/rct_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rct_bank.sdc"]

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "every partition has the same test ports; the bank has no reset synchronizer or divider for scan_mode to bypass"

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Port budgets of the partition (Kaitaia-RCT Specification, partition budgets)
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["beat_in_*", "ret_in_*", "beat_out_*", "ret_out_*"]   # chain registers of neighbouring stations
modes     = ["func"]
input_ns  = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name      = ["core_rst_n", "scan_*"]                                # reset tree and test control from the top
modes     = ["func"]
input_ns  = [0.0, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name      = ["*"]                                                   # tester in scan shift
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# -----------------------------------------------------------------------------
# Scan and power window
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps scan flops in after floorplan and stitches the chains by location after global placement"

# The workload run prints the window in which a beat is always waiting. Its
# throughput phase drives clk_link at 1 ns; the power run keeps it at the
# signed-off 1.28 ns.
[power]
workload = "test=workload +link_floor_ps=1280"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

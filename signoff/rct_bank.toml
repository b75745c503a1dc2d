# -----------------------------------------------------------------------------
# rct_bank.toml : sign-off configuration, hardened partition
# -----------------------------------------------------------------------------

include = "signoff/rct_bank.limits.toml"
design  = "designs/rct_bank.json"

[files]
synth = "build/rct_bank/1_synth.v"
odb   = "build/rct_bank/6_final.odb"
gds   = "build/rct_bank/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rct_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rct_bank.sdc"]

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

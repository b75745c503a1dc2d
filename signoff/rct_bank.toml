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

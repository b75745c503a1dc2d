# -----------------------------------------------------------------------------
# rct_top.toml : sign-off configuration, top level
# -----------------------------------------------------------------------------

include = "signoff/rct_top.limits.toml"
design  = "design.json"

[files]
synth = "build/rct_top/1_synth.v"
odb   = "build/rct_top/6_final.odb"
gds   = "build/rct_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rct_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rct_top.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Hardened partitions
# -----------------------------------------------------------------------------

[[macro]]
name = "rct_bank"

[[macro]]
name = "rct_ingress"

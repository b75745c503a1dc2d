# -----------------------------------------------------------------------------
# rct_ingress.toml : sign-off configuration, hardened partition
# -----------------------------------------------------------------------------

include = "signoff/rct_ingress.limits.toml"
design  = "designs/rct_ingress.json"

[files]
synth = "build/rct_ingress/1_synth.v"
odb   = "build/rct_ingress/6_final.odb"
gds   = "build/rct_ingress/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rct_ingress.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rct_ingress.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

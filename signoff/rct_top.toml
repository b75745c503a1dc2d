# -----------------------------------------------------------------------------
# rct_top.toml : sign-off configuration, top level
# -----------------------------------------------------------------------------

include = ["signoff/rct_top.limits.toml", "signoff/coverage.toml", "signoff/rct_top.power.toml"]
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
lef  = "build/rct_bank/views/rct_bank.lef"
gds  = "build/rct_bank/views/rct_bank.gds"
lib  = { slow = "build/rct_bank/views/rct_bank_ss.lib", typical = "build/rct_bank/views/rct_bank_tt.lib", fast = "build/rct_bank/views/rct_bank_ff.lib" }

[[macro]]
name = "rct_ingress"
lef  = "build/rct_ingress/views/rct_ingress.lef"
gds  = "build/rct_ingress/views/rct_ingress.gds"
lib  = { slow = "build/rct_ingress/views/rct_ingress_ss.lib", typical = "build/rct_ingress/views/rct_ingress_tt.lib", fast = "build/rct_ingress/views/rct_ingress_ff.lib" }

# -----------------------------------------------------------------------------
# Scan and power window
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps scan flops in after floorplan and stitches the chains by location after global placement"

# The power window and the feed points of the pad plan (specification,
# section 11.2) stand in signoff/rct_top.power.toml, which
# scripts/feed_points.py writes.

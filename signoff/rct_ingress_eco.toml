# -----------------------------------------------------------------------------
# rct_ingress_eco.toml : sign-off of the ingress after the functional ECO
# -----------------------------------------------------------------------------

include = ["signoff/rct_ingress.limits.toml", "signoff/coverage.toml"]
design  = "designs/rct_ingress.json"
name    = "rct_ingress-eco"

[files]
synth = "build/rct_ingress/1_synth.v"
odb   = "build/rct_ingress_eco/6_final.odb"
gds   = "build/rct_ingress_eco/6_final.gds"

# The ECO resizes and adds buffers on the routed ingress and changes nothing else
[frozen]
start  = "build/rct_ingress/6_final.odb"
keep   = ["logic", "pins", "outline"]
reason = "functional slew and hold repair on the routed ingress: sizes and buffers only"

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

# -----------------------------------------------------------------------------
# Port budgets of the partition (Kaitaia-RCT Specification, partition budgets)
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["lrx_*"]                                               # link receive layer, clk_link
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["cmd_*", "egr_*", "beat_out_*"]                        # registers of the top and of bank 0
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

# -----------------------------------------------------------------------------
# Crossings between clk_link and clk_core
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.rd_bin[4]", "u_ebuf.rd_gray", "u_ebuf.u_wr_sync.d"]
reason = "Gray read and write pointers of the elastic buffer, one bit changing per transfer; synthesis shares the read pointer's top bit with its binary count"

[[crossing]]
scheme = "reset"
from   = ["link_rst_n"]
to     = ["u_ebuf.u_core_rst_sync.stage1", "u_ebuf.u_link_rst_sync.stage1", "u_ebuf.u_link_rst_sync.stage2"]
reason = "the link reset asserts asynchronously on the link side and is released there through a reset synchronizer; the read side samples it through a two-stage synchronizer on clk_core, so that it asserts and releases on a clk_core edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ebuf.core_ready"]
reason = "level that falls with the read side's reset and rises once the read side has seen the write pointer at zero; on clk_link it holds the write pointer at zero while low and enables link credits; its synchronizer has no reset, so that it falls only after the read side has stopped"

[[crossing]]
scheme = "qualified"
from   = ["u_ebuf.entry"]
to     = ["rd_chunk", "rd_data", "rd_eop", "rd_rank", "rd_slot", "rd_sop"]
reason = "buffer entries are read only once the synchronized write pointer shows them written, two or more core cycles after the write"

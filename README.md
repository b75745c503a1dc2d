# Kaitaia-RCT

Kaitaia-RCT is the receive completion tracker of a scale-up AI NIC port. It
matches each arriving BF16 packet to one of 16 reduction contexts, drops
duplicates with a per-slot arrival bitmap, adds the payload into FP32 partial
sums held in four SRAM accumulation banks, and once every expected packet has
been counted streams the chunk out in BF16 and posts a completion. It is built
in ASAP7 at 900 MHz as a hierarchy: the bank partition `rct_bank` (placed four
times), the ingress and context partition `rct_ingress`, and the top
`rct_top`.

![rct_bank routed](doc/images/rct_bank.png)

*`rct_bank` routed (run R15 with its ECO R15e): 86 x 100 um, eight 128x64 register files in four
columns, add lanes between them, chain ports on the west and east edges.*

![rct_ingress routed](doc/images/rct_ingress.png)

*`rct_ingress` routed (run R16 with its ECO R16e): 102 x 100 um, the bitmap
register file west of centre, the elastic buffer under the north `lrx_`
pins.*

![rct_top routed](doc/images/rct_top.png)

*`rct_top` routed (run R14 with its ECOs R14g and R14h), its M7 to M9 straps and the
cells' implant and outline layers left out of the picture: 560.2 x 112 um,
the ingress and four banks as hardened blocks, the top's west region and
the egress in the east region, the clock trunk in the south channel.*

**Status: not signed off.** Every level has been taken to GDS and through
`signoff run`, each after a functional ECO on its routed database.
`rct_bank-eco` (run R12 with its ECO R12e) and `rct_ingress-eco` (run R13
with its ECO R13e) give SIGNOFF PASS. `rct_top` (run R14 with its ECO R14g
and the ECO's slew round R14h, on those views) passes every check but the
static drop, 3.53% on VDD and 3.35% on VSS against 2.5%, which stands in
`signoff/pending`; its verdict
is SIGNOFF OPEN (see the table). Sign-off counts each SRAM at its Liberty
power plus the limits' 2 mW; with the SRAMs at the specification's figures
alone the top drops 1.35% and 1.53% (`make ir-sram`). The project's own flat
timing meets setup and hold and the flat skew limit (R14h), and its other
checks pass; only the core insertion limit is missed (open items). The RTL
is frozen at commit bcdb1ed.

The clock-tree causes of that miss are found and fixed in the flow
(`runs/2026-12-26-clock-trees.rst`), and every level has been built again by
`make` from a clean clone with them (`runs/2026-12-26-r15-r17.rst`). The
bank (R15 with its ECO R15e) gives SIGNOFF PASS, 28 checks, with views
that end 63 ps earlier (188.7 to 241.0 ps at SS). The ingress (R16, and
R16e, whose ECO found nothing to repair) gives SIGNOFF PASS, 27 and 28
checks. The top on those views (R17) routed clean; before its ECO it meets
sign-off's setup and hold, and `make flat` on it reads a core insertion of
636.6 ps at SS (R14h: 673.1 ps) and a core skew of 130.9 ps, both against
their limits: the egress's gated registers come 50 ps later than the tree
stage's estimate, while the partitions' come earlier. R17's ECO was still
running at landing, so R14h stays the top of record.

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.
Sign-off figures come from `build/signoff/NAME/report.json` of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, R13e, R14h |
| Bench runs passing | 12 of 12 | 12 of 12 at every level | R12e, R13e, R14h |
| Gate-level runs, top | every run | 24 of 24 | R14h |
| Mutants, all / control, at the top | 85% / 70% | 28 of 30 / 18 of 20 (survivors 2, 13, 105 and 109, reasons in `tb/test_plan.rst`) | R14h |
| Coverage, lines / branches | at least 90% | 100% / 100% at every level (one exclusion) | R12e, R13e, R14h |
| Setup slack at SS, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +6.4 ps / +23.2 ps / +19.2 ps (`cpl_ready` into the egress); new trees: +9.9 ps / +19.1 ps / +9.6 ps before the ECO | R12e, R13e, R14h; R15e, R16e, R17 |
| Hold slack at FF, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +6.6 ps / +7.2 ps / +13.6 ps; new trees: +7.0 ps / +6.7 ps / +9.8 ps before the ECO | R12e, R13e, R14h; R15e, R16e, R17 |
| Shift-mode setup and hold, every level | 0 or more | met (top: +5,896.5 ps setup at SS, +13.6 ps hold at FF) | R12e, R13e, R14h |
| Utilization, bank / ingress (routed) | at least 52% / 55% | 53.45% / 61.11% | `make metrics` on R12e, R13e |
| Hold-buffer area, bank / ingress / top / total | under 10% | 6.74% / 7.47% / 7.35% / 7.09% | `make metrics` on R12e, R13e, R14h |
| SLVT share, bank / ingress / top / total | at most 32% | 4.95% / 2.76% / 3.56% / 4.05% | `make metrics` on R12e, R13e, R14h |
| Published partition latency at SS | inside one 70 ps window each | bank 260.5 to 304.3 ps (R12e), ingress 192.8 to 214.8 ps (R13e); bank 188.7 to 241.0 ps (R15e), ingress 193.3 to 216.0 ps (R16e) | views |
| Top trunk, entries at SS | one window | 600.1 to 622.0 ps against 618.5 ps (placement estimate) | R14 |
| Clock-pin slew at TT | 60 ps | met at every level (ingress 49.7 ps) | R12e, R13e, R14h |
| Port-register skew, every mode | sign-off's limits | met at every level (the divider 537 ps before the core mean in shift in R10, now on a later tap) | R14h |
| Static IR drop, bank / ingress / top | 0.5% / 0.5% / 2.5% | 0.26% / 0.44% / 3.53% (VDD), 3.35% (VSS); top with the SRAMs at the specification's figures 1.35% / 1.53% | R12e, R13e, R14h; `make ir-sram` |
| DRC markers judged | 0 | 0 at every level | R12e, R13e, R14h |
| LVS and routing | pass | pass at every level | R12e, R13e, R14h |
| Scan shift, every chain | pass | all chains of both partitions and all 16 of the routed top, flat | `make scan-sim` on R12e, R13e, R14h |
| Four-state reset simulation | no X | pass | `make reset-x` |
| Flat timing, SS and FF, `func` and `shift` | no violation | met: setup +5.1 ps at SS `func` (R14e: -333.8 ps on the `lrx_` inputs), hold +5.6 ps at FF (R14h: -9.1 ps) | `make flat` on R12e, R13e, R14h |
| Flat `clk_core` skew, every core sink | 100 ps | 97.5 ps at SS, 83.7 ps at FF (R14h); 130.9 ps at SS, 100.1 ps at FF on R17 before its ECO | `make flat` on R14h; on R17, R15e, R16e |
| Insertion, `clk_core` / `clk_csr` | 595 / 714 ps | 673.1 / 665.9 ps at SS, 432.3 / 375.6 ps at FF (R14h); 636.6 / 638.8 ps at SS, 402.2 / 370.0 ps at FF on R17 before its ECO | `make flat` on R14h; on R17, R15e, R16e |
| SIGNOFF PASS at every level | required | `rct_bank-eco` R12e and R15e, `rct_ingress-eco` R13e and R16e: SIGNOFF PASS; `rct_top` R14h: SIGNOFF OPEN, 29 checks passed, `ir` open | R12e, R13e, R14h, R15e, R16e |
| `clk_csr` against the core mean | within 50 ps | 615.5 against 597.2 ps at SS, 347.9 against 376.7 ps at FF (not measured again since) | R14e |
| Power, workload | -- | 283.6 mW at TT (banks 64.65 mW each, ingress 22.8 mW); 119.0 mW with the SRAMs at the specification's figures | R14h; `make ir-sram` |

## Building and testing

The required tools are the installed `signoff` command (sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and the ASAP7 platform under `$FLOW_HOME`.

The test command is:

    make ci

It runs the case check, the bench at every level, the mutants, coverage, the
bank's flow through global placement with the floorplan and scan-plan check,
and `signoff run --early` at every level. `.ci/run` installs what it needs and
calls it. From a clean clone of commit 2a96032, at `THREADS=4`, it passed
all 11 steps in about 17 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at each level, before and after each partition's functional
ECO (`signoff/rct_bank_eco.toml`, `signoff/rct_ingress_eco.toml`; the top's
configuration judges the top after its own ECO), and then the project's own
checks, and fails if any of them fails. The partitions' views, which the
top reads, are written from their ECO databases. It takes a few hours and
runs outside CI. The own checks
cover what `signoff` does not measure:

| Target | Check | Limit |
|---|---|---|
| `make flat` | Flat timing of the assembled design, SS and FF, `func` and `shift`, with each level's netlist and parasitics; flat `clk_core` skew over every sink with register-file clock pins; insertion delay of `clk_core` and `clk_csr` | no violation; 100 ps; 595 ps and 714 ps |
| `make metrics` | Hold-buffer area per level and in total; SLVT share; utilization per partition | under 10%; at most 32%; 52% bank, 55% ingress |
| `make scan-sim` | Shift simulation through every chain at every level, flat at the top | every chain returns its pattern |
| `make reset-x` | Four-state Icarus simulation of the top RTL: no control output unknown after reset | no X |

Each has a `-fails` target that feeds it a bad input and passes only when the
check fails. The constraints set no clock-path slew limit, so no clock-slew
script is needed; sign-off's own clock-pin slew check applies.

Other targets:

| Target | What it does |
|---|---|
| `make bank-route`, `ingress-route`, `top-route` | Flow of one level to GDS |
| `make bank-views`, `ingress-views` | Partition views: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, latency |
| `make bank-eco`, `ingress-eco`, `top-eco` | Repair on the routed database in a folder of its own (bank: functional setup and hold; ingress: slew and hold; top: the `lrx_` delay cells out, hold again, a far clock pin and slew) |
| `make ir-sram` | The top's power and drop checks of `signoff` with each partition's SRAMs at the specification's figures (diagnostic) |
| `make handoff` | Hand-off views of every level under `build/handoff` (not final) |
| `make bank-lanes2-synth` | Bank synthesis at `LANES = 2`, for the cell count |
| `make lanes2-sim` | Five data runs of the bench on a `LANES = 2` copy of the RTL |
| `make model` | Murphi protocol and pipeline models (needs the `rumur` package; outside CI) |
| `make cases` | Regenerates the bench vectors from the reference model |
| `make pictures` | Layout pictures of the placed partitions (the routed pictures above came from `scripts/layout_png.py` with `hide`: `OUTLINE RVTN RVTP LVTN LVTP SLVTN SLVTP`, and `M7 M8 M9` at the top) |

`build/` holds every result and can be deleted; each stage reruns when the
content of its inputs or its thread count changes (`FLOW_DRY_RUN=1` names
the stages that would run, and runs nothing). Each level is pinned at its own
thread count in `flow/flow.mk` (bank 6, ingress and top 8), so that a stage
repeats exactly whatever `THREADS` says; R15 and R16 ran at these counts,
earlier runs at the counts that the run table gives.

## Documents

- `doc/spec.rst`: the specification and plan, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/models.rst`: the Murphi models and their findings.
- `doc/integration.rst`: notes for chip integration.
- `tb/test_plan.rst`: the bench runs and what they cover.

## Open items

- Top static drop 3.53% (VDD) and 3.35% (VSS) against 2.5% (R14e to
  R14h). The partitions' limits give the SRAMs' power for the drop as
  `macro_mw` (2 mW a 128x64, 1.2 mW a 64x64 instance), and sign-off adds it
  to the register files' own Liberty power of about 5.0 mW an instance, so
  a bank counts 64.65 mW instead of 24.75 mW. With the SRAMs at the
  specification's figures the top drops 1.35% and 1.53% (`make ir-sram`,
  specification section 11.3). The row stays pending until the limits and
  the register files' power count the SRAMs once.
- Core insertion 673.1 ps at SS against 595 ps (R14h; R14f 678.8 ps).
  Causes read on R14h (`runs/2026-12-26-clock-trees.rst`): six delay
  buffers of the tree builder (124 ps) at each bank's clock port, a gate
  re-tap that left half the bank's gates untried, the trunk routed on M4,
  and the egress 36 ps later routed than its estimate. With the first three
  fixed, the top on the new views (R17, before its ECO) reads 636.6 ps
  and a core skew of 130.9 ps at SS (`make flat`): the partitions' sinks
  come at 505.7 to 579.1 ps and the ingress's at 545.7 to 570.8 ps, but
  the egress's at 566.0 to 636.6 ps (mean 615.9 ps), 50 ps after the tree
  stage's estimate. On trial T6 the stage from the egress gates' second
  buffer level to their leaves took 68.7 ps after global route against
  46.7 ps estimated, with leaf buffers out in the south channel under
  bank 3; the trunk balance pads to the estimate, so that error goes
  straight into the insertion. The ingress's entry is the latest at the
  tree stage; its tree without the builder's chains ends 14 ps earlier
  (trial T7), not committed, since the ingress would have to be routed
  again first (`runs/2026-12-26-r15-r17.rst`).
- The ingress's sign-off run R13e read the SDC of 17c4e92; the committed SDC
  (7a0c099) holds the `lrx_` minimum delay at 0 before the tree, which
  leaves every figure after the tree unchanged (means 143.6 to 251.2 ps).
- The top chain's first flop (`eg_tdata[24]`) stands in the east region,
  far from `scan_in[15]` on the west edge; that input met its budget in
  R14e, but the stitch does not start near the port.
- The chain lengths are unbalanced (the ingress link chain holds 4,957 flops
  and the top's own 6,018, against 787 to 789 in a bank).
- Bench weakness: the link reset check leaves out the first link edge after
  the power-on reset, where two-state simulation keeps a flop's random start
  value behind a synchronizer stage that starts at 0; the asynchronous clear
  at power-on is therefore not checked there (`tb/test_plan.rst`, section 5).
- Mutant survivors: every survivor at the top (2, 13, 105, 109), in the
  ingress and in the bank (28, 97, 99, 102, 103) has a written reason in
  `tb/test_plan.rst` (section 6). The top's 93 is now caught by the drain
  under sustained load (section 3.2) and the bank's 23 by a carry near the
  top exponent (section 3.3, bank 29 of 30). The partitions' sign-off runs
  of this session used the bench before the carry case.
- Design review rows B5 and B6 (counter-only and link-reset corner cases).
- The ingress's ECO stopped twice on DRT-1231 at a flip-flop with no new
  cell within 2 um of it; the cause is not found. The ECO now reads the
  pin from the router's log and moves the new cells near it, and new ECO
  cells keep a free site on each side; the ingress's ECO repairs hold only,
  since R16 met sign-off's slew limits without it.
- `make` from a clean checkout: every level was built by `make` in a clean
  clone (R15, R16 and R17, at the pinned thread counts), the top with the
  flow of 545a690. R17's ECO, its sign-off and the hand-off views were not
  finished at landing; R14h (flow files of 58d2bef and a941b7b, ECOs with
  later scripts) stays the top of record. `FLOW_DRY_RUN=1 make TARGET`
  names the stages that a run would redo.

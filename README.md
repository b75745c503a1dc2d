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

*`rct_ingress` routed (run R25 with its ECO): 102 x 100 um, the bitmap
register file west of centre, the elastic buffer under the north `lrx_`
pins.*

![rct_top routed](doc/images/rct_top.png)

*`rct_top` routed (run R21c: R20 with its ECO R20e, the hold round R20u,
the route round R20w, then the trim and final rounds), its M7 to M9 straps and
the cells' implant and outline layers left out of the picture: 560.2 x
112 um, the ingress and four banks as hardened blocks, the top's west
region and the egress in the east region, the clock trunk in the south
channel.*

**Status: not signed off.** Four faults of the ingress partition, each
shown by a failing case, changed the RTL after its freeze: an abort of a
context whose accepted packet is still open, the read side's reset reaching
the launch registers between `clk_core` edges, a header lost undecided at a
link reset, and a header right behind a completing packet counted as a
duplicate or range drop (commits 5215a88 to b1afb6c,
`runs/2026-12-28-r25.rst`). On a replaced machine with an empty `build/`,
`make` rebuilt both partitions on that RTL (R25). The bank, whose RTL did
not change, came out byte for byte as in R23 and R24, and `rct_bank-eco`
gives SIGNOFF PASS again (29 checks). The ingress is a new layout, and `rct_ingress-eco` and `rct_ingress` give
SIGNOFF PASS (28 and 27 checks, with the figures recorded anew:
`record` is not judged in a recording run). The top has not yet been built on this RTL (R25's top had
routed with 0 violations, its ECO round routed again with 0 faults, and it was in its hold round when this was written). The last top judged by sign-off,
R21c judged again as R21v (`runs/2026-12-27-r21.rst`,
`runs/2026-12-27-r22.rst`), carries the ingress of the RTL before the
mends (bcdb1ed): SIGNOFF OPEN, 29 checks passed, and only `ir` open under
its pending row (3.53% on VDD and 3.35% on VSS against 2.5%; sign-off
counts each SRAM at its Liberty power plus the limits' 2 mW, and with the
SRAMs at the specification's figures alone the top drops 1.35% and 1.53%,
`make ir-sram`). Its figures below are R21v's. A clean `make signoff`
takes about 10 hours at the pinned thread counts, most of it in the top's
six routed rounds, and no session so far has run it to its end.

The top's clock balance was closed on its routed extraction. R20 balances
each trunk entry's latest sink by late arrivals; its ECO R20e read 601.5
ps of core insertion flat at SS, on two of the top's small taps. The hold
round R20u takes a trunk pad out above such taps (`trunk_trim`) and
repairs hold, and the route round R20w routes that placement anew by the
flow's route stages (R20u's own route had left 256 faults). R20w came 0.5
ps over (595.5 ps, on the egress tap `east_gates_1`) with one slew pin
over its limit. The trim round then reads R20w's extraction, the one that
sign-off reads, and takes one more pad out above that tap; the final round
repairs slew and hold in a new session, with the port budgets read on the
trimmed tree. Flat, R21c meets setup and hold at both corners (setup +26.4
ps at SS, hold +6.7 ps at FF), core skew (66.4 ps at SS, 59.6 ps at FF),
core insertion (593.7 ps at SS, bank 2's register file the latest sink)
and the station-register limit (18.0 ps). The plan's split of the
insertion delay between trunk and partition trees is not the design's:
the trunk reaches the partitions' ports at about 350 to 380 ps and the
top's small taps at up to 528.8 ps, against 250 ps.

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.
Sign-off figures come from `build/signoff/NAME/report.json` of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, R25 |
| Bench runs passing | 12 of 12 | 12 of 12 at every level | R25 (sign-off runs; CI at 12d7dbc) |
| Gate-level runs, top | every run | 24 of 24 (ingress 24 of 24, R25) | R21v |
| Mutants, all / control, at the top | 85% / 70% | 28 of 30 / 18 of 20 (survivors 2, 15, 104 and 108, reasons in `tb/test_plan.rst`); ingress 27 / 18, bank 30 / 16 | CI at 12d7dbc; R25 |
| Coverage, lines / branches | at least 90% | 100% / 100% at every level (one exclusion) | R25; CI at 12d7dbc |
| Setup slack at SS, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +9.9 ps / +20.0 ps / +66.9 ps | R15e and R25, R25, R21v |
| Hold slack at FF, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +7.0 ps / +6.1 ps / +12.2 ps (SS +32.8 ps; +14.3 ps with the views of 791fd46, R21c) | R15e and R25, R25, R21v |
| Shift-mode setup and hold, every level | 0 or more | met (ingress: +725.1 ps setup at SS; top: +5,927.2 ps setup at SS, +32.8 ps hold at SS, +12.2 ps at FF) | R15e, R25, R21v |
| Utilization, bank / ingress (routed) | at least 52% / 55% | 53.14% / 60.87% | `make metrics` on R15e; sign-off's `utilisation_pct` on R25 (`make metrics` needs the top's layout) |
| Hold-buffer area, bank / ingress / top / total | under 10% | 5.63% / 7.44% / 6.71% / 6.43% (ingress and total of R16e, not measured on R25) | `make metrics` on R15e, R16e, R21c |
| SLVT share, bank / ingress / top / total | at most 32% | 4.88% / 2.75% / 3.59% / 4.01% (R25's ingress: 3.3% in the flow's final report) | `make metrics` on R15e, R16e, R21c |
| Published partition latency at SS | inside one 70 ps window each | bank 161.8 to 214.2 ps, ingress 163.2 to 182.6 ps (views without the clock driver); with the driver 188.7 to 241.0 ps and 193.3 to 216.0 ps (R16e) | views of R15e, R25, R16e |
| Trunk, clock pin to any tap / taps' spread | 250 ps / 30 ps | **528.8** / **176.7** ps at SS (partitions' ports 352.1 to 382.6 ps; the top's small taps up to 528.8 ps) | `make flat` on R21c |
| Partitions' sink ranges, one window | 70 ps | 63.0 ps at SS, 59.6 ps at FF | `make flat` on R21c |
| Station registers of neighbouring partitions | 30 ps | 18.0 ps at SS (ingress to bank 0), 15.1 ps at FF | `make flat` on R21c |
| Clock-pin slew at TT | 60 ps | met at every level (ingress 42.0 ps) | R15e, R25, R21v |
| Port-register skew, every mode | sign-off's limits | met at every level (the divider 537 ps before the core mean in shift in R10, now on a later tap) | R15e, R25, R21v |
| Static IR drop, bank / ingress / top | 0.5% / 0.5% / 2.5% | 0.26% / 0.44% / **3.53%** (VDD), **3.35%** (VSS); top with the SRAMs at the specification's figures 1.35% / 1.53% | R15e, R25, R21v; `make ir-sram` on R14h |
| DRC markers judged | 0 | 0 at every level | R15e, R25, R21v |
| LVS and routing | pass | pass at every level | R15e, R25, R21v |
| Scan shift, every chain | pass | all chains of both partitions and all 16 of the routed top, flat | `scripts/scan_sim.py` on R25's partitions; `make scan-sim` on R21c |
| Four-state reset simulation | no X | pass | `make reset-x` |
| Flat timing, SS and FF, `func` and `shift` | no violation | setup +26.4 ps at SS; hold +21.7 ps at SS, +6.7 ps at FF | `make flat` on R21c, R15e, R16e |
| Flat `clk_core` skew, every core sink | 100 ps | 66.4 ps at SS, 59.6 ps at FF | `make flat` on R21c, R15e, R16e |
| Insertion, `clk_core` / `clk_csr` | 595 / 714 ps | 593.7 / 584.2 ps at SS, 370.2 / 339.8 ps at FF (R20e 601.5 ps, R20w 595.5 ps at SS) | `make flat` on R21c, R15e, R16e |
| SIGNOFF PASS at every level | required | `rct_bank-eco` SIGNOFF PASS (R15e; again R24, R25); `rct_ingress-eco` SIGNOFF PASS on the mended RTL (R25); `rct_top` R21v, on the RTL before the mends: SIGNOFF OPEN, 29 passed, `ir` open | R15e, R25, R21v |
| `clk_csr` against the core mean | within 50 ps | mean 581.5 against 561.8 ps at SS, 337.4 against 344.0 ps at FF (late arrivals, flat) | `make flat` on R21c |
| Pin sides of the top | plan's sides (scan on the west edge) | **30 of 32 scan ports on the south edge** (the partitions' chain ports); every other port on its side: `make top-floorplan-check`, 60 findings | R25 (placed top) |
| Power, workload | -- | 283.6 mW at TT (banks 64.67 mW each, ingress 22.8 mW); 119.0 mW with the SRAMs at the specification's figures | R19h; `make ir-sram` on R14h |

## Building and testing

The required tools are the installed `signoff` command (sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and the ASAP7 platform under `$FLOW_HOME`.

The test command is:

    make ci

It runs the case check, the bench at every level, the mutants, coverage, the
bank's flow through global placement with the floorplan and scan-plan check,
`signoff run --early` at every level, the routing-fault parser check, and
the four-state reset simulation with its failing copies (`make reset-x`,
`make reset-x-fails`). `.ci/run` installs what it needs and
calls it. From a clean clone of commit a5e4f4a, at `THREADS=4`, it passed
all 14 steps (636 s of steps, 10 min 37 s in all).

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at each level, before and after each partition's functional
ECO (`signoff/rct_bank_eco.toml`, `signoff/rct_ingress_eco.toml`; the top's
configuration judges the top after its own ECO), and then the project's own
checks, and fails if any of them fails. The partitions' views, which the
top reads, are written from their ECO databases. It takes about 10 hours
and runs outside CI. The own checks cover what `signoff` does not measure:

| Target | Check | Limit |
|---|---|---|
| `make flat` | Flat timing of the assembled design, SS and FF, `func` and `shift`, with each level's netlist and parasitics (every loaded net through a partition port must carry wire); flat `clk_core` skew over every sink with register-file clock pins; insertion delay of `clk_core` and `clk_csr`; the plan's trunk share: latest trunk tap, tap spread, partition window, station registers of neighbouring partitions | no violation; 100 ps; 595 ps and 714 ps; 250, 30, 70 and 30 ps |
| `make metrics` | Hold-buffer area per level and in total; SLVT share; utilization per partition | under 10%; at most 32%; 52% bank, 55% ingress |
| `make scan-sim` | Shift simulation through every chain at every level, flat at the top | every chain returns its pattern |
| `make reset-x` | Four-state Icarus simulation of the top RTL: no control output unknown after reset, and `lrx_ready` low from the power-on reset's assertion through the second `clk_link` edge after its release | no X |
| `make top-floorplan-check` | The top's placed layout against the floorplan and scan plan (`scripts/check_floorplan.tcl`, as CI runs it on the bank): pin sides and layers, macros, routing and supply layers, chains | the plan's rules |
| `make route-faults-check`, `route-faults-fails` | The detailed router's faults as markers in a routed database, and signal or clock nets without wire (`flow/lib/route_faults.tcl`), which the ECO stages and the top's route round count after their detailed route: the parser on the case reports (in CI), and the count on a routed database with one added marker and with one net's wire taken off | no fault |

Each has a `-fails` target that feeds it a bad input and passes only when the
check fails; the floorplan check's is `make floorplan-check-fails`, on the
bank. The constraints set no clock-path slew limit, so no clock-slew
script is needed; sign-off's own clock-pin slew check applies.

Other targets:

| Target | What it does |
|---|---|
| `make bank-route`, `ingress-route`, `top-route` | Flow of one level to GDS |
| `make bank-views`, `ingress-views` | Partition views: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, latency |
| `make bank-eco`, `ingress-eco`, `top-eco`, `top-eco-hold`, `top-eco-route`, `top-eco-trim`, `top-eco-final` | Repair on the routed database in a folder of its own (bank: functional setup and hold; ingress: hold; top: the `lrx_` delay cells out, hold again, far clock pins and slew, then a round on the routed ECO that takes a trunk pad out wherever a top tap's latest register comes after 593 ps, and repairs hold; `top-eco-route`, which routes that placement anew by the route stages; `top-eco-trim`, the trim again on that route's extraction; and `top-eco-final`, slew and hold in a new session, the top's layout of record) |
| `make trunk-estimates`, `trunk-means` | Each trunk entry's latest sink in a flat run's clock report against the balance's estimate on the tree stage (`trunk-estimates` makes those estimates again by the present measure): the corrections that `flow/rct_top/clock.tcl` gives the balance (`trunk-means-fails`: a cut report must stop it) |
| `make csr-corners` | The AXI4-Lite ports' worst setup and hold on a routed top stage (`CSR_STAGE`, default `6_final`) read five ways: as the route stage's report reads them (SS and FF in one session, the SPEF read once), with the SPEF read for each corner, in `func` mode, and each corner alone as sign-off reads them (diagnostic; `csr-corners-fails`: an unknown mode must stop it) |
| `make ir-sram` | The top's power and drop checks of `signoff` with each partition's SRAMs at the specification's figures (diagnostic) |
| `make top-views` | The top's LEF and SS, TT and FF Liberty, written from its layout of record (`build/rct_top_final`) |
| `make handoff` | Hand-off views of every level under `build/handoff`: GDS, LEF, Liberty, netlist, SPEF and SDC, and the top's DEF (not final) |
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
  R14h, R19e). The partitions' limits give the SRAMs' power for the drop as
  `macro_mw` (2 mW a 128x64, 1.2 mW a 64x64 instance), and sign-off adds it
  to the register files' own Liberty power of about 5.0 mW an instance, so
  a bank counts 64.67 mW instead of 24.75 mW. With the SRAMs at the
  specification's figures the top drops 1.35% and 1.53% (`make ir-sram`,
  specification section 11.3). The row stays pending until the limits and
  the register files' power count the SRAMs once.
- The plan's split of the 595 ps between the trunk (250 ps, taps within 30
  ps) and the partitions' trees (300 ps) is not the design's: the
  partitions' trees publish at most 214.2 ps, the trunk with its pads
  reaches their ports at 352.1 to 382.6 ps and the top's small taps, whose
  registers hang right behind them, at up to 528.8 ps (R21c, flat at SS:
  tap spread 176.7 ps). The partitions' sink ranges do lie in one 63.0 ps
  window and the station registers within 18.0 ps.
- The final round's hold repair keeps 40 ps of setup slack; the value was
  set once, not tuned. Run without it on R21c's trim (R21d), the round wrote
  R21c's database byte for byte, so the new reading of the port budgets on
  the trimmed tree, not the margin, kept R21's setup miss away
  (`runs/2026-12-27-r22.rst`, section 1).
- The bank's layout before its functional ECO misses setup by 0.3 ps at SS
  (R15; `make signoff-rct_bank` at 2dd895f gives the same), which the ECO's
  sizes repair (+9.9 ps, R15e). Its row in `signoff/pending` keeps that
  run open rather than failed; the key also covers `rct_bank-eco`, whose
  run passes under it.
- The flat runs before 85d9acb read every net through a partition port
  without wire (`runs/2026-12-26-r20.rst`, section 1); their skew,
  insertion and hold figures (R14h to R19h) were optimistic for the banks'
  clock and pessimistic for hold across the boundaries. The ECO's bank-3
  hold derate (0.72) was set on such readings; with the corrected flat run
  0.77 would match R19h's worst path, and 0.72 is kept as the safer value.
- The top's ECO rounds reroute every net whose pins moved, and the router
  passes over the whole top even for one net: the trim round's one net took
  52 minutes (R21c).
- GDS without a date (from 73bc540): the partitions' and the top's GDS
  streamed by `make` now differ from those that R15e's, R16e's and R19e's
  sign-off runs judged, so a new `make signoff` judges them again. R17e's
  sign-off failed `levels` because the bank's GDS had been streamed again,
  with a new date, after the bank's run.
- The ingress's sign-off run R13e read the SDC of 17c4e92; the committed SDC
  (7a0c099) holds the `lrx_` minimum delay at 0 before the tree, which
  leaves every figure after the tree unchanged (means 143.6 to 251.2 ps).
- The top chain's first flop (`eg_tdata[24]`) stands in the east region,
  far from `scan_in[15]` on the west edge; that input met its budget in
  R14e, but the stitch does not start near the port.
- The chain lengths are unbalanced (the ingress link chain holds 4,961 flops
  and the top's own 6,018, against 787 to 789 in a bank).
- The two-state bench's link reset check still leaves out the first link
  edge after the power-on reset. The four-state run (`make reset-x`) now
  checks `lrx_ready` there, with resets that start unknown and fall before
  the first clock edge, and `make reset-x-fails` shows that check failing on
  a copy whose `lrx_ready` flop clears on `clk_link` only
  (`tb/test_plan.rst`, section 2.3). Both run in CI.
- Mutant survivors: the top's (2, 15, 104, 108, CI at 12d7dbc), the
  ingress's (5, 6, 28, 93, 98) and the bank's (97, 99, 102, 103, R25) have
  written reasons in `tb/test_plan.rst` (section 6). One is open: the
  ingress's 5, the first stage of the read side's reset synchronizer never
  reset, can raise `lrx_ready` one `clk_link` cycle early after a core
  reset, and the bench does not check that cycle.
- The route stage's and the ECO stages' sessions load SS and FF together,
  and there the divided clock `clk_csr` and the forwarded `csr_aclk` take
  the other corner's delays: on R24's routed top the `csr_` ports read
  -7.5 ps of setup at SS and -51.0 ps of hold at FF in such a session, and
  +186.6 ps and +216.5 ps with one corner loaded, as sign-off loads them
  (`make csr-corners`, `runs/2026-12-27-r23-r24.rst`, section 4). The ECO
  leaves those ports' hold to sign-off; on other paths the same mixing
  puts 4 of the 435 `clk_csr` register inputs within the ECO's 15 ps hold
  margin (worst -1.5 ps) where FF alone puts none, so the ECO may add a
  few buffers there that sign-off would not ask for. The
  route stage's final report also reads the SPEF once, without a corner,
  which takes 3.4 ps of setup and 14.4 ps of hold off those paths; sign-off
  and the ECO stages read it for each corner.
- The scan ports of the partitions' 15 chains (`scan_in[14:0]`,
  `scan_out[14:0]`) stand on the top's south edge, under the partition pins
  that they join, where the plan puts every scan port on the west edge with
  the AXI4-Lite ports and clocks. From the west edge the far banks' chain
  ends missed their functional budget of 500 ps (R10: `scan_in[6]` by 82.2
  ps, `scan_out[10]` by 168.7 ps at SS). The top's floorplan check, which
  `make signoff` now runs on the top's placed layout, reports each of them
  (60 findings on R25's placed top, two for each port: edge and layer), and the row `top_floorplan_check` in `signoff/pending` keeps
  it open. A register near the west edge on each far chain end would meet
  the budget there; it has not been built.
- The read side of the elastic buffer stops loading before a write pointer
  that a link reset cleared can reach it only because `link_rst_n` reaches
  the read side's synchronizer ahead of the cleared pointer reaching
  `u_wr_sync`; the layout gives that order, but no constraint holds it. A
  core reset asserted within the one cycle after a release still reaches
  the `clk_csr` divider between edges (`runs/2026-12-28-r25.rst`, section
  2).
- DRT-1231 (a pin without access point) in the ECO's detailed route, on
  pins with no new cell near them: twice in the ingress's ECO, once in the
  top's hold round (R20t, R20u: `u_egress.entry[1732]/D`) and twice in a
  route round on R20u's faults (R20v: two `SE` pins). The cause is not
  found. A retry in the same session after it left 256 faults (R20u);
  the top's route round therefore routes the whole placement anew, which
  routed clean (R20w). The ECO stages now count the router's faults and the
  nets left without wire, and stop on any (`flow/lib/route_faults.tcl`).
  R21 and R21c met no DRT-1231.
- `make` from a clean checkout: every level was built by `make` in a clean
  clone (R15, R16 and R17 with its ECO R17e, at the pinned thread counts).
  R19 and R20 ran the top's stages by the stage commands of `make
  top-eco` and `make top-eco-hold` in a checkout of their own, on copies of
  the partitions' builds whose views alone were written again: the
  partitions' tree stage lists `flow/lib/trunk.tcl` among its inputs, so
  `make` would run the partitions' stages again. Run again at the pinned
  counts with the flow of ac0339c, both partitions' tree stages wrote R15's
  and R16's databases byte for byte (`runs/2026-12-26-r20.rst`, section
  3). Run on by `make bank-views` at f2fbbef (R15x), the bank's later
  stages, its ECO and its views came out as R15's and R15e's byte for byte,
  the GDS and SPEF files apart from their dates; the ingress's shift and
  global-route stages did too (`runs/2026-12-27-r20u-r20w.rst`, section
  4), and run on by `make ingress-views` at f52cdd3 (R16x) its later
  stages, its ECO and its views came out as R16's and R16e's, apart from
  the GDS and SPEF dates and the register file's status in the ECO's DEF
  (`runs/2026-12-27-r21.rst`, section 4). The top's rounds R20u to R21c
  ran by stage commands on copies, as R19 and R20 did. In the checkout of
  R15x and R16x, `make top-eco-final` at e94a502 (R22a) wrote the top's
  databases from floorplan to global route as R19's and R20's, byte for
  byte, and was stopped when the views changed; R22, the same target at
  2dd895f with the corrected views, is a new layout whose rounds had
  reached its hold round when this was written (the ECO round routed clean, 0 faults) (`runs/2026-12-27-r22.rst`,
  section 5). R23 and R24 ran `make` at b29cc51 on two replaced
  machines, each starting with no build: the partitions, their ECO rounds,
  views and four sign-off runs came out as before (R24: the bank's ECO
  database, netlist and models byte for byte R23's; the verdicts those of
  R15e, R15, R16e and R16), and the top's first route reproduced R22's
  report; R23 was cut in the top's tree stage and R24 in its route round,
  after an ECO round and a hold round that both routed with 0 faults
  (`runs/2026-12-27-r23-r24.rst`). `make` has not yet built the top to
  sign-off: a clean `make signoff` takes about 10 hours, more than a
  session.
  R25 ran `make` on the mended RTL on another replaced machine: the bank
  came out as R23's and R24's byte for byte, the ingress is a new layout,
  a second pass of both from global placement (after a fix to the flow's
  design checks) rewrote every database, netlist, GDS and model byte for
  byte, and the top routed with 0 violations, its ECO round routed again
  with 0 faults, and it was in its hold round at landing (`runs/2026-12-28-r25.rst`).
  `FLOW_DRY_RUN=1 make TARGET` names the stages that a run would redo.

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

*`rct_top` routed (run R29: its ECO, hold, route, trim and final rounds
by `make`, the final round's placement routed anew and mended), its M7 to M9 straps and the cells' implant and outline layers
left out of the picture: 560.2 x 112 um, the ingress and four banks as
hardened blocks, the top's west region and the egress in the east region,
the clock trunk in the south channel.*

**Status: not signed off.** The elastic buffer was mended at f188b4a (the
write pointer is cleared only behind the read side's ready flag,
*Kaitaia-RCT Specification*, section 6.1). On that RTL every level was
built by `make` (runs R27 to R29, `runs/2026-12-29-r27.rst`,
`runs/2026-12-29-r28.rst` and `runs/2026-12-30-r29.rst`). `rct_ingress-eco`
and `rct_ingress` give SIGNOFF PASS (28 and 27 checks with `--record`:
setup +23.2 ps at SS, hold +6.7 ps at FF); the bank, whose RTL did not
change, came out byte for byte as before and gives `rct_bank-eco` SIGNOFF
PASS (28) and `rct_bank` SIGNOFF OPEN (26 passed, setup -0.3 ps at SS
under its pending row; the ECO's sizes repair it). **`rct_top` gives
SIGNOFF OPEN** (R29, 29 passed), with `ir` alone open under its pending
row (3.53% on VDD and 3.35% on VSS against 2.5%; sign-off counts each SRAM
at its Liberty power plus the limits' 2 mW, and with the SRAMs at the
specification's figures alone the top drops 1.35% and 1.98%, `make
ir-sram` on R29). Every other check of the top passes: setup +48.1 ps at
SS, hold +12.6 ps at FF, no pin over the slew limit (worst 304.3 ps at
SS). The flat timing (`make flat` on R29) meets setup (+26.4 ps at SS) and
hold (+6.7 ps at FF) and the reset ports' one-period bound (+447.5 ps at
SS), and fails only on the plan's trunk figures under their row (below).

The top's clock balance holds on its routed extraction: flat at SS, R29
reads 590.8 ps of core insertion (limit 595 ps), 99.8 ps of core skew
(limit 100 ps), hold +22.5 ps (+6.7 ps at FF), and the station registers
within 21.9 ps. The trim round found no tap over 593 ps on the route
round's extraction and took no pad out (R27). The plan's split of the
insertion delay between trunk and partition trees is not the design's:
the trunk reaches the top's small taps at up to 543.6 ps, against 250 ps,
and the taps lie 198.8 ps apart (`make flat` fails on these two figures,
under the pending row `top_trunk_share`).

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.
Sign-off figures come from `build/signoff/NAME/report.json` of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, R29 |
| Bench runs passing | 12 of 12 | 12 of 12 at every level | R27, R29 (sign-off runs) |
| Gate-level runs, top | every run | 24 of 24 (ingress and bank 24 of 24) | R29 (partitions R27) |
| Mutants, all / control, at the top | 85% / 70% | 29 of 30 / 18 of 20 (survivors 2, 104 and 108, reasons in `tb/test_plan.rst`); ingress 28 / 19, bank 30 / 16 | R27, R29 |
| Coverage, lines / branches | at least 90% | 100% / 100% at every level (one exclusion) | R27, R29 |
| Setup slack at SS, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +9.9 ps / +23.2 ps / +48.1 ps | R27, R29 |
| Hold slack at FF, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +7.0 ps / +6.7 ps / +12.6 ps (top at SS +31.2 ps) | R27, R29 |
| Shift-mode setup and hold, every level | 0 or more | met (setup at SS: bank +6,620.9 ps, ingress +712.9 ps, top +5,889.5 ps) | R27, R29 |
| Utilization, bank / ingress (routed) | at least 52% / 55% | 53.14% / 61.07% | `make metrics` on R29 |
| Hold-buffer area, bank / ingress / top / total | under 10% | 5.63% / 7.55% / 6.78% / 6.47% | `make metrics` on R29 |
| SLVT share, bank / ingress / top / total | at most 32% | 4.88% / 2.72% / 4.14% / 4.09% | `make metrics` on R29 |
| Published partition latency at SS | inside one 70 ps window each | bank 161.8 to 214.2 ps, ingress 146.0 to 165.0 ps (views without the clock driver); with the driver 188.7 to 241.0 ps and 193.3 to 216.0 ps (R16e) | views of R27 (the bank's as R15e's), R16e |
| Trunk, clock pin to any tap / taps' spread | 250 ps / 30 ps | **543.6** / **198.8** ps at SS (the top's small taps; partitions' ports within 49.8 ps of each other) | `make flat` on R29 |
| Partitions' sink ranges, one window | 70 ps | 69.1 ps at SS, 53.5 ps at FF | `make flat` on R29 |
| Station registers of neighbouring partitions | 30 ps | 21.9 ps at SS (ingress to bank 0), 22.3 ps at FF | `make flat` on R29 |
| Clock-pin slew at TT | 60 ps | met at every level (bank 58.4 ps, ingress 53.3 ps, top 32.1 ps) | R27, R29 |
| Port-register skew, every mode | sign-off's limits | met at every level | R27, R29 |
| Static IR drop, bank / ingress / top | 0.5% / 0.5% / 2.5% | 0.26% / 0.44% / **3.53%** (VDD), **3.35%** (VSS); top with the SRAMs at the specification's figures 1.35% / 1.98% | R27, R29; `make ir-sram` on R29 |
| DRC markers judged | 0 | 0 at every level | R27, R29 |
| LVS and routing | pass | pass at every level | R27, R29 |
| Scan shift, every chain | pass | all chains of both partitions and all 16 of the routed top, flat | `make scan-sim` on R29 |
| Four-state reset simulation | no X | pass | `make reset-x`, CI at 352a9b7 |
| Flat timing, SS and FF, `func` and `shift` | no violation | setup +26.4 ps at SS, +197.0 ps at FF; hold +22.5 ps at SS, +6.7 ps at FF; the reset ports' one-period bound, read from the ports, +447.5 ps at SS | `make flat` on R29 |
| Flat `clk_core` skew, every core sink | 100 ps | 99.8 ps at SS, 56.5 ps at FF | `make flat` on R29 |
| Insertion, `clk_core` / `clk_csr` | 595 / 714 ps | 590.8 / 608.6 ps at SS, 361.9 / 351.2 ps at FF | `make flat` on R29 |
| SIGNOFF PASS at every level | required | `rct_bank-eco` and `rct_ingress-eco` SIGNOFF PASS (28 each), `rct_ingress` SIGNOFF PASS (27), `rct_bank` SIGNOFF OPEN (26, `slack` -0.3 ps under its row); **`rct_top` SIGNOFF OPEN**, 29 passed, `ir` open under its row | R27, R29 |
| `clk_csr` against the core mean | within 50 ps | mean 582.5 against 559.1 ps at SS, 339.6 against 341.0 ps at FF (late arrivals of the 145 `clk_csr` and 18,783 `clk_core` sinks in the flat clock report); not read on R28 or R29 | `make flat` on R26 |
| Pin sides of the top | plan's sides (scan on the west edge) | **30 of 32 scan ports on the south edge** (the partitions' chain ports); every other port on its side: `make top-floorplan-check`, 60 findings | R27 (placed top) |
| Power, workload | -- | 283.4 mW at TT (banks 64.67 mW each and ingress 22.68 mW as read on R28); 118.9 mW with the SRAMs at the specification's figures | R29; `make ir-sram` on R29 |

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
`make reset-x-fails`), and the link-reset runs on a copy of the RTL whose
read side takes the link reset one `clk_core` edge late (`make
ebuf-order`), and the listed one-line RTL faults, each of which its bench
run must catch, with a copy of the scripts that must leave one a survivor
(`make rtl-faults`, `make rtl-faults-fails`). `.ci/run` installs what it needs and
calls it. From a clean clone of commit 74b8518, at `THREADS=4`, it passed
all 17 steps (18 min 51 s in all; the mutants step 406 s of it).

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at each level, before and after each partition's functional
ECO (`signoff/rct_bank_eco.toml`, `signoff/rct_ingress_eco.toml`; the top's
configuration judges the top after its own ECO), and then the project's own
checks, and fails if any of them fails. The partitions' views, which the
top reads, are written from their ECO databases. Its builds took 3 h 20
min in R26 at the pinned thread counts, and its sign-off runs and checks about 1 h 30
min more one after another; it runs outside CI. The own checks cover what `signoff` does not measure:

| Target | Check | Limit |
|---|---|---|
| `make flat` | Flat timing of the assembled design, SS and FF, `func` and `shift`, with each level's netlist and parasitics (every loaded net through a partition port must carry wire), and the reset ports' one-period bound read from the ports (`reset_bound_wns_ps`); flat `clk_core` skew over every sink with register-file clock pins; insertion delay of `clk_core` and `clk_csr`; the plan's trunk share: latest trunk tap, tap spread, partition window, station registers of neighbouring partitions | no violation; 100 ps; 595 ps and 714 ps; 250, 30, 70 and 30 ps |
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
| `make bank-eco`, `ingress-eco`, `top-eco`, `top-eco-hold`, `top-eco-route`, `top-eco-trim`, `top-eco-repair`, `top-eco-final` | Repair on the routed database in a folder of its own (bank: functional setup and hold; ingress: hold; top: the `lrx_` delay cells out, hold again, far clock pins and slew, then a round on the routed ECO that takes a trunk pad out wherever a top tap's latest register comes after 593 ps, and repairs hold; `top-eco-route`, which routes that placement anew by the route stages; `top-eco-trim`, the trim again on that route's extraction; `top-eco-repair`, slew and hold in a new session, whose detailed route may leave faults; and `top-eco-final`, which routes that placement anew by the route stages and then routes again, in the stage `mend`, the nets at any fault left and any two-pin net routed over three times its pins' span, the latter on a guide of its own: the top's layout of record) |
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

- The top's and the ingress's SDC give the reset ports (`rst_core_n`,
  `rst_link_n`, and the ingress's `link_rst_n`) their input delay at a
  register's clock pin near the mean clock arrival, as a start point, and
  bound them to one core period with `-ignore_clock_latency`. OpenSTA keeps
  that pin's clock arrival in the launch, so sign-off bounds each reset
  tree to the period less the clock's insertion (553.7 ps of it at SS at
  the top): more tightly than the specification's one cycle (section 6.2),
  and met. `make flat` reads the bound from the ports (+447.5 ps at SS on
  R29); read from the clock arrival, R28 missed it by 106.2 ps, through
  the hold cells that the top's and the ingress's shift-mode repairs put
  on the reset inputs (510.9 ps of them on the worst path). The SDCs are
  left as they are, because every stage of every level hashes its SDC
  (`runs/2026-12-30-r29.rst`, section 2).
- Top static drop 3.53% (VDD) and 3.35% (VSS) against 2.5% (R29, as
  every top since R14e). The partitions' limits give the SRAMs' power for the drop as
  `macro_mw` (2 mW a 128x64, 1.2 mW a 64x64 instance), and sign-off adds it
  to the register files' own Liberty power of about 5.0 mW an instance, so
  a bank counts 64.67 mW instead of 24.77 mW. With the SRAMs at the
  specification's figures the top drops 1.35% and 1.98% (`make ir-sram`
  on R29, specification section 11.3). The row stays pending until the limits and
  the register files' power count the SRAMs once.
- The plan's split of the 595 ps between the trunk (250 ps, taps within 30
  ps) and the partitions' trees (300 ps) is not the design's: the
  partitions' trees publish at most 214.2 ps, and the trunk with its pads
  reaches the top's small taps, whose registers hang right behind them,
  at up to 543.6 ps (R29, flat at SS: tap spread 198.8 ps). The
  partitions' sink ranges do lie in one 69.1 ps window and the station
  registers within 21.9 ps. `make flat` fails on
  the two trunk figures, and the row `top_trunk_share` in
  `signoff/pending` keeps them open.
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
  52 minutes (R21c). In R27 and R28 the rounds took 2,290 s (ECO), 2,882 s
  (hold), 1,807 s (route), 47 s (trim, no pad out), 2,572 s (final repair)
  and 3,304 s (the route anew of the final placement with its mend); R29's
  mend, which also routed one net again on a guide of its own, took 1,425
  s.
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
- `tests/cases/rtl_faults.list` holds one-line RTL faults found outside
  sign-off's mutant draw that passed the bench until a case was added; `make
  rtl-faults` builds the bench on each and fails unless its run catches it
  (`tb/test_plan.rst`, section 6.1). Its one row, a counter clear that
  writes COMMAND_STATUS (`rtl/rct_csr.sv`, the counter-clear branch of the
  access engine), is caught by the `registers` run, which reads
  COMMAND_STATUS after a counter clear from reset and after each clear that
  follows a refused COMMAND write. The sign-off runs of record (R27, R29)
  ran the `registers` script before those reads were added; its gate-level
  run on R29's netlist has not been run with them.
- Mutant survivors: the top's (2, 104, 108) and the ingress's (6, 27, 98),
  drawn on the RTL of f188b4a, and the bank's (97, 99, 102, 103, R26) have
  written reasons in `tb/test_plan.rst` (section 6). The ingress's 5, the
  first stage of the read side's reset synchronizer never reset, is caught
  since the bench judges the rise of `lrx_ready` after each core reset
  (R26).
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
  (60 findings on R27's placed top, two for each port: edge and layer), and
  the row `top_floorplan_check` in `signoff/pending` keeps it open. A register near the west edge on each far chain end would meet
  the budget there; it has not been built.
- A core reset asserted within the one cycle after a release still reaches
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
  R21, R21c and every stage of R26 met no DRT-1231. R27 met it twice, in
  the hold round (`u_egress.entry[3291]/SE`, faults left to the route
  round, which routed clean) and in the final round
  (`u_egress.entry[2489]/SE`), whose retry left 5,738 faults
  (`runs/2026-12-29-r27.rst`, section 4). The final round's repair
  (`make top-eco-repair`) now leaves its faults, and `make top-eco-final`
  routes its placement anew; R28's repair met the same DRT-1231. That
  route anew left one short on M6 between `ret_data[779]` and `u_bank3`'s
  abstract, at the bank's edge, which its own passes did not clear; the
  stage `mend` (`flow/lib/route_mend.tcl`) routed the net again with the
  M7 tracks over the edge blocked for that route, and ended with 0 faults
  (`runs/2026-12-29-r28.rst`, section 2; again in R29).
- A global route started incrementally in a session that reads a routed
  database routes nothing ("rerouting 0 nets" for a net without wire, R29),
  so the detailed route of such a session follows each net's stored guide.
  The mend stage therefore gives a net that it reroutes for its length a
  guide of its own. The ECO stages also start the global route
  incrementally after reading their database; the nets of their new cells
  have been routed by the detailed router, but how their guides were made
  has not been read.
- `make signoff` has not run as one command to its end. R26 ran its parts
  by their own targets in a clean clone on a replaced machine with an empty
  `build/`: `make bank-views` and `make ingress-views` side by side, then
  `make top-eco-final` (3 h 20 min in all), the five sign-off runs by
  `signoff run` of the configurations that the `signoff-*` targets name
  (the partitions' at `-j 3` beside the top's flow, the top's with
  `--record` at `-j 10`), and `make top-floorplan-check`, `metrics`,
  `scan-sim`, `top-views`, `flat`, `ir-sram` and `handoff`. The bank came
  out as R23's to R25's byte for byte (`runs/2026-12-29-r26.rst`). Run
  one after another, the sign-off runs add about 1 h 30 min to the builds.
  `FLOW_DRY_RUN=1 make TARGET` names the stages that a run would redo.

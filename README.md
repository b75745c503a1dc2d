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

*`rct_bank` routed (run R9): 86 x 100 um, eight 128x64 register files in four
columns, add lanes between them, chain ports on the west and east edges.*

![rct_ingress routed](doc/images/rct_ingress.png)

*`rct_ingress` routed (run R3): 102 x 100 um, the bitmap register file west of
centre, the elastic buffer under the north `lrx_` pins.*

![rct_top](doc/images/rct_top.png)

*`rct_top` after global route (run R6): 560.2 x 112 um, the ingress and four
banks as hardened blocks, the egress in the east region, the clock trunk in
the south channel.*

**Status: not signed off.** `rct_bank` (run R9) gives SIGNOFF PASS, in a
separate checkout where the `lock` check had nothing to compare and was not
applicable; the project's own hold-buffer count reads 10.04% of its cell
area on the routed bank, against under 10%. `rct_ingress` (run R8) misses shift-mode removal and
hold at its ports, clock-pin slew and, by 0.5 ps, signal slew at six pins;
each miss stands in `signoff/pending` with its figure. The top has its
scripted clock trunk and a clean global route (run R6) on the partitions'
earlier views (runs R2 and R3); its detailed route had not finished at
landing, so it has no GDS and no sign-off run, and flat timing has not run.
The RTL is frozen at commit bcdb1ed.

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.
Sign-off figures come from `build/signoff/NAME/report.json` of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, R9 |
| Bench runs passing | 12 of 12 | 12 of 12 | R8, R9 |
| Mutants, all / control, at the top | 26 of 30 / 14 of 20 | 28 / 17 | bench of 096563f |
| Mutants at `rct_ingress` / `rct_bank` | 26 of 30 / 14 of 20 | 26 / 18; 29 / 16 | 096563f |
| Coverage, lines / branches | at least 90% | 100% / 100% at every level (one exclusion) | R8, R9 |
| Setup slack, SS, `rct_bank` / `rct_ingress` | 0 or more | +11.5 ps / +34.8 ps | R9, R8 |
| Hold slack, FF func, `rct_bank` / `rct_ingress` | 0 or more | +9.0 ps / +4.8 ps | R9, R8 |
| Shift-mode removal and hold, `rct_ingress` | 0 or more | -84.3 ps removal, -10.3 ps hold (R8); the ECO on R3 (R5b) met removal and left one hold endpoint at -14.7 ps | R8, R5b |
| Utilization, bank / ingress (routed) | 52% / 55% | 54.47% / 56.19% | `make metrics` on R9, R8 |
| Hold-buffer area, bank / ingress / top / total | under 10% | 10.04% (9.92% at the tree) / 3.25% / 4.14% (repair stopped at its limit) / 6.84% | `make metrics` on R9, R8 and R6's global-routed top |
| SLVT share, bank / ingress / top / total | at most 32% | 4.24% / 2.84% / 3.89% / 3.81% | `make metrics` on R9, R8, R6 |
| Published partition latency at SS | inside one 70 ps window | bank 261.2 to 314.8 ps (R9), ingress 190.5 to 236.2 ps (R8) | views |
| Top trunk, entries at SS | one window | 583.1 to 606.8 ps (placement estimate) | R6 |
| Static IR drop, bank / ingress | 0.5% each | 0.26% / 0.44% | R9, R8 |
| Clock-pin slew at TT | 60 ps | bank met; ingress 97.7 ps on 12 pins | R9, R8 |
| DRC markers judged | 0 | 0 bank, 0 ingress | R9, R8 |
| LVS, routing, placement, grid, equivalence, gate-level simulation | pass | pass at both partitions | R9, R8 |
| Scan shift, every chain | pass | bank 3 chains, ingress 3 chains pass on routed netlists of R2 and R3; top not run (not routed) | `make scan-sim` |
| Four-state reset simulation | no X | pass | `make reset-x` |
| Top level, clock insertion 595 ps | met | not met: bank registers up to about 642 ps at SS on the placement estimate | R6 |
| Flat timing, skew 100 ps, insertion 595 / 714 ps | met | not run: needs the routed top | `make flat` |
| SIGNOFF PASS at every level | required | `rct_bank`: SIGNOFF PASS (R9, `lock` not applicable in that checkout); `rct_ingress`: FAIL as run, because the pending list still held the old grid's rows (drop, V1.S.3), which R8 no longer fails; every check it fails now has a pending row; top not run | R9, R8 |

## Building and testing

The required tools are the installed `signoff` command (sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and the ASAP7 platform under `$FLOW_HOME`.

The test command is:

    make ci

It runs the case check, the bench at every level, the mutants, coverage, the
bank's flow through global placement with the floorplan and scan-plan check,
and `signoff run --early` at every level. `.ci/run` installs what it needs and
calls it. From a clean clone of commit 7831252, at `THREADS=3` beside other
runs, it passed all 11 steps in about 25 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at each level and then the project's own checks, and fails if
any of them fails. It takes a few hours and runs outside CI. The own checks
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
| `make handoff` | Hand-off views of every level under `build/handoff` (not final) |
| `make bank-lanes2-synth` | Bank synthesis at `LANES = 2`, for the cell count |
| `make lanes2-sim` | Five data runs of the bench on a `LANES = 2` copy of the RTL |
| `make model` | Murphi protocol and pipeline models (needs the `rumur` package; outside CI) |
| `make cases` | Regenerates the bench vectors from the reference model |
| `make pictures` | Layout pictures of the placed partitions |

`build/` holds every result and can be deleted; each stage reruns when the
content of its inputs or its thread count changes. The flow is pinned at the
thread counts of the runs (`THREADS=4` for the bank and the ingress, 6 for
the top).

## Documents

- `doc/spec.rst`: the specification and plan, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/models.rst`: the Murphi models and their findings.
- `doc/integration.rst`: notes for chip integration.
- `tb/test_plan.rst`: the bench runs and what they cover.

## Open items

- The top: detailed route of run R6 had not finished at landing (second
  optimization iteration, 24 minutes an iteration at 6 threads), so the top
  has no GDS, no sign-off run, no flat timing, flat skew or insertion and
  no scan simulation. R6 reads the views of runs R2 and R3, not those of the
  re-gridded partitions (R8, R9), and must be run again on them.
- Core insertion: the last bank's pin lies 470 um of trunk from the clock
  pin (about 0.55 ps/um at SS) and the bank's tree reaches 315 ps, so the
  595 ps limit cannot be met on this floorplan (trials T1 to T3, run R6).
- The top's hold: the flow leaves `scan_en` free, so the chain's links
  between `clk_core` and `clk_csr` registers are timed against the divided
  clock, and hold repair spent its budget there (-375 ps, flow only); the
  `lrx_` inputs into the ingress pins then stayed at -115 ps at SS (R6).
  A hold false path through every scan data pin doubled the timing time and
  was dropped; a narrower one, on the few links that change clock, is next.
- The cross-strip scan ports miss their `func` budget (`scan_in[9]` to the
  last bank, -96 ps at SS, R6).
- The ingress: shift-mode removal and hold (the ECO on R8 was still routing
  at landing), clock-pin slew (to be rerun with the bank's leaf upsizing),
  signal slew 0.5 ps over at six pins (the bank's slew margin at global
  route came after R8).
- The chain lengths are unbalanced (the ingress link chain holds 4,957 flops
  and the top's own 6,019, against 787 to 789 in a bank).
- Design review rows B5 and B6 (counter-only and link-reset corner cases).

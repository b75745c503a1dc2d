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

*`rct_ingress` routed (run R11): 102 x 100 um, the bitmap register file west
of centre, the elastic buffer under the north `lrx_` pins.*

![rct_top routed](doc/images/rct_top.png)

*`rct_top` routed (run R10), its M7 to M9 supply straps left out of the
picture: 560.2 x 112 um, the ingress and four banks as hardened blocks, the
top's west region and the egress in the east region, the clock trunk in the
south channel.*

**Status: not signed off.** Every level has been taken to GDS and through
`signoff run`. `rct_ingress` (run R11) and `rct_bank` (run R12 with its
functional ECO, sign-off name `rct_bank-eco`) give SIGNOFF PASS, each in a
separate checkout where the `lock` check had nothing to compare and was not
applicable. `rct_top` (run R10, on the views of the earlier partitions R9
and R8) gives SIGNOFF FAIL: hold at the 291 `lrx_` inputs, the cross-strip
scan ports, signal slew on `scan_mode`, one port-register skew in shift,
static drop, one short at the last bank's edge, gate-level runs from one
random start, and `levels` (its ingress is R8's). Each miss stands in
`signoff/pending` with its figure. The RTL is frozen at commit bcdb1ed.

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.
Sign-off figures come from `build/signoff/NAME/report.json` of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, R10, R11 |
| Bench runs passing | 12 of 12 | 12 of 12 at every level | R10, R11, R12e |
| Mutants, all / control, at the top | 26 of 30 / 14 of 20 | pass (survivors 2, 13 and 93 listed by the run) | R10 |
| Coverage, lines / branches | at least 90% | 100% / 100% at every level (one exclusion) | R10, R11, R12e |
| Setup slack at SS, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +6.4 ps / +46.7 ps / -82.2 ps, and -168.7 ps at the scan outputs | R12e, R11, R10 |
| Hold slack, `rct_bank` / `rct_ingress` / `rct_top` | 0 or more | +6.6 ps / +5.9 ps at FF / -130.0 ps at SS on the `lrx_` inputs | R12e, R11, R10 |
| Shift-mode removal and hold, `rct_ingress` | 0 or more | met | R11 |
| Utilization, bank / ingress (routed) | at least 52% / 55% | 53.45% / 61.02% | `make metrics` on R12e, R11 |
| Hold-buffer area, bank / ingress / top / total | under 10% | 6.74% / 7.33% / 5.53% / 6.67% | `make metrics` on R12e, R11, R10 |
| Hold-buffer area with the banks and ingress inside the top | under 10% | bank 10.04% (R9), ingress 3.25% (R8), total 7.12% | `make metrics` on R9, R8, R10 |
| SLVT share, bank / ingress / top / total | at most 32% | 4.95% / 2.61% / 3.83% / 4.04% | `make metrics` on R12e, R11, R10 |
| Published partition latency at SS | inside one 70 ps window each | bank 259.0 to 304.4 ps (R12), ingress 194.4 to 217.1 ps (R11) | views |
| Top trunk, entries at SS | one window | 595.0 to 611.1 ps (placement estimate) | R10 |
| `clk_csr` against the core mean | within 50 ps | 603.6 against 591.7 ps at SS, 329.2 against 374.4 ps at FF | R10 |
| Static IR drop, bank / ingress / top | 0.5% / 0.5% / 2.5% | 0.26% / 0.44% / 4.60% | R12e, R11, R10 |
| Clock-pin slew at TT | 60 ps | met at every level (bank 54.8 ps, ingress 50.3 ps) | R12e, R11, R10 |
| DRC markers judged | 0 | 0 at every level | R12e, R11, R10 |
| LVS and routing | pass | pass at both partitions; one short at the top | R12e, R11, R10 |
| Scan shift, every chain | pass | all 16 chains of the routed top, flat (bank 787 to 789, ingress 1,686 and 4,957, top 6,018 flops) | `make scan-sim` on R10, R9, R8 |
| Four-state reset simulation | no X | pass | `make reset-x` |
| Flat timing, SS and FF, `func` and `shift` | no violation | setup -113.2 ps at SS (scan port); hold -0.1 ps at FF func, -12.0 ps at FF shift | `make flat` on R10 |
| Flat `clk_core` skew, every core sink | 100 ps | 107.6 ps at SS, 89.9 ps at FF | `make flat` on R10 |
| Insertion, `clk_core` / `clk_csr` | 595 / 714 ps | 659.4 / 656.0 ps at SS, 425.6 / 357.4 ps at FF | `make flat` on R10 |
| SIGNOFF PASS at every level | required | `rct_ingress` R11 and `rct_bank-eco` R12e: SIGNOFF PASS (`lock` not applicable in their checkouts); `rct_top` R10: FAIL | R11, R12e, R10 |

## Building and testing

The required tools are the installed `signoff` command (sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog 13, KLayout and the ASAP7 platform under `$FLOW_HOME`.

The test command is:

    make ci

It runs the case check, the bench at every level, the mutants, coverage, the
bank's flow through global placement with the floorplan and scan-plan check,
and `signoff run --early` at every level. `.ci/run` installs what it needs and
calls it. From a clean clone of commit 4506605, at `THREADS=4`, it passed
all 11 steps in about 16 minutes.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff run` at each level (the bank also after its functional ECO,
`signoff/rct_bank_eco.toml`) and then the project's own checks, and fails if
any of them fails. The top still reads the views that `make bank-views`
writes from the bank before its ECO. It takes a few hours and runs outside CI. The own checks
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
| `make bank-eco`, `ingress-eco` | Timing repair on the routed database in a folder of its own (bank: functional setup and hold; ingress: shift hold) |
| `make handoff` | Hand-off views of every level under `build/handoff` (not final) |
| `make bank-lanes2-synth` | Bank synthesis at `LANES = 2`, for the cell count |
| `make lanes2-sim` | Five data runs of the bench on a `LANES = 2` copy of the RTL |
| `make model` | Murphi protocol and pipeline models (needs the `rumur` package; outside CI) |
| `make cases` | Regenerates the bench vectors from the reference model |
| `make pictures` | Layout pictures of the placed partitions (the routed pictures above came from `scripts/layout_png.py` with `hide`) |

`build/` holds every result and can be deleted; each stage reruns when the
content of its inputs or its thread count changes. The flow is pinned at the
thread counts of the runs (`THREADS=4` for the bank, 6 for the ingress, 8 for
the top).

## Documents

- `doc/spec.rst`: the specification and plan, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/models.rst`: the Murphi models and their findings.
- `doc/integration.rst`: notes for chip integration.
- `tb/test_plan.rst`: the bench runs and what they cover.

## Open items

- Top hold at the 291 `lrx_` inputs (-130.0 ps at SS, R10): read as its
  timing model, the ingress hides its `clk_link` registers, so the budget
  counts from the clock's edge at the pin and the inputs must cover the
  ingress's tree latency. The channel ahead of the pins has no room for that
  delay (three attempts in R10); flat timing reads +13.0 ps there. The
  ingress is to count its `lrx_` hold from its clock pin, so that the delay
  goes inside the partition.
- The cross-strip scan ports miss their `func` budget (-82.2 ps in,
  -168.7 ps out at SS, R10): the ports stand at the west edge, up to 450 um
  from the last bank.
- Top signal slew on `scan_mode` and a few long nets (762 ps against
  320 ps, R10): repair skips nets under case analysis, and the top's global
  route runs without repair (GRT-0228 in R6).
- The divider register counts as a port register in shift and sits 537 ps
  before the core mean (limit 500 ps); its tap is to move one trunk stage
  later.
- Top static drop 4.60% against 2.5% (R10).
- One short at the last bank's unconnected output pin on M6 (R10).
- Top gate-level runs fail from the second random start at 0.3 ns
  (`lrx_ready` high during the link reset), on both netlists. Probable
  cause, not yet confirmed: the link reset is low from time 0 and reaches
  the ingress's asynchronously reset `lrx_ready` register through the top's
  AND gate with no falling edge, so in two-state simulation the register
  keeps its random start value until the first `clk_link` edge.
- The top reads the views of R9 and R8, not those of the signed-off R12e and
  R11, and must be rerun on them (`levels`, and the banks' 10.04% hold area).
- Core insertion 659.4 ps at SS against 595 ps and flat skew 107.6 ps
  against 100 ps (R10): 470 um of trunk at about 0.55 ps/um plus a bank tree
  of up to 315 ps cannot meet 595 ps on this floorplan.
- Flat hold -12.0 ps at FF in shift (`rst_link_n` into the ingress's core
  reset synchronizer) and -0.1 ps at FF in `func` (`cpl_ready`).
- The bank's views still come from the bank before its ECO.
- The chain lengths are unbalanced (the ingress link chain holds 4,957 flops
  and the top's own 6,018, against 787 to 789 in a bank).
- Design review rows B5 and B6 (counter-only and link-reset corner cases).

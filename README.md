# Kaitaia-RCT

Kaitaia-RCT is the receive completion tracker of a scale-up AI NIC port. It
matches each arriving BF16 packet to one of 16 reduction contexts, drops
duplicates with a per-slot arrival bitmap, adds the payload into FP32 partial
sums held in four SRAM accumulation banks, and once every expected packet has
been counted streams the chunk out in BF16 and posts a completion. It is built
in ASAP7 at 900 MHz as a hierarchy: the bank partition `rct_bank` (placed four
times), the ingress and context partition `rct_ingress`, and the top
`rct_top`.

![rct_bank placed](doc/images/rct_bank.png)

*`rct_bank` after detailed placement (run P1): eight 128x64 register files in
four columns, add lanes between them, chain ports on the west and east edges.*

The strip is 611.7 x 112 um after the ingress grew to 108 um (run P5).

![rct_top placed](doc/images/rct_top.png)

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement exist for every level. Clock trees, routing, GDS
and the full `signoff` runs have not been done yet.

## Targets and results

Each figure names the run that produced it; `runs/runs.rst` lists the runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `beats_per_kcycle` | at least 1000 | 1000 | bench `test=workload`, B3 |
| Bench runs passing | 12 of 12 | 12 of 12 | B3 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 17 | M2 |
| Elastic-buffer read to bank 3's first write | at most 15 cycles | 15 (by design, spec 3.3) | bench |
| Bank read to write per SRAM word | at most 7 cycles | 5 | bench, pipeline model |
| Setup WNS at SS, placed, `rct_bank` | about -55 ps or better | +21.1 ps | P1 |
| Setup WNS at SS, placed, `rct_ingress` | about -55 ps or better | +28.8 ps | P4 |
| Setup WNS at SS, placed, `rct_top` | about -55 ps or better | -23.6 ps (scan_out ports) | P5 |
| Utilization, bank / ingress (routed) | 52% / 55% | 43.2% / 48.9% placed | P1, P2 |
| SLVT share | at most 32% | 4.6% bank, 3.1% ingress (placed) | P1, P2 |
| Core skew, insertion, hold buffers, IR drop | 100 ps, 595/714 ps, 10%, 3% | not measured (no clock tree yet) | |
| Flat timing, SS and FF | no violation | not run | |
| SIGNOFF PASS at every level | required | not run | |

## Building and testing

The required tools are the installed `signoff` command (sign-off: only
`SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout and the ASAP7 platform under `$FLOW_HOME`.

The test command is:

    make ci

It runs the case check, the bench at every level, the mutants, the bank's
flow through global placement with the floorplan and scan-plan check, and
`signoff run --early` at every level. `.ci/run` installs what it needs and
calls it. From a clean clone of commit 7965b13 it passed all 10 steps in
about 13 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bank-place`, `ingress-place`, `top-place` | Flow through detailed placement of one level |
| `make bank-lanes2-synth` | Bank synthesis at `LANES = 2`, for the cell count |
| `make lanes2-sim` | Five data runs of the bench on a `LANES = 2` copy of the RTL |
| `make model` | Murphi protocol and pipeline models (needs the `rumur` package; outside CI) |
| `make cases` | Regenerates the bench vectors from the reference model |
| `make pictures` | Layout pictures of the placed partitions |

`build/` holds every result and can be deleted; each stage reruns when the
content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification and plan, with floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome of requests that meet.
- `doc/design_review.rst`: review findings and their fixes.
- `doc/models.rst`: the Murphi models and their findings.
- `doc/integration.rst`: notes for chip integration.
- `tb/test_plan.rst`: the bench runs and what they cover.

## Open items

- Clock trees, routing, GDS, flat timing and all `signoff` checks beyond
  design, bench, mutants and the early constraint check.
- Partition outlines at their utilization targets, which follow RTL freeze.
- Design review rows B5 and B6 (counter-only and link-reset corner cases).
- Scan shift simulation and the four-state reset simulation are not written.

=========================================================
Runs P6, T1 to T3 and R6: the top's pins and clock trunk
=========================================================

All on the routed bank and ingress of runs R2 and R3 (their views), at 6
threads.

1. Run P6: where the top's global route stalled
===============================================

Run R4's global route had not finished after 45 minutes. A probe of five
congestion iterations on R4's placement (37 s) left 5,030 overflowing edges,
4,416 of them in gcells of capacity 0 on horizontal layers, and 3,900 of
those inside the last bank (x = 425 to 511 um). The nets there ran from
the egress's FIFO entry registers, which the placer had put in the 12 um
channel west of that bank (about 900 egress cells), to the east region,
across the bank, whose abstract blocks M1 to M6 and leaves no horizontal
layer to the top. The egress and completion pins were spread over the whole
east half of the south edge (x = 280 to 558 um), and the read side of the
FIFO followed them west.

P6 puts the 331 ``eg_`` and ``cpl_`` pins under the east region
(x = 511 to 558 um, M5 and M7 alternating). After global placement the
egress sits in the east region (5,279 cells) and the south channel under
it (430); the channel west of the last bank holds only its end caps.

2. Trials T1 to T3 of the scripted trunk
========================================

The trunk (``flow/lib/trunk.tcl``) was tried on P6's placement:

- T1, BUFx12f every 53 um, turn point at x = 322 um: a stage took 28 ps at
  SS (22 ps cell, 6 ps wire), 0.53 ps/um; the last bank's pin came at
  302 ps. Tap buffers of BUFx8 driving the clock gates of the egress, which
  the placer had left in the south channel 40 um from their registers, put
  the egress registers at 650 to 680 ps. Pads of one BUFx2 at a time
  overshot: a BUFx2 on a partition's clock pin (11.4 fF) added 46 ps, so the
  latest entry rose by about 9 ps a round and never settled.
- T2, BUFx16f every 80 um: 44 ps a stage, no faster per micron.
- T3: clock gates moved to the centre of their registers, gates given a tap
  of their own with no tree above them, the divider's tap on the root's net,
  pads chosen among four cells so as not to overshoot. The latest entry
  still rose by about 7 ps a round, because each entry could end up to the
  tolerance past it; the committed form fixes the target at the first
  round's latest entry and accepts half the tolerance past it.

The partition pins' insertion cannot come under the 595 ps limit on this
floorplan: the last bank's pin lies 470 um of trunk from the clock pin, at
about 0.55 ps/um plus the root (about 300 ps at SS), and the bank's own
tree reaches 313 ps (R2's views).

3. Run R6: the top with its trunk
=================================

R6 is the top of commit 53e2b26 (``make top-route`` at 6 threads, started
through a makefile that leaves out the partitions' view stages, so that the
views of R2 and R3 stayed in place).

The trunk took 5 stages to the turn point, 4 on the east spine and 6 on the
west, with 14 taps. Balancing padded every entry to the latest core entry of
the first round, 603.1 ps at SS on the placement estimate, with 101 pad
buffers in 4 rounds; the entries ended between 583.1 ps (the egress's clock
gates, which no pad fitted) and 606.8 ps
(``build/rct_top/reports/4_cts_taps.rpt``):

==============================  ================
Entry                           Mean at SS (ps)
==============================  ================
``u_bank0`` to ``u_bank3``      603.0 to 604.6
``u_ingress``                   604.7
East region registers           606.1
East region clock gates' groups 583.1
West region                     597.8
``clk_csr`` (divider tap)       604.1
South channel taps              592.8 to 606.8
==============================  ================

A partition's entry is its pin's arrival plus its published mean, so the
bank pins sit at about 329 ps and the bank registers reach up to about
642 ps at SS, over the 595 ps limit, as the trials foresaw.

Hold repair after the tree stopped at its limit (RSZ-0060) with 2,186
buffers, 4.1% of the top's cell area; SLVT 3.9%; utilization 78.3% with the
partitions counted. The multi-corner session still showed -455 ps of hold
at SS and -588 ps at FF. Read one corner at a time, the worst were:

- the top's scan chain where it passes from a ``clk_core`` register into a
  ``clk_csr`` one (divider to ``cmd_ctx[0]``, -375.5 ps at SS): the flow
  leaves ``scan_en`` free, so these links are timed against the divided
  clock; sign-off's ``func`` holds ``scan_en`` at 0 and its ``shift`` makes
  ``clk_csr`` equal to ``clk_core``, so neither mode has them. Hold repair
  spent its budget on them. A hold-only false path through every scan data
  pin doubled the session's timing time and was dropped;
- ``lrx_`` inputs into the ingress pins, -115.3 ps at SS and -97.7 ps at FF,
  which repair did not reach;
- setup: ``scan_in[9]`` to ``u_bank3``, -96.0 ps at SS, the cross-strip
  scan input against its 500 ps ``func`` budget.

Global route (without repair, see ``flow/rct_top/clock.tcl``) finished in
153 s with no overflow and no antenna violation. Detailed route was still
in its second optimization iteration when the session had to land (7,421
markers at the start of that iteration, 24 minutes an iteration at 6
threads); the top has no GDS and no sign-off run yet.

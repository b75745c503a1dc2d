=====================================================================
Runs R17e and R19, trial T8: where the flat clock arrivals come from
=====================================================================

R17e ran by ``make top-eco`` in the clean clone of R15 to R17 at 8 threads.
R19 ran the top's stages from its floorplan at 8 threads, in a checkout of
its own with the flow of 03c0ed6 and with copies of the partitions' builds
of R15e and R16e; only the partitions' views were written again there. T8
ran at 3 threads in another checkout. Sign-off is ``signoff run`` with
``-j 4`` (R17e) or ``-j 6`` (R19e); its figures come from
``build/signoff/NAME/report.json``. Flat figures are ``make flat``.
Excerpts: ``runs/excerpts/2026-12-26-r17e-r19.txt``.

1. R17e: the ECO on R17
=======================

The ECO (flow of 545a690) took the 188 delay cells off the ``lrx_`` inputs,
repaired slew (3 sizes, 1 buffer) and hold (881 buffers, bank 3's early
delays derated by 0.72), and routed 9,171 nets again: 5,305 s, and the
detailed router ended with no marker.

Sign-off (``signoff/rct_top.toml``, ``--record``): SIGNOFF FAIL, 27 passed.

- ``slack``: 42 of 42, setup +22.6 ps at SS, hold +14.2 ps at FF.
- ``electrical``: six pins over the 320 ps slew limit at SS, all on the net
  of ``hold5404`` (an HB4xp67 that the ECO put behind ``ret_cpl[135]``),
  worst 330.7 ps. The ECO's last slew repair read that new net without
  parasitics (EST-0027, wire load models) and saw it within its 10% margin.
- ``levels``: "rct_bank: no run of its own has judged this GDS". The bank's
  ECO ran again after its sign-off (R15e, section 2 of
  ``runs/2026-12-26-r15-r17.rst``) and wrote the same database byte for
  byte, but the GDS that it streamed again carries a new date, so its
  digest differs from the one that the bank's run judged.
- ``ir``: the pending row no longer fails, but the run is no measurement:
  without a judged bank run the four banks count 0 mW, the top draws
  24.9 mW (ingress 22.8 mW) and drops 1.21% on VDD and 1.68% on VSS.
  R14h, with the banks counted, drew 283.6 mW and dropped 3.53%. Once the
  bank's ECO sign-off had been repeated on its present GDS (SIGNOFF PASS,
  28 checks, the same figures), ``levels``, ``power`` and ``ir`` of R17e
  ran again (``--only``): ``levels`` passed, the top drew 283.6 mW and
  dropped 3.53% on VDD and 3.35% on VSS, open under the pending row.
- DRC 0, LVS, equivalence, bench, gatesim 24 of 24 and mutants passed.

``make flat`` on R17e (its own sign-off run, the bank's run before it was
repeated, whose netlist and parasitics are the same): setup +26.4 ps at SS;
hold -6.0 ps at SS and -9.3 ps at FF; core skew 130.3 ps at SS and 99.5
ps at FF; core insertion 636.0 ps at SS; ``clk_csr`` insertion 639.0 ps.
The worst hold paths are bank 3's ``ret_out_cpl`` outputs into the
egress's ``last_info`` registers (-9.3 ps at FF), which sign-off reads as
met through the bank's timing model, and the ``cpl_ready`` input into
``cpl_data[56]`` (-6.0 ps at SS, -9.2 ps at FF). That input's delay
counts from ``at_mean_arrival``, which in the flat session averages over
the partitions' registers as well; whether that is the whole difference
from sign-off's reading was not checked.

2. Two causes of the flat skew
==============================

The trunk balance reads each entry's mean clock arrival at SS: for a
partition its pin plus the mean latency that its views publish, for a tap
its sampled registers' mean, each arrival midway between early and late
(the same measure as the port budgets' ``at_mean_arrival``). ``make flat``
judges late arrivals through the partitions' own netlists and parasitics.
``flow/lib/trunk_means.tcl`` (``make trunk-means``) reads each entry's
mean over the same sinks from the flat run's clock report; on R17 before
its ECO (flat run of ``runs/2026-12-26-r15-r17.rst``):

======================  ========  ==============  ===========  ==========
Entry                   Estimate  Routed, midway  Flat (late)  Correction
======================  ========  ==============  ===========  ==========
``u_bank0``             567.5     561.9           547.5        -20.0
``u_bank1``             564.2     560.0           545.7        -18.5
``u_bank2``             566.7     559.7           552.1        -14.6
``u_bank3``             558.5     547.2           532.0        -26.5
``u_ingress``           566.8     558.3           556.5        -10.3
``east``                558.8     552.0           590.5        +31.7
``at_trunk_west_net_0`` 556.9     558.4           596.2        +39.3
``at_trunk_west_net_3`` 569.0     567.4           605.4        +36.4
``at_trunk_west_net_4`` 568.6     563.4           601.4        +32.8
``at_trunk_east_net_2`` 567.0     562.4           600.8        +33.8
``east_gates``          565.4     569.9           615.8        +50.4
``west``                568.9     564.1           601.9        +33.0
``divider``             558.7     592.3           635.8        +77.1
``at_trunk_east_net_0`` 564.0     565.5           603.7        +39.7
======================  ========  ==============  ===========  ==========

(ps at SS; estimate: the tree stage's closing balance; routed, midway: the
routed top with the flow's extraction and the partitions' views; the
divider's entry is the mean of the ``clk_csr`` registers.)

Routing itself moved the entries by -11.3 to +4.5 ps (the divider +33.6).
The rest has two causes:

- **The partitions' views counted the clock port's driving cell.** Their
  constraints give every input a BUFx4 driving cell, and ``set_drive 0``
  in the views' session left it in place: on R15e's bank the latency to
  ``drain_data[92]`` read 170.6 ps (early) with or without it, 151.8 ps
  with a BUFx24 driving cell, and 141.1 ps behind the top's trunk in the
  flat run. The published means were therefore 27 to 29 ps late, and the
  same delay sat in every arc of the timing models, which makes the top
  read hold from a partition's outputs better than the flat run does (R17
  before its ECO: hold +9.8 ps at FF in sign-off, while in the flat run
  bank 3's ``ret_out_cpl[26]`` missed by 13.7 ps into the egress). ``flow/lib/views.tcl`` now
  reads the constraints with ``set_driving_cell`` applied to the other
  inputs only; the views publish (earliest, mean, latest at SS) 161.8,
  188.1, 214.2 ps for the bank (before 188.7, 214.9, 241.0) and 164.3,
  172.9, 186.9 ps for the ingress (before 193.3, 201.9, 216.0). The
  stage stops if a clock port kept a driving cell; with the constraints'
  ``set_driving_cell`` moved ahead of ``create_clock`` it stopped ("views:
  set_driving_cell before any clock is created").
- **Late arrivals run further from the midway at the top's gated
  registers.** The clock gates' clock pins have a wide capacitance range:
  the ``east_gates`` tap (a BUFx16f driving 21 ICGx1) loads 38.0 fF early
  and 52.7 fF late, its gates' input slew is 64.0 against 88.0 ps, and the
  egress's ``entry[3637]`` arrives at 537.5 ps early and 631.6 ps late. With
  the 5% derates the top's own entries come 32 to 50 ps after their
  midway estimates, while the partitions' pins come about 20 ps after
  theirs.

3. R19: the top on the new views, balanced on corrected estimates
=================================================================

``flow/rct_top/clock.tcl`` gives each entry R17's correction
(``trunk_entry_correction_ps``), the partitions' corrections raised by the
difference of the published means (bank +26.8 ps, ingress +29.0 ps), and
the balance pads every entry to the latest corrected one. Trial R18, the
same balance on the old views, was stopped in its tree stage once the
views' driving cell was found.

The top ran again from its floorplan, since the partitions' views had
changed: tree stage 1,325 s, 112 pads, 1,231 hold buffers at the tree
(3.28% of cell area; R17: 1,620, 4.28%), target 586.1 ps (the east
region's gates, 535.7 ps estimated and +50.4 ps corrected). Global route
without overflow; detailed route with no marker. The flow's final
report: setup +30.7 ps at SS, utilization of the top's core 78.29%, SLVT
2.2%.

R19e, the ECO (flow of 03c0ed6): 58 delay cells off the ``lrx_`` inputs,
clock buffers on three egress clock pins farther than 45 um from their
driver, slew (6 sizes, 7 buffers), hold (758 buffers), the last slew
repair on placement estimates; 8,773 nets routed again, 3,877 s, no
marker. Sign-off (``--record``): SIGNOFF FAIL, 28 passed.

- ``slack``: 40 of 42. Setup +52.2 ps at SS; hold +7.8 ps at SS, -2.1 ps
  at FF in ``func`` and ``shift`` on one endpoint,
  ``u_egress.entry[605]/QN`` into ``u_egress.entry[3181]/SI``, a scan
  path whose capturing register is behind one of the ECO's own clock
  buffers.
- ``electrical`` passed: the slew repair on estimates left no pin over.
- ``ir``: open under its pending row, 3.53% on VDD and 3.35% on VSS,
  283.6 mW with every partition counted (``levels`` passed once the bank's
  run had judged its GDS again, section 1).
- DRC 0, LVS, equivalence, bench, gatesim 24 of 24, mutants, levels.

``make flat`` on R19e (flat run ``build/flat_r19e``):

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup, ``func``                     +26.4 ps        +262.2 ps
Hold, ``func``                      +21.9 ps        -2.1 ps
Setup / hold, ``shift``             +717.5 / +21.9  +925.8 / -2.1
Core skew (limit 100 ps)            91.8 ps         64.1 ps
Core insertion (limit 595 ps)       629.8 ps        387.9 ps
``clk_csr`` insertion (714 ps)      585.4 ps        340.8 ps
==================================  ==============  ==============

Core sinks at SS, earliest to latest: the top's own registers 538.0 to
598.3 ps (egress mean 577.0 ps), the ingress 568.6 to 593.7 ps, the banks
555.4 to 629.8 ps. The skew limit is met at both corners for the first
time since R14h, and bank 3's outputs into the egress miss hold flat by
at most 0.5 ps at FF (``ret_out_ctx[1]``), against 9.3 ps in R17e.
The latest sinks are now bank 0's (register file ``wclk`` at 629.8 ps).
``make trunk-means`` on R19 gives each entry's flat mean against the
target of 586.1 ps: bank 0 602.8 ps (+16.7), the other entries 570.8
(``east``) to 594.2 ps, the divider's ``clk_csr`` registers 582.2 ps.
Against R19's own estimates the corrections now read: bank 0 +20.8 ps
where R19 used +6.8 ps, the other entries within 5 ps of the corrections
used, but for ``east_gates`` (+45.6 against +50.4) and
``at_trunk_west_net_0`` (+44.1 against +39.3). A correction read on one
run's pads need not hold for another's: the pads take more delay in the
flat timing than the balance's estimate of them (in R17, three BUFx2 pads
ahead of the east region's gate tap raised the estimate by 30.7 ps and
took 60.3 ps early in the flat run), and bank 0 carries other pads than
in R17.

With every entry at the target the latest sink would still come at about
613 ps, the bank's own spread (27 ps above its mean) above the target; the
target is the east region's gated registers, the latest entry with no
pad. T8 (section 4) lowers that entry by 13 to 16 ps.

4. T8: the east region's gates on three taps
============================================

On R19's placement, the trunk and trees without pads, each entry's late
mean at SS on placement estimates: with the 21 clock gates of the east
region on one tap, their registers come at 577.5 ps (midway 535.7 ps);
split into three taps of seven gates each, in bands of y, at 561.6 to
564.4 ps (midway 522.4 to 524.8 ps). The ingress's entry reads 558.5 ps,
so the egress would no longer set the balance's target. The split is a
setting (``trunk_gate_tap_max``) that no run of record uses yet.

5. The ECO's last slew repair
=============================

From the commit that adds this record, the ECO's slew repair after hold
reads every net's placement estimate, so that the nets that its own
buffers created are no longer read as wire load models (R17e, section 1).

6. R19h: a hold round on R19e
=============================

``make top-eco-hold`` (from bbf8ebe) repairs hold alone on the routed ECO,
reading its extraction: on R19e it added 48 cells and routed 1,308 nets
again, in 3,037 s, and the router ended with no marker.

Sign-off (``signoff/rct_top.toml``, ``-j 8``, ``--record``): **SIGNOFF
OPEN, 29 passed**, only ``ir`` open under its pending row (3.53% on VDD,
3.35% on VSS, 283.6 mW). Setup +53.0 ps at SS; hold +8.3 ps at SS and
+10.5 ps at FF in ``func``, +6.2 and +8.2 ps in ``shift``; electrical,
DRC 0, LVS, levels, gatesim 24 of 24 and mutants passed. ``make metrics``:
the top's hold buffers 6.24% of its cell area (6.33% in all), SLVT 3.63%;
``make scan-sim`` passed all 16 chains of the routed top.

``make flat`` on R19h (``build/flat_r19h``): setup +26.4 ps at SS; hold
+21.9 ps at SS and -0.7 ps at FF (``func`` and ``shift``), on three paths
from bank 3's ``ret_out_ctx[1]`` into the egress's entries, which sign-off
reads as met through the bank's model; core skew 91.6 ps at SS and 64.1
ps at FF; core insertion 629.8 ps at SS; ``clk_csr`` insertion 585.3 ps.

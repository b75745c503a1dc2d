======================================================================
Runs R15 to R17 and trials T5 to T7: the levels again on the new trees
======================================================================

All runs below ran by ``make`` in a clean clone of main (``build`` linked
to an empty folder) at the pinned thread counts (bank 6, ingress and top 8),
and the trials in separate checkouts. Sign-off is ``signoff run`` with
``-j 2``; its figures come from ``build/signoff/NAME/report.json``.

1. R15 and R15e: the bank
=========================

The tree stage ran four times (``runs/2026-12-26-clock-trees.rst``); the
fourth, with the flow of 622d452, is the run of record. Its tree report: 22
delay buffers of the tree builder removed, the ungated registers padded
from 205.6 to 237.1 ps at 32 roots to within 20 ps of the latest gated
group, all eight register files on register leaves, 1,207 hold buffers at
the tree (5.51% of cell area). Detailed route ended with no marker. The
flow's final report: setup +4.6 ps at SS, hold +4.3 ps at FF, utilization
53.14%, SLVT 4.6%.

Sign-off of R15 (``signoff/rct_bank.toml``, ``--record``): SIGNOFF FAIL,
26 passed, ``slack`` failed by 0.3 ps on one of 5,344 endpoints
(``ret_in_data[33]`` to ``ret_out_data[33]``, a chain input with a hold
delay cell of 148 ps on it, as in R12).

R15e, the functional ECO (setup and hold, 5 ps margins): no cell added, 15
nets routed again after resizing. Sign-off (``signoff/rct_bank_eco.toml``,
``--record``): **SIGNOFF PASS, 28 checks**, setup +9.9 ps at SS, hold +7.0
ps at FF, drop 0.26%, clock-pin slew 58.4 ps at TT, port-register skew 21.3
ps. The ECO ran again after the ECO script changed (section 2) and wrote the
same netlist and DEF, byte for byte.

The bank's views now publish (earliest, mean and latest, ps):

======  ======================  ======================
Corner  R15e                    R12e (before)
======  ======================  ======================
SS      188.7, 214.9, 241.0     260.5 to 304.3
TT      135.1, 157.0, 180.1     189.2 to 225.6
FF      106.0, 125.8, 150.5     149.9 to 186.0
======  ======================  ======================

The latest sink comes 63 ps earlier at SS, and the range (52 ps) fits the
70 ps window. Excerpts: ``runs/excerpts/2026-12-26-r15-signoff.txt``.

2. R16 and R16e: the ingress
============================

R16's tree stage ran again with the flow of 622d452 (the stage's inputs had
changed since 69fcbe3); it added the same 2,154 hold buffers, and the route
took 5,348 s as before. The flow's final report: setup +21.6 ps at SS,
hold +7.0 ps at FF, utilization 61.08%, SLVT 3.0%.

The ECO on R16 stopped twice on DRT-1231 at
``u_ebuf.entry[4442]$_DFF_P_/SE``. Its only change was one buffer from the
slew repair (10% margin). The first retry read the pin from the Tcl error,
which holds only the code. The ECO now reads the router's log, and moves
the new cells within 2 um of such a pin, with two free sites on each side.
In the second run the pin came out of the log, but no new cell stood within
2 um of it, so the ECO stopped. New ECO cells now keep one free site on
each side from the start. R16 met sign-off's slew limits without the ECO,
so the ingress's ECO now repairs hold alone. In R16e it found no
violation, added no cell and routed nothing. The cause of DRT-1231 at a
flip-flop that is not next to a new cell is not found; the retry stays as
written.

The ingress's views publish 193.3, 201.9 and 216.0 ps at SS (139.7 to
159.4 at TT, 109.7 to 128.7 at FF), against 192.8 to 214.8 ps for R13e.

3. Trials T5 and T6: the top's tree on R15's bank views
=======================================================

On R15e's bank views and R13e's ingress views, the top from synthesis to
global route (6 threads, separate checkout), then the arrivals at SS on
global-route parasitics:

==============================  ===================  ===================
Figure                          T5 (turn 322 um)     T6 (turn 289 um)
==============================  ===================  ===================
Latest entry at the tree stage  578.6 (ingress)      563.5 (ingress)
Egress registers                552.4 to 607.5       557.5 to 609.5
Bank pins                       353.7 to 358.4       348.5 to 357.4
Bank pin plus 241.0 published   594.7 to 599.4       589.5 to 598.4
Ingress pin                     367.8                367.7
==============================  ===================  ===================

The turn point moved so that the ingress's clock pin (x = 64.4 um) and the
east end of the trunk (514 um) are the same length of trunk from the pin.
That took 15 ps off the latest entry at the tree stage, but not off the
latest sink at global route, which is the egress's in both trials.

Where the egress's error comes from (T6, one egress sink, estimates with
the tree stage's M6 wire model against global-route parasitics): the trunk
and the partitions' pins agree within 5 ps, but the egress's sink comes 40
ps later than its estimate. 22 ps of that is one stage, from the
``clkbuf_2_0_0`` buffer of the entry-15 gate's tree through its net and leaf
buffer 50: 46.7 ps estimated, 68.7 ps after global route. Its 13 loads span 55 um by 42 um. Four of its leaf
buffers stand in the south channel under bank 3 (x = 477 to 510 um,
y = 4 to 7 um), next to the trunk. The tree stage balances entries by
their mean, so an error that falls on the egress alone moves the
insertion by the same amount.

4. Trial T7: the ingress's tree without the builder's delay chains
==================================================================

On R16's placement, the ingress's tree stage with the bank's settings
(builder's delay chains out, late gates to earlier taps, roots padded to
within 20 ps), then global route (8 threads, separate checkout): 7 delay
buffers removed, 2 root pads, 2,230 hold buffers (4.03%). ``clk_core``
sinks at SS on global-route parasitics: 197.2 to 221.8 ps (mean 209.2),
against 214.2 to 236.2 ps (mean 225.8) for R16's tree on the same
placement. The ingress's entry is the latest at the top's tree stage, so
this is the next change to make. It was not committed: the ingress would
have to be routed again before the top.

5. R17: the top on R15e and R16e
================================

``make top-eco`` from synthesis, with the flow of 545a690 (turn at 289 um).
Tree stage: latest entry 565.4 ps (the ingress), 1,620 hold buffers (4.28%
of cell area). Global route, no overflow; arrivals at SS on its parasitics:
egress registers 544.6 to 606.1 ps, bank pins 350.3 to 360.4 ps (591.3 to
601.4 ps with the published 241.0), ingress pin 370.3 ps (586.3 ps with
216.0). R14's tree at the same stage gave a latest top register of 662.7
ps.

Detailed route ended with no marker; the flow's final report reads setup
-4.6 ps at SS and hold -107.5 ps at FF in its own two-corner session, as
R14's did before its ECO. A sign-off run of the routed top before the ECO
(a copy of ``signoff/rct_top.toml`` that reads ``build/rct_top``, with no
``[frozen]`` section, ``-j 4``): 25 checks passed, among them ``slack``
(42 of 42; setup +9.6 ps, hold +9.8 ps), ``clocks``, ``routing``, ``lvs``,
``drc`` (0 markers judged), ``equiv``, ``bench``, ``gatesim`` (24 of 24)
and ``mutants``. ``electrical`` failed on 15 to 22 pins over the 320 ps
slew limit (worst 384.5 ps at SS, egress scan-enable and scan-in pins),
which the top's ECO repairs. ``power``, ``ir`` and ``levels`` could not
run, since the ingress's ECO sign-off was emptying its folder at that
moment, and ``record`` has no row for the copy's name. A second run of
``power`` and ``ir`` alone counted the ingress at its own run's 22.79 mW
but the banks at no power at all (24.9 mW in total), so its drop is no
measurement of the top.

``make flat`` on that run with R15e and R16e (``FLAT_RUN_rct_top``):

==========================  ==============  ==============  ==============
Figure                      SS ``func``     FF ``func``     R14h, SS
==========================  ==============  ==============  ==============
Setup WNS                   +26.4 ps        +231.8 ps       +5.1 ps
Hold WNS                    -5.4 ps         -15.0 ps        +5.6 ps (FF)
Core skew (limit 100 ps)    130.9 ps        100.1 ps        97.5 ps
Core insertion (595 ps)     636.6 ps        402.2 ps        673.1 ps
``clk_csr`` insertion       638.8 ps        370.0 ps        665.9 ps
==========================  ==============  ==============  ==============

Grouped by level at SS (count, earliest, latest and mean, ps): banks
505.7 to 579.1 (means 532.0 to 552.1), ingress 545.7 to 570.8 (mean
556.5), egress 566.0 to 636.6 (mean 615.9), the other 297 top registers
505.7 to 605.7. The partitions' means came 9 to 33 ps before the tree
stage's target of 565.4 ps, and the egress's 50 ps after it. Hold at
the top is repaired by its ECO (against the views, bank 3 derated as in
R14g), which had not finished; the flat hold figures above are before it. Excerpts: ``runs/excerpts/2026-12-26-r17-flat.txt``.

The next change follows from these figures: the egress's gated trees must
be estimated as they route, or kept out of the south channel, before the
trunk is balanced to them; and the ingress's tree without the builder's
chains (T7) lowers the latest entry. R17's ECO (882 cells, 9,171 nets
routed again) was in detailed route at landing.


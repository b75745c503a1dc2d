==============================================================
The trunk trim routed: hold round R20u, route rounds R20v, R20w
==============================================================

R20u, R20v and R20w ran by the stage commands of ``make top-eco-hold`` and
``make top-eco-route`` at 8 threads, in a checkout of their own, on R20e
and the same copies of the partitions' builds as R19 and R20
(``runs/2026-12-26-r20.rst``). The flat runs are ``make flat`` with the
script of 2684104 (unchanged in the commits of this record). Excerpts:
``runs/excerpts/2026-12-27-r20u-r20w.txt``.

1. R20u: the hold round with the trunk trim, past DRT-1231
==========================================================

R20t, the trim and hold repair on R20e, had stopped in its detailed route
on DRT-1231 at ``u_egress.entry[1732]$_DFF_P_/D``, with no new cell within
2 um of that flip-flop, where the ECO gave up. From f2fbbef such a pin has
its cell's nets and its neighbours' signal nets routed again, in the same
session, as the sign-off command's closing notes advise for DRT-1231 on
untouched nets (ECO section of ``signoff help closing``).

R20u ran that round again. Up to the route its log gave R20t's figures:
the same five pads out (taps 594.2 to 601.5 ps brought to 572.5 to
583.9 ps on the routed extraction), 39 cells added, 1,181 nets without
wire, DRT-1231 at the same pin in the second iteration of the route. The
second route in the same session reached 256 faults in its fourth
iteration and kept them through iteration 64, each of those iterations
ending in under a second (M2 spacing and end-of-line faults in the egress
around x = 500 to 560 um, 230 of them, and trunk tap nets beside the
supply rails where pads had come out). The stage did not count them and
went on to fill and streaming: the ECO now counts the router's markers
after its route (``flow/lib/route_faults.tcl``) and stops with the
database saved unless a route round follows.

``make flat`` on the parasitics of a sign-off run of R20u (that run was
stopped once they were written, and the flat run after its two ``func``
sessions):

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup / hold, ``func``              +26.4 / +21.7   +250.1 / +6.7
Core skew (limit 100 ps)            71.0 ps         60.1 ps
Core insertion (limit 595 ps)       **593.5 ps**    370.6 ps
``clk_csr`` insertion (714 ps)      589.4 ps        341.7 ps
Trunk to its latest tap (250 ps)    529.6 ps        --
Tap spread (30 ps)                  177.8 ps        --
Partition window (70 ps)            65.1 ps        --
Station registers (30 ps)           18.0 ps        --
==================================  ==============  ==============

The latest core sink is bank 2's register file (``wclk``, 593.5 ps); the
top's own sinks end at 591.3 ps. So the trim met the insertion limit on a
layout that the router had not finished.

2. R20v: the faults routed again in a session of their own
==========================================================

The route round R20v (``ECO_REPAIRS=route``) read R20u, took the wire off
every net that its 256 markers name, off the nets of the cells that they
name, and off the signal nets of every cell within 0.6 um of a cell under
a marker: 2,547 nets. Its route met DRT-1231 in its second iteration on
two pins that no earlier round had touched, ``eg_tdata[210]$_DFF_P_/SE``
and ``u_egress.entry[4934]$_DFF_P_/SE`` (the scan-enable net had lost its
wire as a neighbour's), and its retry in the same session stood at 1,137
faults after its second iteration when it was stopped, so that R20w had
the cores.

3. R20w: the hold round's placement routed anew
===============================================

R20w takes R20u's placement without any wire but the supplies'
(``flow/lib/unroute.tcl``: 21,133 nets) and runs the flow's own route
stages on it: global route (158 s, no overflow), detailed route with pin
access for every cell, fill, netlist and parasitics, then the GDS. The
flow's full routes of this top in R19 and R20 ended without it.

The detailed route took 4,015 s (beside R20v for its first 40 minutes):
7,573 faults after its first iteration, then 911, 544, 18 and none, as
R20's own route had gone (7,623, 953, 512, 3, none). Its final stage first
refused the partitions, which R20u's database held PLACED (the ECO's
unlock at its end had also freed the blocks that the flow had LOCKED);
they were set LOCKED again on the routed database, as
``flow/lib/unroute.tcl`` now does before the route, and the final stage
and the GDS then ran (124 s and 18 s). The route-fault count that ``make
top-eco-route`` makes (``scripts/route_faults_test.tcl`` on the route)
found none.

Sign-off of R20w (``signoff run signoff/rct_top.toml``, 8 cores):
SIGNOFF FAIL, 28 checks passed. ``electrical`` failed on one pin: 0.3231 ns of slew at SS on
``u_egress.entry[4714]$_DFF_P_/SI`` against 0.32 ns, in ``func`` and
``shift``, where R20e, whose ECO repaired slew on its own wires, met it;
``ir`` stays open under its lock row (3.53% / 3.35%); setup +59.7 ps
at SS, hold +30.6 ps at SS and +9.5 ps at FF, in both modes; DRC 0, LVS
pass. The run read ``signoff/pending`` without the rows that now hold the
slew miss; a partial run with them (``--only electrical``) reads
``electrical`` open under those rows.

``make flat`` on R20w (``build/flat_r20w``):

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup / hold, ``func``              +26.4 / +21.7   +202.6 / +6.7
Setup / hold, ``shift``             +717.5 / +21.7  +925.8 / +6.7
Core skew (limit 100 ps)            67.4 ps         63.3 ps
Core insertion (limit 595 ps)       **595.5 ps**    373.9 ps
``clk_csr`` insertion (714 ps)      584.8 ps        339.9 ps
Trunk to its latest tap (250 ps)    **528.7 ps**    **321.8 ps**
Tap spread (30 ps)                  **176.6 ps**    **110.3 ps**
Partition window (70 ps)            62.9 ps         59.6 ps
Station registers (30 ps)           18.0 ps         15.1 ps
==================================  ==============  ==============

The latest core sinks are now egress registers under the top's taps
(``u_egress.entry[823]``, 595.5 ps); the top's own sinks end at 595.5 ps
against 591.3 ps on R20u, and the partitions' at 581.9 to 593.7 ps. The
new route made those clock wires longer: the trim's estimates had been
read on R20e's wires. ``make metrics`` on R20w: hold buffers 6.50% of the
top's cell area (6.38% in total), SLVT 3.61% (4.01% in total).

5. What stays open
==================

- Core insertion: 595.5 ps at SS on R20w, 0.5 ps over; R20u, whose route
  was not finished, read 593.5 ps. The trim's limit (593 ps) leaves 2 ps
  for the route round, and the route round's clock wires differ from the
  wires the trim read.
- R20w's one slew miss: the route round has no slew repair after its
  route.
- DRT-1231: the cause is not found; a retry in the same session leaves
  faults that the router no longer works on, so the route round routes the
  whole placement anew.
- R20e stays the top of record (SIGNOFF OPEN, only ``ir``).

4. Reproducing the partitions' later stages
===========================================

The partitions' tree stages had been run again by ``make`` at the pinned
counts, with the same databases as R15 and R16. This session ran the bank
on from there by ``make bank-views`` in a clean checkout of f2fbbef (6
threads; tree stage 1,644 s, global route 67 s, detailed route 2,493 s,
final 69 s, ECO 1,607 s, views 102 s). Every database, DEF and netlist
equals R15's and R15e's byte for byte, and so do the views that the top
reads (LEF, Liberty at SS, TT and FF, netlist, latency files); the GDS
files differ only in the dates of their library and structure records,
and the SPEF files only in their ``*DATE`` line. The ingress's tree,
shift and global-route stages came out byte for byte as R16's; its
detailed route was stopped, to give the top's rounds the cores.

==================================================
Runs R21 to R21c: the Top's Trim on its Own Route
==================================================

R20w, the hold round's placement routed anew, came 0.5 ps over the core
insertion limit and 3.1 ps over the slew limit on one pin. These runs
read R20w's routed extraction, the one sign-off reads, and repair both on
it. All ran at 8 threads by the stage commands of the make targets named
below, in checkouts of their own on the partition copies of R20.

1. R21: trim, slew and hold in one session
==========================================

R21 (``make top-eco-final`` as committed in 4c49f1c, repairs ``trunk
design hold``) found one tap over the trim's 593 ps, the egress gates'
tap with two pads above it, where its two siblings have one::

   trunk trim: east_gates_1           trunk_pad_763305 out (BUFx2_ASAP7_75t_L), latest 573.6 ps
   trunk trim: east_gates_1           latest 595.5 to 573.6 ps against 593.0 ps, 1 pads out
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO RSZ-0046] Found 103 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 94 hold buffers.

Its detailed route (2,507 nets) ended clean (6,934, 577, 388, 1, 0
violations; 4,066 s for the stage). Sign-off, stopped before ``drc``,
``levels`` and ``goals``, passed ``electrical`` (the slew pin is
repaired) but failed ``slack``::

   fail setup/func/SS: -0.018515 ns (at least 0), eg_tready to u_egress.u_head_icg.u_icg/ENA; 3 of 14377 endpoints miss

The flat timing read the same path at -23.2 ps, through ``hold6013``
(HB4xp67, 120.6 ps at SS), and met the insertion limit (593.7 ps at SS,
bank 2's ``wclk`` the latest sink).

The port budgets moved under the repair. ``at_mean_arrival`` ties every
``clk_core`` port delay to the register nearest the mean clock arrival,
chosen when the constraints are read. Read the same way on R20w in a
diagnostic session, that register is ``u_egress.entry[1074]``, whose clock
comes through ``g_entry[4]``'s gate off ``trunk_tap_east_gates_1``, the
tap that the trim made 22 ps earlier.
The session's later hold repair therefore read every ``clk_core`` port
budget 22 ps early at SS (about 13 ps at FF), and with it the setup of the
input paths 22 ps better than sign-off, which chooses
``u_egress.entry[2082]`` on the trimmed tree.

2. R21b: the same with a setup margin
=====================================

R21b added ``-setup_margin 40`` to the hold repair (c9716d2). Its session
found the same 103 endpoints and put in the same 94 buffers. It was
stopped in its detailed route, before sign-off.

3. R21c: the trim and the repairs in two sessions
=================================================

``make top-eco-trim`` (``build/rct_top_trim``) now trims alone, and ``make
top-eco-final`` (``build/rct_top_final``) repairs slew and hold in a new
session that reads the constraints on the trimmed tree (ba63eb4). The
first trim run routed nothing: the trim takes the wires off the nets past
the pad itself, so the ECO's list of nets to route stayed empty. The
route-faults check of the database (``route open nets: 1 (first:
trunk_pad_75_net3290)``) found that net open; R20w's and R21's databases
have none. The ECO stages now count nets without wire as faults, and the
trim's nets are always routed again.

The trim round then ran on R20w again, took the same pad out and routed
its one net clean (3,098 s, most of it the router's passes over the whole
top). The final round read the trimmed top with its own extraction and a
new reading of the constraints::

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   eco: hold repair keeps 40 ps of setup slack
   [INFO RSZ-0046] Found 99 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   eco: detailed route leaves 0 faults and 0 nets without wire

Nearly as many endpoints missed the 15 ps margin as in R21 (99 against
103), so the stale budgets had not made most of those misses. But no
buffer went on ``eg_tready``'s path (``_15593_`` is driven as before the
ECO), and sign-off meets setup on every path. Whether the new reading or
the margin kept it off is not separated: R21b, with the margin alone, was
stopped before its sign-off. Its detailed route (2,455 nets: 6,926, 501, 321, 0 violations) took most
of the stage's 3,534 s.

The table compares R20w, R21 and R21c. Sign-off figures are the run's own,
flat figures come from ``make flat`` on its sign-off inputs.

==================================  ==============  ==============  ==============
Figure                              R20w            R21             R21c
==================================  ==============  ==============  ==============
Sign-off                            FAIL (28)       stopped         OPEN (29)
Slew, ``u_egress.entry[4714]/SI``   **0.3231 ns**   met             met
Setup, ``func``, SS / FF            +59.7 / +197.7  **-18.5** /     +66.9 / +203.2
                                                    +200.5
Hold, ``func``, SS / FF             +30.6 / +9.5    +32.7 / +14.5   +32.8 / +14.3
Flat setup / hold, SS               +26.4 / +21.7   **-23.2** /     +26.4 / +21.7
                                                    +21.7
Flat hold, FF                       +6.7            +6.7            +6.7
Core insertion, SS (595 ps)         **595.5**       593.7           593.7
Core insertion, FF                  373.9           370.2           370.2
Core skew, SS / FF (100 ps)         67.4 / 63.3     66.1 / 59.6     66.4 / 59.6
``clk_csr`` insertion, SS           584.8           584.1           584.2
Trunk to latest tap (250 ps)        **528.7**       **528.7**       **528.8**
Tap spread (30 ps)                  **176.6**       **176.7**       **176.7**
Partition window (70 ps)            62.9            63.0            63.0
==================================  ==============  ==============  ==============

R21c's latest core sink is bank 2's register file (``wclk``, 593.7 ps at
SS); the top's own sinks end at 586.6 ps, and ``u_egress.entry[823]``,
R20w's latest, comes at 574.2 ps. Sign-off gave SIGNOFF OPEN with ``ir`` open
under its lock row (3.53% on VDD, 3.35% on VSS), DRC 0 and LVS pass.
``make metrics``: hold buffers 6.71% of the top's cell area (6.43% in
total), SLVT 3.59% (4.01% in total). ``make scan-sim`` passed on all 16
chains. R21c is the top of record.

4. Reproducing the ingress's later stages
=========================================

``make ingress-views`` in the checkout of R15x, brought to f52cdd3, ran
the ingress on from its global route (8 threads; detailed route 4,591 s,
final 141 s, ECO 117 s, views 229 s). The routed and final databases, the
final DEF and netlist equal R16's byte for byte, the ECO's netlist equals
R16e's, and so do the views that the top reads (LEF, Liberty at SS, TT and
FF, netlist, latency files). The GDS files differ only in the dates of
their library and structure records and the SPEF files only in their
``*DATE`` line. The ECO's DEF differs in one line, the register file's
status (``FIXED`` here, ``PLACED`` in R16e), which 3ee3e77's ECO no longer
changes, and its database differs with it.

5. What stays open
==================

- The plan's trunk share: the trunk reaches its latest tap at 528.8 ps
  against 250 ps and the taps spread 176.7 ps against 30 ps.
- The top's drop (``ir``), under its lock row.
- The top's rounds from R19 ran by stage commands on copies of the
  partitions' builds; ``make`` from a clean checkout has not built them.
- The 40 ps setup margin was set once, not tuned. The 0.72 hold derate of
  bank 3 stays as it was.
- DRT-1231: not seen in these runs, its cause not found.

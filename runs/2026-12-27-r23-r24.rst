==================================================================
Runs R23 and R24: Every Level by ``make`` on Two Replaced Machines
==================================================================

Twice in a row the machine was replaced between sessions, and with it
``/var/cache``, where ``build/`` lies: each session started with no build
at all. Both ran ``make`` in a clean clone of b29cc51 at the pinned thread
counts (bank 6, ingress and top 8; the partitions side by side, then the
top beside the partitions' four sign-off runs at ``-j 3``). R23's machine
was shut down before any of the top's rounds ended, and its logs went with
it; the figures below for R23 were taken from its logs while it ran. R24,
on the next machine, got further, and reads the ``csr_`` ports' timing,
which the route stage's own report and sign-off read differently.

1. The partitions, stage by stage
=================================

Stage times in seconds (``flow: ... done in``):

===================  =====  =====  ====  ===  ======  ===  =====  =====  ===  =====  =====  ===  =====  =======  =====
Run and level        synth  floor  scan  gpl  repair  dpl  cts    shift  grt  drt    final  gds  ECO    ECO gds  views
===================  =====  =====  ====  ===  ======  ===  =====  =====  ===  =====  =====  ===  =====  =======  =====
R23 ``rct_bank``     21     28     23    66   32      44   1,277  0      97   2,580  61     6    1,467  5        56
R24 ``rct_bank``     23     36     26    81   42      48   1,427  0      77   2,602  56     7    1,485  5        58
R23 ``rct_ingress``  25     28     24    137  74      86   906    75     174  4,226  98     8    83     8        124
R24 ``rct_ingress``  30     38     39    170  75      109  1,047  77     150  4,154  104    9    101    7        126
===================  =====  =====  ====  ===  ======  ===  =====  =====  ===  =====  =====  ===  =====  =======  =====

The bank's ECO added no cell in either run (``eco: 0 cells added by
func-mode repair (setup hold)``) and its detailed route left 0 faults and
0 nets without wire. R24's bank came out as R23's byte for byte, on
another machine: SHA-256 ``1318b6024127c6f6...`` for
``rct_bank_eco/6_final.odb``, ``126709e7a1cd6fa6...`` for its netlist, and
``4eabf417daaa8b11...``, ``acfca19f4c4581d6...`` and
``eea73345ff2c2980...`` for the FF, SS and TT timing models. R23's ingress
hashes were not taken before its machine went. Each machine spent about
1 h 45 min on the two partitions (R24: 21:45 to 23:29 for both, the bank's
ECO the last step).

2. The partitions' sign-off runs
================================

``make signoff-rct_bank_eco``, then ``make signoff-rct_bank``, beside
``make signoff-rct_ingress_eco``, then ``make signoff-rct_ingress``, each
at ``THREADS=3`` and beside the top's stages (R24):

============================  ================================================================  ========
Target                        Verdict and figures (``report.json``)                             Time
============================  ================================================================  ========
``signoff-rct_bank_eco``      SIGNOFF PASS, 29 passed: setup +9.9 ps at SS, hold +7.0 ps at     1,052 s
                              FF, drop 0.259%
``signoff-rct_bank``          SIGNOFF OPEN, 27 passed, ``slack`` open under its row: setup      1,109 s
                              -0.3 ps at SS (``ret_in_data[33]`` to ``ret_out_data[33]/D``),
                              hold +7.0 ps
``signoff-rct_ingress_eco``   SIGNOFF PASS, 29 passed: setup +19.1 ps, hold +6.7 ps, drop       1,766 s
                              0.436%
``signoff-rct_ingress``       SIGNOFF PASS, 28 passed: setup +19.1 ps, hold +6.7 ps             2,064 s
============================  ================================================================  ========

These are R15e's, R15's, R16e's and R16's figures, as R15y and R16y gave
them at 2dd895f. R23's two ECO runs had passed ``macros`` (515 and 524 s)
when its machine went.

3. The top
==========

R23's top had finished its stages from synthesis to detailed placement
(placement 91 s) and was building its tree when its machine went. R24's
top ran ``make top-eco-final THREADS=8`` from 23:29:

- Stage times: synthesis 11 s, floorplan 20 s, scan 21 s, global placement
  112 s, repair 54 s, detailed placement 94 s, tree 947 s, shift 44 s,
  global route 105 s, detailed route 3,537 s, final 117 s, GDS 16 s.
- The tree's balance took three rounds, the last at 585.6 ps (88, 4 and 0
  pads), and the shift stage put in 408 hold buffers, as in R22.
- The detailed route ended with 0 violations after five iterations (7,633,
  815, 556, 15, 0) and no antenna fault.
- The route stage's own report reads what R22's read: setup -10.9 ps at SS
  (TNS -30.4 ps), hold -65.4 ps at FF, both on ``csr_`` paths (section 4).
  SHA-256 of ``rct_top/6_final.odb``: ``9af0f3e8707321ef...``; R22's was
  not taken, so only the report shows the two routes agree.
- The ECO round (``build/rct_top_eco``, 00:58 to 02:20) took out the
  ``lrx_`` inputs' delay cells and put in 775 cells, as R22's did; 8,734
  nets lost their wires, and the detailed route's violations went 8,619,
  882, 657, 13, 7, 7, 0 over its seven iterations, ending with 0 faults and
  no net without wire (4,494 s for the stage, R22 5,504 s). SHA-256 of its
  ``6_final.odb``: ``5aa23a1eb985b9e9...``.
- The hold round (``build/rct_top_eco2``, 02:20 to 03:20, 3,593 s) took
  one trunk pad out above each of two taps whose latest register came
  after 593 ps (``at_trunk_west_net_0`` 595.3 to 575.0 ps,
  ``at_trunk_east_net_2`` 599.0 to 578.0 ps; the other nine entries, 581.3
  to 590.2 ps, kept theirs), put in 52 cells in all with its hold repair,
  and routed 1,474 nets again: violations 4,295, 388, 214, 0, ending with
  0 faults and no net without wire (R20u's hold round had left 256).
- The route round (``build/rct_top_eco3``) then took the wires off 21,090
  nets and routed the placement anew; its global route took 150 s, and its
  detailed route was running when this record landed. The trim and final
  rounds and the top's sign-off run did not run in this session. R21v
  stays the top of record.

4. The ``csr_`` ports with two corners and with one
===================================================

Since R10 the flow's reports have read misses on the AXI4-Lite ports that
sign-off, one corner at a time, does not, and the ECO's hold repair leaves
the ``csr_`` ports out for that reason (``flow/rct_top/eco.tcl``). R22's
record left the difference unexamined. ``make csr-corners`` (new,
``scripts/csr.mk`` and ``scripts/csr_corners.tcl``) reads a routed stage of
the top in five single-threaded sessions. On R24's ``rct_top/6_final``
(worst slack in ps over the ``csr_`` inputs' and outputs' paths, 50 s):

=====================================  ========  ========  ========  ========
Session (corners, mode, SPEF read)     Setup in  Hold out  Setup in  Hold out
                                       at SS     at SS     at FF     at FF
=====================================  ========  ========  ========  ========
SS and FF, flow mode, SPEF once        -10.9     +244.3    +405.4    -65.4
SS and FF, flow mode, SPEF per corner  -7.5      +247.7    +402.5    -51.0
SS and FF, ``func``, SPEF per corner   -7.5      +247.7    +402.5    -51.0
SS alone, ``func``                     +186.6    +441.7    --        --
FF alone, ``func``                     --        --        +669.9    +216.5
=====================================  ========  ========  ========  ========

The setup end point is ``csr_rdata[12]`` (from ``csr_rready``), the hold
end point ``csr_rresp[1]`` in every session. The first row is the route
stage's final report to the tenth of a picosecond: that report reads the
SPEF once, without a corner (``flow/lib/route.tcl``), which takes 3.4 ps
off the SS setup and 14.4 ps off the FF hold. The mode changes nothing on
these paths. The rest of the difference, 194.1 ps of setup at SS and 267.5
ps of hold at FF, comes from loading both corners, and the clock-expanded
paths show how:

- Hold at FF: the capture clock ``csr_aclk``, generated on the port behind
  the clock mux, reaches its port at 547.6 ps with the two corners loaded
  and at 314.9 ps with FF alone. Each cell on its path takes its SS delay
  (``trunk_buf_0`` 22.4 ps against 10.3 ps, the divider flop's clock to
  output 56.0 ps against 28.9 ps), and the path gets no reconvergence
  credit (0 against -34.8 ps). The launch side, ``clk_csr`` through the
  same divider, keeps its FF delays.
- Setup at SS: the capture clock ``clk_csr`` takes the FF delays
  (``trunk_tap_buf_divider`` 61.4 ps against 80.3 ps, the capture
  register's clock pin at 2,595.5 ps against 2,726.3 ps), again with no
  reconvergence credit (0 against +63.3 ps), while the launch clock
  ``csr_aclk`` reaches its port at 547.6 ps in both sessions.

So a session with both corners loaded gives the divided and forwarded
clocks the other corner's delays, as the sign-off command's notes on
closing warn for generated clocks and divided clocks; sign-off, which
loads one corner at a time, reads the single-corner rows. The ``csr_``
misses of the flow's reports are therefore not in the layout, and the
ECO is right to leave those ports' hold to sign-off. The same mixing can
add hold buffers on other paths that ``clk_csr`` registers capture, which
the ECO does repair. A scratch script read the 435 data pins of the
``clk_csr`` registers on the same stage at FF in ``func`` mode, with the
``csr_`` ports' hold set false as the ECO sets it: with both corners
loaded, 4 of them come within the ECO's 15 ps hold margin (1 under 0,
worst -1.5 ps); with FF alone, none does. The ECO's session could
therefore add buffers ahead of at most those 4 pins that sign-off would
not ask for; which cells it put there was not traced. The script was a
one-off reading and is not in the repository. ``make csr-corners-fails``
shows the script stopping on an unknown mode; each session also stops on a
report it cannot parse (seen on the placed stage, before the parser
accepted the cell name that ``-format end`` prints after each pin).

5. How long ``make signoff`` takes
==================================

From an empty ``build/`` at the pinned counts: the partitions about 1 h
45 min side by side; the top's stages to its first detailed route about
1 h 30 min (R24), its ECO round 1 h 15 min to 1 h 30 min (R24 4,494 s, R22
5,504 s), the hold round about 1 h (R24 3,593 s), the route round about 1 h 10 min, the trim round about 55
min (R21c) and the final round about 1 h 5 min; then the top's sign-off run
(about 40 min) and the own checks. That is about 10 hours, more than one
session of this workplace, whose machine can be replaced in between: R22,
R23 and R24 were each cut before the top's final round. The partitions and
their four sign-off runs fit in one session (R24: about 2 h 40 min).

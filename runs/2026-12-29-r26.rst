===================================================================
Run R26: The ``lrx_ready`` Rise Check, and Every Level by ``make``
===================================================================

The machine had been replaced again, so ``build/`` started empty. ``make``
rebuilt both partitions on the mended RTL of R25 at the pinned thread
counts (bank 6, ingress and top 8), ran their four sign-off runs beside
the top at ``-j 3``, and then built the top through its six routed rounds
to its sign-off run. A bench check of the cycle in which ``lrx_ready``
rises after a core reset was added first; it changes no layout.

1. The ``lrx_ready`` rise after a core reset
============================================

The ingress's mutant survivor 5 (``rtl/rct_sync.sv:17:
u_ebuf.u_core_rst_sync.stage1 is never reset``) was open in R25: the
stage takes the released link reset one ``clk_core`` edge before the core
reset ends, which can raise ``lrx_ready`` one ``clk_link`` cycle earlier
than *Kaitaia-RCT Specification*, section 6.3 gives ("5 to 8 core cycles
after ``core_rst_n`` is released"), and the bench did not check that cycle.

The bench now judges every core reset release whose link reset is high
throughout and whose ``clk_link`` stays at 1.28 ns (79e7ab6; the rule and
the runs in *Kaitaia-RCT Test Plan*, section 2.1). ``core_rst_n`` is not a
port, so its release is taken as the second ``clk_core`` edge after
``rst_core_n`` rises. On the RTL the twelve runs pass (``make bench-top``
at 79e7ab6: 3 of 3 items), with 40 releases judged in nine runs at 5.31 to
6.42 core cycles. On a copy of the RTL with that first stage unreset, four
runs fail, 22 of the 40 releases, for example ``ERROR 531.500 ns run
reset_core: lrx_ready rose 4.40 core cycles after core_rst_n was released
at 526.614 ns, outside 5 to 8``.

``signoff run signoff/rct_ingress.toml -j 2 --only mutants`` at 79e7ab6
then caught 28 of 30 mutants and 18 of 20 in control logic (159.7 s); the
survivors are 6, 28, 93 and 98, whose reasons the test plan gives
(section 6). The ingress's sign-off run below drew the same figures.

2. The partitions by ``make``
=============================

``make bank-views THREADS=6`` and ``make ingress-views THREADS=8`` ran side
by side in a clean clone of 092c6aa (brought to 352a9b7, which changed
only the bench and its plan, before the sign-off runs). Stage times in
seconds (``flow: ... done in``):

===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
Level                synth  floor  scan  gpl  repair  dpl  cts  shift  grt  drt    final  gds  ECO  ECO gds  views
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
``rct_bank``         13     16     14    50   23      29   663  0      38   1,055  34     4    707  5        50
``rct_ingress``      15     21     19    94   39      58   379  39     82   1,919  90     7    61   6        107
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====

The bank came out as in R23, R24 and R25 byte for byte (SHA-256
``1318b6024127...`` for ``rct_bank_eco/6_final.odb``, ``126709e7a1cd...``
for its netlist, ``4eabf417daaa...``, ``acfca19f4c45...`` and
``eea73345ff2c...`` for the FF, SS and TT models). R25 recorded no hashes
of the ingress; its sign-off figures below equal R25's (``record`` passes
against the rows that R25 wrote).

3. The partitions' sign-off runs
================================

The four runs ran at ``-j 3`` in the clone. The first ``rct_bank-eco`` and
``rct_ingress-eco`` runs found no locked limits beside the clone to
compare and gave ``lock`` N/A (28 passed each); both ran again with them in
place, and the figures below are of those runs.

============================  ================================================================
Run                           Verdict and figures (``report.json``)
============================  ================================================================
``rct_bank-eco``              SIGNOFF PASS, 29 passed: setup +9.9 ps at SS, hold +7.0 ps at
                              FF, 64.67 mW; mutants 30 of 30 and 16 of 20 (survivors 97, 99,
                              102, 103), gate-level runs 24 of 24
``rct_bank``                  SIGNOFF OPEN, 27 passed, ``slack`` open under its row (-0.3 ps
                              at SS, ``ret_in_data[33]`` to ``ret_out_data[33]``)
``rct_ingress-eco``           SIGNOFF PASS, 29 passed: setup +20.0 ps at SS, hold +6.1 ps at
                              FF, shift setup +725.1 ps, 22.69 mW, drop 0.417% (VDD) and
                              0.436% (VSS), clock-pin slew 42.0 ps; mutants 28 of 30 and 18 of
                              20, gate-level runs 24 of 24
``rct_ingress``               SIGNOFF PASS, 28 passed: setup +20.0 ps at SS, hold +6.1 ps at
                              FF, 22.69 mW, drop 0.417% (VDD) and 0.436% (VSS); mutants 28 of
                              30 and 18 of 20 (survivors 6, 28, 93, 98)
============================  ================================================================

4. The top
==========

``make top-eco-final THREADS=8`` started once both partitions' views
existed and ended after 3 h 20 min from the start of the partitions.
Stage times in seconds:

===========================  ==========================================================
Stage or round               Time and outcome
===========================  ==========================================================
synthesis to placement       9, 16, 15, 92, 40 and 78
tree                         706; three balance rounds, the last at 581.3 ps (87, 6 and
                             0 pads)
shift                        33; 412 hold buffers
global and detailed route    75 and 1,489; 0 violations. The route stage's own report
                             (two corners, SPEF read once): setup +37.9 ps at SS, hold
                             -77.1 ps at FF, as R25's
final, GDS                   80, 11
ECO round                    1,689; 74 delay cells off the ``lrx_`` inputs, one far
                             clock pin buffered, 781 cells in all, 8,784 nets routed
                             again, 0 faults, as R25's
hold round                   1,477; trunk trim 0 pads out (latest tap 590.5 ps against
                             593.0 ps), 58 hold buffers for 64 endpoints, 1,604 nets
                             routed again, 0 faults
route round                  unroute 1, global route 62, detailed route 1,516 (831,
                             440, 10 and 0 violations in its last passes), final 91,
                             GDS 13; 0 faults
trim round                   48; 0 pads out (latest tap 590.7 ps), nothing routed
final round                  1,486; 1 slew buffer and 86 hold buffers (90 cells by the
                             log's count), 2,260 nets routed again, 0 faults
===========================  ==========================================================

No stage met DRT-1231.

``signoff run signoff/rct_top.toml -j 10 --record`` (14 min 17 s) gave
SIGNOFF OPEN: 29 passed, ``ir`` open under its pending row, ``antenna``,
``rebuilt``, ``faults`` and ``record`` not applicable (``record`` is not
judged in a recording run, and it wrote the top's rows of
``runs/signoff.csv``). Its figures:

- Setup +29.0 ps at SS (``cpl_ready`` to ``u_egress.cplq_count[2]``), hold
  +14.5 ps at FF and +34.6 ps at SS (``u_egress.entry[4398]`` to
  ``entry[4442]/SI``); shift setup +5,947.8 ps at SS.
- Clock-pin slew 27.1 ps at TT; port-register skew within its limits in
  every mode; electrical 0 pins over (worst slew 0.269 ns against 0.32 ns).
- Static drop 3.533% on VDD (at ``u_bank2``) and 3.351% on VSS (at
  ``u_bank0``) against 2.5%, as R21v's.
- Power 283.4 mW at TT on the workload; 29,888 timed endpoints; 11,992
  cells after synthesis; 190,954 um of wire.
- Bench 12 of 12, coverage 871 of 871 lines and 344 of 344 branches (one
  exclusion), mutants 28 of 30 and 18 of 20, gate-level runs 24 of 24,
  DRC 0 markers judged, LVS and routing pass, ``levels`` reads both
  partitions' ECO runs as PASS.

5. The project's own checks on R26
==================================

=============================  ===========================================================
Target                         Result
=============================  ===========================================================
``make top-floorplan-check``   60 findings, the partitions' 30 scan ports on the south
                               edge on M5 (edge and layer each); pending as
                               ``top_floorplan_check``
``make metrics``               PASS: hold-buffer area 5.63% bank, 7.29% ingress, 6.69%
                               top, 6.37% in all; SLVT 4.88%, 3.01%, 4.13%, 4.18%;
                               utilization 53.14% bank, 60.87% ingress
``make scan-sim``              PASS: every chain of both partitions and all 16 of the
(``SCAN_SIM_STAGE=6_final``)   routed top, flat
``make top-views``             the top's LEF and SS, TT and FF Liberty from
                               ``build/rct_top_final`` (87 s)
``make flat``                  FAIL on the two trunk figures only (pending as
                               ``top_trunk_share``), every other figure met; below
``make ir-sram``               PASS: with each partition's SRAMs at the
                               specification's figures (bank 24.77 mW, ingress 17.71
                               mW) the top draws 118.9 mW and drops 1.354% on VDD (at
                               ``u_bank2``) and 1.911% on VSS (at a trunk pad, 64.7,
                               8.1 um)
``make handoff``               GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
                               SDC of every level, and the top's DEF, under
                               ``build/handoff``
=============================  ===========================================================

``make flat`` (four sessions at one thread each):

=====================================  ==============  ==============  ========
Figure                                 SS              FF              Limit
=====================================  ==============  ==============  ========
Setup, ``func``                        +4.8 ps         +195.6 ps       0
Hold, ``func``                         +23.3 ps        +6.1 ps         0
Setup, ``shift``                       +725.1 ps       +921.8 ps       0
``clk_core`` skew                      81.3 ps         51.2 ps         100 ps
``clk_core`` insertion                 590.8 ps        361.9 ps        595 ps
``clk_csr`` insertion                  586.8 ps        342.7 ps        714 ps
Trunk to its latest tap                **562.5 ps**    **336.4 ps**    250 ps
Trunk taps' spread                     **217.6 ps**    **124.8 ps**    30 ps
Partitions' window                     67.2 ps         51.2 ps         70 ps
Station registers, worst               23.5 ps         24.2 ps         30 ps
=====================================  ==============  ==============  ========

The flat setup path at SS runs from ``rst_core_n`` into
``u_ingress/u_ebuf.u_link_rst_sync.stage2``, the reset's path as data
through ``link_rst_n`` under its one-period maximum delay; sign-off, which
times the ingress by its Liberty view, reads +29.0 ps on another path. The
latest core sink at SS is the top's ``u_return_pipe.posted_mid`` (590.8
ps), just ahead of bank 2's register file (590.6 ps). The trunk reaches
the partitions' ports at 346.7 ps (bank 3) to 384.8 ps (ingress) and its
latest small tap (``at_trunk_east_net_1``) at 562.5 ps. The mean late
arrival of the 145 ``clk_csr`` sinks is 582.5 ps against 559.1 ps of the
18,783 ``clk_core`` sinks at SS, and 339.6 ps against 341.0 ps at FF
(read off ``build/flat/SS_func.clock.rpt`` and ``FF_func.clock.rpt`` by
an ``awk`` average, not a committed script).

5. Not run or not checked
=========================

- ``make signoff`` did not run as one command; its parts ran by their own
  targets and by ``signoff run`` of the same configurations (section 3, 4
  and 5), in a clone brought from 092c6aa to 352a9b7, which changed only
  the bench and its plan before any sign-off run.
- The partitions' ``rct_bank-eco`` and ``rct_ingress-eco`` runs of record
  are the second of each (with the lock in place); the first found no lock
  and gave ``lock`` N/A, with the same figures otherwise.
- ``make csr-corners`` and the trunk's estimate targets did not run on R26.
- Nothing was tuned: every stage ran with the committed flow and its
  settings, and R26's layouts before the top's ECO round equal R25's where
  R25 recorded them (the bank's hashes, the top's route report and its ECO
  round's counts).

Excerpts of the runs' logs and reports are in
``runs/excerpts/2026-12-29-r26.txt``. CI from a clean clone of 352a9b7 at
``THREADS=4`` passed 14 of 14 steps (639 s of steps, 10 min 39 s), with
the top's mutants at 28 of 30 and 18 of 20.

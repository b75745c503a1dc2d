===========================================================
Run R25: Four RTL Mends of the Ingress, Rebuilt by ``make``
===========================================================

Four faults of the ingress partition, each shown by a failing case, changed
the RTL after its freeze (commits 5215a88, e67c870, 54fe228 and b1afb6c).
The machine had been replaced again, so ``build/`` started empty, and
``make`` rebuilt both partitions at the pinned thread counts (bank 6,
ingress and top 8) and then started the top. The bank's RTL did not change.

1. The mends and their cases
============================

Each case below was added to the bench (commits 77f9710, e02b66b and
5fabc20) and run on the RTL before the mends, where it failed, and after
them, where the twelve runs pass (``signoff run signoff/rct_top.toml
--only lock,design,bench``: 16 of 16 items).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Case and message before the mend
     - Mend
   * - Abort of a context whose accepted packet is still open posts no
       completion until the link sends again
     - ``abort``: rank 1 left open after 1, 3, 4 or 7 beats, link idle,
       abort: ``completion of context 4 not posted within 60 core cycles
       of the command's write response``
     - ``pkt_open`` and ``pkt_accept`` clear in the cycle after their
       context leaves the armed state, and the rest of the packet is
       launched into no context (5215a88). After: 6 core cycles from the
       abort's B to the completion
   * - The read side's reset clears ``rd_valid`` between ``clk_core``
       edges into registers of the core reset
     - None: a zero-delay simulation cannot show it (section 2)
     - The read side's reset is a two-stage synchronizer of ``link_rst_n``
       on ``clk_core`` (e67c870)
   * - A header that ended a short packet is lost undecided at a link
       reset (B6)
     - ``reset_link``: reset swept in quarter core periods behind the short
       packet. 21 of 38 timings: ``status 2 with PKT_MALFORMED 1 and
       PKT_UNMATCHED 0``
     - The read register moves to the core reset, a link reset loses only
       beats not yet in it, and the cut follows a kept beat (54fe228)
   * - A header right behind the completing packet is counted as a
       duplicate or range drop (B5)
     - ``drain_gap``: 7 of 8 cases, ``register 024: expected 00000000
       observed 00000001`` (PKT_DUPLICATE) and the like. At ``LANES = 2``,
       8 of 8
     - Packets are counted with their last slot in stage 4, and the
       context leaves the armed state before a later header reaches stage
       4 (b1afb6c)

The protocol model's rule 3 and order check follow the new abort rule
(``make model``: the protocol run 317,530 states in 139 s, every run as
the Protocol Models document lists; ``make model-xfail``: the five
counterexamples stop on their named violations). CI at 12d7dbc passed 14
of 14 steps, with mutants at the top 28 of 30 and 18 of 20 (survivors 2,
15, 104 and 108) and coverage 100% of lines and branches.

2. Registers cleared by one reset that feed another reset domain
================================================================

The whole RTL was searched structurally (Yosys, flattened ``rct_top`` at
``LANES`` 4 and 2) for registers that one reset clears asynchronously and
that feed a register of another reset domain, or a register without reset
whose state outlives the reset, and each was classified by reading the RTL.

Before the mends (01c369b):

==============  =================  ==========================================  ============================================
File            Register           Its reset                                   Feeds
==============  =================  ==========================================  ============================================
rct_ebuf.sv     ``rd_valid``       read side, asserted with ``link_rst_n``     in ``rct_launch.sv``: ``frame``,
                                   between edges                               ``frame_index``, ``frame_status``,
                                                                               ``st_valid[0]``, ``st_present[0]``,
                                                                               ``st_index[0]``, ``st_status[0]``,
                                                                               ``hdr_valid``, ``hdr_malformed`` (core
                                                                               reset); ``slot_hold`` at ``LANES = 2``
rct_ebuf.sv     ``in_valid``,      link side                                   the entries' clock-gate enables, so a
                ``wr_bin``                                                     decode in transit could open a queued
                                                                               entry's gate
rct_clkrst.sv   ``core_running``   core reset                                  the ``clk_csr`` divider (no reset) through
                                                                               ``core_release``, which a reset could pulse
==============  =================  ==========================================  ============================================

After the mends (b1afb6c) there are none. The read side's registers change
only after a ``clk_core`` edge, ``rd_valid`` is in the core reset domain,
the entry gates decode ``wr_index`` (a copy of the write index without
reset), and ``core_seen`` (without reset) replaces ``core_running``, so that
a reset can only hold ``core_release`` low. Every other crossing is into a
synchronizer's first stage, or between the core, register and read-side
domains, which enter reset together.

Two weaknesses remain and are listed in the README:

- The read side stops loading before a write pointer cleared by the link
  reset can leave ``u_wr_sync`` only because ``link_rst_n`` reaches the read
  side's synchronizer ahead of the cleared pointer reaching ``u_wr_sync``.
  The layout gives that order (the pointer is cleared through the link
  side's reset synchronizer and its own flops), but no constraint holds it.
- A core reset asserted within the one cycle after a release, while
  ``core_release`` is high, still reaches the divider between edges.

3. The partitions by ``make``
=============================

``make bank-views`` (6 threads) and ``make ingress-views`` (8 threads) ran
side by side in a clean clone. Stage times in seconds of the first complete
pass (``flow: ... done in``):

===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
Level                synth  floor  scan  gpl  repair  dpl  cts  shift  grt  drt    final  gds  ECO  ECO gds  views
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
``rct_bank``         13     21     23    69   32      43   808  0      47   1,175  41     4    710  4        55
``rct_ingress``      18     24     19    109  55      70   486  49     101  1,911  79     7    64   6        89
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====

The bank came out as in R23 and R24 byte for byte (SHA-256
``1318b6024127...`` for ``rct_bank_eco/6_final.odb``, ``126709e7a1cd...``
for its netlist, ``4eabf417daaa...``, ``acfca19f4c45...`` and
``eea73345ff2c...`` for the FF, SS and TT models). The ingress is a new
layout: 24,786 cells after synthesis (24,836 before the mends), 74,010
instances routed, utilization 60.87% and SLVT 3.3% in the final stage's
report, and its ECO added no cell and left 0 faults.

The flow stopped twice on the way, both times in the design checks after
global placement:

- The ingress's first pass (at the mends' merge) stopped with the finding
  ``unconstrained endpoint Warning: There is 1 unconstrained endpoint.``.
  The report listed ``u_ebuf.u_core_rst_sync.stage1/D``, which the port
  ``link_rst_n`` now reaches as data. On the reading that this endpoint was
  the finding, ``link_rst_n`` was given an input delay of 0 against
  ``clk_link`` in ``func``, and the top's two reset ports likewise
  (12d7dbc), so that the one-period maximum delay and hold false path
  apply to a clocked path. The finding itself was the report's summary
  line, as the next item shows.
- The top then stopped on the same finding with ``csr_aclk``, the
  forwarded clock's own port, as its one endpoint. The finding was the
  summary line of ``check_setup``: the filter matched the plural
  ("endpoints") only, and every earlier run had had two or none. With the
  ingress's new model the pin ``u_ingress/link_rst_n`` carries a setup
  check and is no longer unconstrained, which left ``csr_aclk`` alone. The
  filter now matches the summary exactly in both numbers (870b2e2). On the
  top's placed database the check still reports a real endpoint: with a
  false path from ``lrx_valid`` it gave ``unconstrained endpoint
  u_ingress/lrx_valid`` (a session outside the flow, not committed). Since
  ``flow/lib/check.tcl`` is an input of every level's placement, tree and
  final stages, both partitions ran again from global placement: every
  database, netlist, GDS, LEF and timing model came out byte for byte as in
  their first pass, the SPEF files apart from their date lines.

4. The partitions' sign-off runs
================================

The bank's two runs ran at ``-j 3`` on the bank's first pass, whose files
the second pass rewrote byte for byte. The ingress's ran on the second
pass three times: the first ``rct_ingress-eco`` run failed ``crossings``
and the second ``record`` (each ``rct_ingress`` run beside them was
stopped when that showed), and the third pair ran with ``--record``. A pair started on the first
pass was stopped when the second pass began.



============================  ================================================================
Run                           Verdict and figures (``report.json``)
============================  ================================================================
``rct_bank-eco``              SIGNOFF PASS, 29 passed: setup +9.9 ps at SS, hold +7.0 ps at
                              FF; mutants 30 of 30 and 16 of 20
``rct_bank``                  SIGNOFF OPEN, 27 passed, ``slack`` open under its row (-0.3 ps)
``rct_ingress-eco``           SIGNOFF PASS, 28 passed (``record`` not judged while recording):
                              setup +20.0 ps at SS, hold +6.1 ps at FF (+10.4 ps at SS), shift
                              setup +725.1 ps, drop 0.436%, 22.7 mW, clock-pin slew 42.0 ps,
                              mutants 27 of 30 and 18 of 20, gate-level runs 24 of 24
``rct_ingress``               SIGNOFF PASS, 27 passed, the same figures (the ECO changed no
                              cell)
============================  ================================================================

The first ingress runs failed ``crossings`` on ``reset/link_rst_n:
u_ebuf.u_core_rst_sync.stage2: matches no crossing``: the reset entry still
named the second stage, which the link reset no longer clears, and it now
names the first stage only (2b8c589). The next runs failed only ``record``
(``excepted_endpoints: 1212, recorded as 1214``), since the figures in
``runs/signoff.csv`` were R16's, and the recording runs wrote R25's.
The ingress's new mutant survivors are the first stages of
``u_core_rst_sync`` and ``u_link_rst_sync`` never reset; their reasons
are in the test plan (section 6), and the first is open, because the bench
does not check the cycle in which ``lrx_ready`` rises after a core reset.

The scan shift simulation (``scripts/scan_sim.py`` on the ECO layouts'
netlists, as ``make scan-sim`` runs it) passed every chain: the bank's
three (789, 789 and 787 flops) and the ingress's three (1,684, 1,684 and
4,961; the link chain holds the four ``wr_index`` flops more).

5. The top
==========

``make top-eco-final THREADS=8`` started once both partitions' views
existed. Stage times in seconds: tree 723 (three balance rounds, the last
at 581.3 ps with 87, 6 and 0 pads), shift 31 (412 hold buffers), global
route 63, detailed route 1,744 (0 violations), final 94, GDS 15. The route
stage's own report, two corners in one session with the SPEF read once:
setup +37.9 ps at SS and hold -77.1 ps at FF, 79,579 instances. The ECO
round (1,870 s) took 74 delay cells off the ``lrx_`` inputs, gave one far
clock pin a buffer, put in 781 cells in all and routed 8,784 nets again;
its detailed route went 461, 21 and 0 violations in its last iterations and
left 0 faults and no net without wire, as R22's and R24's (775 cells). The
hold round was running when this record landed; the route, trim and final
rounds and the top's sign-off did not run in this session.

The top's floorplan check (``make top-floorplan-check``, new in ``make
signoff``) ran on the placed top and gave 61 findings: the partitions' 30
scan ports on the south edge on M5 (edge and layer, two each), and the
``clk_csr`` divider flop, which the top's setup leaves out of scan on
purpose. The check now skips registers that a level's setup leaves out of
scan (e5e360b) and gives the 60 pin findings, which stand pending as
``top_floorplan_check``.

6. Not run or not checked
=========================

- ``make metrics`` needs the top's layout of record, so the ingress's
  hold-buffer area was not measured; utilization and SLVT above are the
  flow's own report.
- ``make flat``, ``make scan-sim`` at the top and the top's sign-off did
  not run: the top was not built to its final round in this session.
- ``make top-views`` (the top's LEF and Liberty for the hand-off) has not
  run, for the same reason; the rule is the partitions' views rule.

=====================================================================
Run R27: The Write Pointer Behind the Read Side's Ready Flag
=====================================================================

A link reset could show the elastic buffer's read side a cleared write
pointer before the read side had stopped, so that it loaded a stale entry.
The RTL was mended, a bench case that fails on the old buffer was added,
and the ingress and the top were built again by ``make`` in the clone of
R26, whose ``build/`` the machine still held, to sign-off.

1. The write pointer after a link reset
=======================================

A link reset cleared the elastic buffer's write pointer (``wr_bin``,
``wr_gray``) through the link side's reset synchronizer as soon as
``rst_link_n`` fell. The read side learnt of the reset through two
synchronizers on ``clk_core``: ``u_core_rst_sync`` samples ``link_rst_n``
and ``u_wr_sync`` samples ``wr_gray``. Nothing held the order of their
captures. When ``u_wr_sync`` took the cleared pointer one ``clk_core`` edge
first, ``wr_gray_core`` read 0 while ``rd_gray`` did not and ``link_cut``
was still 0, so ``rd_load`` took ``entry[rd_bin]``, a beat read 16 beats
earlier. Zero-delay simulation never shows the reversed order, and a longer
route of ``link_rst_n`` to ``u_core_rst_sync`` or a metastable capture gives
it.

The mend (f188b4a) takes the order out of the design instead of holding it
by layout or constraint:

- The link reset no longer clears the write pointer. The link side clears it
  on ``clk_link`` while ``core_ready_link`` is low, and ``core_ready`` falls
  only with the read side's reset. The ready synchronizer ``u_ready_sync``
  has no reset, so that the link reset cannot force ``core_ready_link`` low
  before the read side has stopped.
- After either reset the read side loads nothing until ``u_wr_sync``, which
  now has no reset, reads zero, and only then raises ``core_ready``. The
  pointer's clear changes several bits at once, but a sampled mix of old and
  cleared bits reads zero only when every bit has cleared, and the pointer
  stays at zero until ``lrx_ready`` has risen from the same ``core_ready``.
- The entry enables decode ``wr_bin`` itself, which no longer changes
  between ``clk_link`` edges; the unreset copy ``wr_index`` is gone.

Every crossing of the buffer was read again for an order assumed between
separately synchronized signals at either reset. The table gives the result.

=====================================  ===================================================
Crossing                               At a link or core reset
=====================================  ===================================================
``wr_gray`` to ``u_wr_sync``           Cleared only after ``core_ready`` has fallen and
                                       read at zero before any load: no order assumed
``link_rst_n`` to ``u_core_rst_sync``  Starts the read side's reset. The pointer is held
                                       meanwhile, so every load until then reads a beat
                                       that was written
``core_ready`` to ``u_ready_sync``     One level on ``clk_link`` both holds the pointer
                                       at zero and raises ``lrx_ready``: no second
                                       synchronizer to order against
``rd_gray`` to ``u_rd_sync``           Cleared at the read side's reset, at most four
                                       core cycles after the fall. The link side's
                                       synchronizer is held in reset until two
                                       ``clk_link`` edges after the rise, at least ten
                                       ``clk_link`` cycles after the fall, so the order
                                       is held by the reset's minimum length
                                       (*Kaitaia-RCT Specification*, section 6.2), not by
                                       the synchronizers
Entries to the read register           Read only behind the synchronized pointer, which
                                       the reset no longer moves before the read side
                                       stops
``rst_core_n``                         Puts the read side in reset asynchronously at once
                                       through ``core_rst_n`` and the link side through
                                       ``link_rst_n``. The pointer's clear again waits for
                                       ``core_ready``
=====================================  ===================================================

2. The failing case
===================

Zero-delay simulation resolves both ``clk_core`` synchronizers of a link
reset in the same cycle, so the bench passed the buffer of e70159a. The new
``reset_order`` script (e4d1ff3, *Kaitaia-RCT Test Plan*, section 3.7) sets
up the state of the fault nine times: two contexts streaming at the full
link rate, a link reset of the minimum 8 ``clk_link`` cycles falling 12.5 to
15.9 ns after the last beat, once the read side has read every beat
written, with the write pointer 31 to 58 beats past the last reset, so that
the entry at the read pointer holds an old eighth beat or header. The
``reset_link`` run reads it after its own script, because the bench has
twelve runs at most. ``make ebuf-order`` (da8bfae, in ``make ci``) builds the
bench on a copy of the RTL whose ``u_core_rst_sync`` takes ``link_rst_n``
through one more ``clk_core`` flop, which reverses the order, and runs
``reset_order`` and ``reset_link`` on it.

=====================================  ===========  ==========
Buffer                                 reset_order  reset_link
=====================================  ===========  ==========
e70159a, with the added flop           FAIL         FAIL
e70159a, without it                    PASS         PASS
f188b4a, with the added flop           PASS         PASS
f188b4a, as delivered (bench)          PASS         --
=====================================  ===========  ==========

The failing run on e70159a stopped at 20 errors in case 5, for example::

  ERROR 349.965 ns run reset_order: completion of context 0 chunk e0b93e: status 0, allowed mask 1000
  ERROR 524.442 ns run reset_order: register 034: expected 00000002 observed 00000003 (mask ffffffff)
  ERROR 1015.504 ns run reset_order: register 024: expected 00000000 observed 00000001 (mask ffffffff)
  ERROR 1506.566 ns run reset_order: context 0 still armed after the link reset cut its packet
  ERROR 2557.522 ns run reset_order: completion of context 0 chunk 7453de: status 2, allowed mask 1000
  BENCH FAIL 20 errors, run reset_order stopped

A stale eighth beat completed a cut packet with status 0, PKT_DUPLICATE and
PKT_UNMATCHED rose for packets never sent again, a cut context was left
armed, and a stale header ended an open packet with status 2, as the fault
predicts. ``reset_link`` failed on the same copy in its cut after seven
beats.

The mutants were drawn again on the mended RTL (``signoff run ... --only
mutants`` at f188b4a): the top 29 of 30 and 18 of 20 (survivors 2, 104,
108), the ingress 28 of 30 and 19 of 20 (survivors 6, 27, 98). The rows of
the two synchronizers' "never reset" survivors left the test plan, since
those synchronizers have no reset now. ``make bench-top``, ``make
bench-ingress`` and ``make reset-x`` passed (16 of 16 items; 844 core cycles
without X), and the ``lrx_ready`` rise after a core reset stayed inside 5
to 8 core cycles (5.31 to 6.27).

3. The partitions
=================

``make ingress-views THREADS=8`` rebuilt the ingress from synthesis on the
RTL of f188b4a in the clone of R26, whose ``build/`` it kept; the bank's
stages were up to date. Stage times in seconds:

===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
Level                synth  floor  scan  gpl  repair  dpl  cts  shift  grt  drt    final  gds  ECO  ECO gds  views
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====
``rct_ingress``      20     21     20    114  44      63   399  46     97   1,931  74     6    58   5        95
===================  =====  =====  ====  ===  ======  ===  ===  =====  ===  =====  =====  ===  ===  =======  =====

The early run on the synthesized netlist passed (``constrained``,
``exceptions``, ``sdc``: 19, 3 and 23 items), so every constraint on
``u_wr_sync`` and ``u_ready_sync`` still finds its pins. The mend of section
4 changed ``flow/lib/eco.tcl``, so both partitions' ECOs ran again
(``make bank-views`` and ``make ingress-views`` side by side). Neither
resized a cell to another width, and both came out byte for byte as before
(SHA-256 of ``6_final.odb``, GDS, LEF, netlist and Liberty), their SPEF
files differing only in the ``*DATE`` line.

=============================  ================================================================
Run                            Verdict and figures (``report.json``)
=============================  ================================================================
``rct_ingress-eco``            SIGNOFF PASS, 28 passed: setup +23.2 ps at SS, hold +6.7 ps at
                               FF (+26.4 ps at SS), shift setup +712.9 ps, 22.68 mW, drop
                               0.436%, clock-pin slew 53.3 ps; mutants 28 of 30 and 19 of 20
                               (survivors 6, 27, 98), gate-level runs 24 of 24
``rct_ingress``                SIGNOFF PASS, 27 passed, the same figures
``rct_bank-eco``               SIGNOFF PASS, 28 passed: setup +9.9 ps at SS, hold +7.0 ps at
                               FF, 64.67 mW, drop 0.259%; mutants 30 of 30 and 16 of 20
                               (survivors 97, 99, 102, 103), gate-level runs 24 of 24
``rct_bank``                   SIGNOFF OPEN, 26 passed, ``slack`` open under its row (-0.3 ps
                               at SS before the ECO)
=============================  ================================================================

Each run wrote its figures with ``--record``, so ``record`` is N/A and the
count of passed checks is one lower than in R26, whose partition runs
compared against rows already written.

4. The top
==========

``make top-eco-final THREADS=8`` rebuilt the top from synthesis on the
ingress's new views. The tree balanced in three rounds at 578.9 ps (84, 4
and 0 pads), the shift stage added 396 hold buffers, and the detailed
route ended with 0 violations. Its own report, which loads SS and FF
together and reads the SPEF once, gave setup +10.8 ps at SS and hold
-53.8 ps at FF.

The first ECO round then stopped after its detailed route (2,290 s) on the
placement check::

  [WARNING DPL-0005] Overlap check failed (1).
   hold3455 (BUFx3_ASAP7_75t_R) overlaps _16870_ (INVx1_ASAP7_75t_R)
  [ERROR DPL-0033] detailed placement checks failed.

A truncated copy of the ECO script, stopped after its detailed placement,
showed both cells locked at their old origins: the slew repair after the
hold buffers had made the old hold buffer ``hold3455`` a BUFx3 in place,
one site wider, and the ECO locks every old cell before it legalizes the
new ones. The ECO now places again, with the new cells, every cell that a
repair resized to another width (f5cd316); a threshold swap keeps its
width and stays locked. The round ran again and placed 3 such cells.

The rounds after it are listed below, in seconds.

===========================  ==========================================================
Stage or round               Time and outcome
===========================  ==========================================================
ECO round                    2,290; 87 delay cells off the ``lrx_`` inputs, 799 cells
                             added, 3 resized cells placed again, 8,759 nets routed
                             again, 0 faults
hold round                   2,882; trunk trim 0 pads out (latest tap 591.3 ps against
                             593.0 ps), 40 hold buffers, 1,195 nets routed again.
                             DRT-1231 on ``u_egress.entry[3291]/SE``, no new cell
                             near it; the retry left 2,418 faults to the route round
route round                  unroute 1, global route 78, detailed route 1,612 (495, 6
                             and 0 violations in its last passes), final 103, GDS 13;
                             0 faults. Its own report: setup -12.6 ps at SS on
                             ``csr_rdata[27]``, a ``csr_`` port path that this
                             session misreads (README, open items)
trim round                   47; 0 pads out (latest tap 565.5 ps), nothing routed
final round                  stopped: 73 cells added, 1 resized cell placed again,
                             1,883 nets routed again; DRT-1231 on
                             ``u_egress.entry[2489]/SE`` with no new cell near it, and
                             the retry left 5,738 faults, on which the stage stops
===========================  ==========================================================

5. What is open
===============

The final round, which writes the top's layout of record, did not finish,
so the top has no sign-off run, no flat timing and none of the project's
own checks on the mended RTL. The top of record stays R26, built on the
RTL before f188b4a. DRT-1231 met the ECO's detailed route twice in this
run, both times on a scan-enable pin of an egress FIFO register with no new
cell within 2 um, after none in R21 to R26. Its cause is still not found.
The route round, which routes the whole placement anew, routed clean; a
final round whose retry routes the whole placement anew in the same way
is the next step, and has not been tried.

==========================
Kaitaia-RCT Design Review
==========================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
Each finding below gives the failing case, its severity, the fix now in
*Kaitaia-RCT Specification* or the reason for none, and the test or run that
covers it. Rows R1 to R13 come from the first review of the plan, rows A1
to A4 from a second reading of it, and rows B1 to B6 from the protocol
models, the testbench and reading the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A context with N = 1 and P = 1 started draining at the completing
       packet's header. Drain beat 0 followed accumulate beat 0 by one cycle
       and read row {c, 0} of bank 0 before the new sums were written, so all
       8 egress beats were stale. Every completion by a slot-0 packet failed
       the same way.
     - Serious
     - The first drain of a context waits ``DRAIN_GAP = 5`` cycles after the
       completing packet's last launch slot has been launched, derived from
       the bank pipeline (specification, section 3.5).
     - Bank pipeline model in *Kaitaia-RCT Protocol Models*. Testbench case
       completing a context with a slot-0 packet at exactly the gap.
   * - R2
     - With ``LANES = 2`` and the whole row read at once, the last SRAM pair
       of the row was written 11 cycles after the read, against the limit
       of 7.
     - Serious
     - Each word group is read, selected, added and written in its own
       cycles, so every SRAM word turns around in 5 cycles at either LANES
       value (section 3.4). ``LANES`` stays 4 for throughput.
     - Pipeline model at ``LANES`` = 2 and 4. A bank simulation at
       ``LANES = 2``.
   * - R3
     - A new ``lrx_sop`` on beat 6 of the first slot-1 packet of a context
       came after beats 0 to 4 had been summed from +0.0. The packet could
       not be dropped whole, and the next packet broke the four-bank stripe.
     - Serious
     - A length error aborts the context with the malformed status, and every
       accepted packet gets exactly 8 launch slots, short ones filled empty
       (section 5.3).
     - Testbench error run with short and long packets, followed by normal
       traffic on another context.
   * - R4
     - ``rst_link_n`` while the buffer held a complete packet for context 7
       lost that packet. Context 7 never reached N x P and kept its chunk ID
       armed until a core reset.
     - Serious
     - Software can abort an armed context, which gives up a packet of the
       context still open and posts an aborted completion once the beats
       already launched have passed the launch stage (section 5.2).
     - Testbench link reset run with a packet queued behind the cut one,
       then the abort. Run ``abort`` with a packet of the context still open
       at the abort.
   * - R5
     - Context 3 was draining chunk A with ``eg_tready`` low when chunk B was
       armed on it. B restarted slot-0 rows from +0.0, A streamed B's partial
       sums, and B never completed.
     - Serious
     - An arm is refused unless the context is idle, and N outside 1 to 64 or
       P outside 1 to 4 is refused.
     - Testbench register run with each refusal and an arm in the cycle in
       which the context returns to idle.
   * - R6
     - A bank at 52% utilization has about 2,950 um2 of cells, so 295 um2 of
       hold buffers at most. Station registers 100 ps apart on 600 chain bits,
       SRAM inputs and scan needed about 16% in all.
     - Serious
     - Station registers of neighbouring partitions within 30 ps, SRAM clock
       pins up to 40 ps early, hold buffers counted at each partition's first
       clock-tree run (section 8.2).
     - Hold-buffer area script on the first clock-tree run and on every
       signed-off run.
   * - R7
     - A divider clocked at the full core latency of about 550 ps, with its
       clock-to-output, the test mux and a tree to about 900 registers, put
       the AXI4-Lite insertion at 725 to 800 ps, over 714 ps.
     - Serious
     - The divider runs from an early trunk tap so that the ``clk_csr`` sinks
       land within 50 ps of the core mean.
     - Insertion-delay script at both corners on every clock-tree run.
   * - R8
     - At about 2.4 W/mm2 in a bank, one feed point per pad at 50 um pitch
       gave 3.9 to 4.2% of drop, and points on the straps under the pads about
       2.0%, against a top share of 2%. A partition used only about 0.3% of
       its 1%.
     - Serious
     - The drop is split 2.5% for the top and 0.5% per partition, with feed
       points on the M9 straps under each pad (section 11), computed with the
       workload's activity.
     - ``signoff`` ir at each level, and the power plan's run record.
   * - R9
     - A bank with sinks at 260 to 310 ps and an ingress at 310 to 360 ps on a
       tap 30 ps later each met a local skew of 50 ps, yet differed by 130 ps.
     - Serious
     - Every partition publishes its sink range, all ranges fall in one 70 ps
       window, and trunk taps agree within 30 ps.
     - Flat skew script over every core sink, SRAM clock pins included, at
       both corners.
   * - R10
     - numpy on this machine gives 0xFFC00000 for +inf + -inf and keeps input
       NaN payloads, so model and RTL bits differed.
     - Minor
     - Every NaN result is replaced by 0x7FC00000 (BF16 0x7FC0) after each
       addition, in the model and the RTL.
     - Testbench arithmetic run with NaN, infinity, subnormal and overflow
       values.
   * - R11
     - The kit's SRAM models are single-port and OR each write into the old
       word, so a re-armed context would keep the previous chunk's ranks.
     - Minor
     - The project's own two-port model from the Liberty view, with X on a
       read of a word written in the same cycle.
     - Every testbench and gate-level run uses it.
   * - R12
     - The plan gave no depth for the egress FIFO. The credit loop is about
       18 cycles, and such a FIFO fills about half of a 32 um east region.
     - Minor
     - A FIFO depth derived from the loop (section 3.6), and an east region
       40 um wide.
     - Testbench back-pressure run with one contributor, which must keep one
       egress beat per cycle while ``eg_tready`` is high.
   * - R13
     - With SRAM columns two macros high, a band between columns left
       32.8 um of edge for about 560 chain ports.
     - Minor
     - The SRAMs stand in the bank's interior, and the chain ports use the
       full height of the west and east edges (section 10).
     - Floorplan check in CI (pin sides and layers, macro positions and
       orientations).
   * - A1
     - Asserting ``rst_core_n`` with an asynchronous clear on the divider
       could end a ``csr_aclk`` phase early and stop the clock for the whole
       reset.
     - Serious
     - The divider has no asynchronous reset and keeps running through reset.
       It is cleared synchronously for one cycle when the synchronized core
       reset is released (section 6.1).
     - Testbench reset runs, which check that ``csr_aclk`` keeps running
       through every core reset with phases of one to two core periods.
   * - A2
     - After ``rst_core_n`` alone, the DMA engine could join the beats of two
       chunks, and a register access accepted before the reset was never
       answered.
     - Serious
     - ``eg_flush`` and ``csr_flush`` are high during the reset. While they
       are high, the DMA engine drops its open chunk and the AXI4-Lite master
       ends its unanswered accesses with an error.
     - Testbench core reset run.
   * - A3
     - An output budget of 500 ps leaves 578 ps of the period after the
       setup uncertainty. Counted from the clock pin, the clock latency and
       the clock-to-output up to the pin would use all of it.
     - Rejected
     - Budgets count from the mean clock arrival at the block's registers,
       which the block publishes as its clock latency. Only the port
       register's skew and the path to the pin count against them
       (section 9.1).
     - Sign-off timing with port delays set by ``at_mean_arrival``.
   * - A4
     - Choosing ``LANES`` by the cell count nearest the estimate could select
       ``LANES = 2``, which halves throughput.
     - Serious
     - ``LANES`` is fixed at 4. The first synthesis corrects only the cell
       estimate and the bank outline (section 4).
     - ``FIGURE beats_per_kcycle`` of the testbench workload run.
   * - B1
     - An accepted packet ended with ``lrx_eop`` on beat 4 and the next
       packet of the same chunk followed one link cycle later. The context
       left the armed state only when the short packet's last launch slot
       was launched, so the next header was still accepted into it.
     - Serious
     - The error takes the context out of the armed state while the short
       packet's last slot is in stage 4, one cycle before any later header
       is decided (section 3.3).
     - Testbench run ``drops`` (it failed before the fix).
   * - B2
     - The egress credit loop is 11 + X cycles, not 10 + X. At
       ``LANES = 2`` (X = 10) it is 21 cycles against 20 FIFO entries, and a
       single-contributor stream showed a one-cycle bubble.
     - Minor
     - The return FIFO has 21 entries and the drain issuer 21 credits
       (section 3.6).
     - Run ``backpressure`` of the bench and of ``make lanes2-sim``.
   * - B3
     - With the first drain 5 cycles after the completing packet's last
       launch, every drain read of a word comes at least 7 cycles after its
       last write, so the bank's read-modify-write bypass is never selected.
     - Minor
     - None. The bypass stays as the plan's protection for reads in the
       write cycle. No test can reach it, so a mutant of its select is
       expected to survive.
     - Invariant of the pipeline model in *Kaitaia-RCT Protocol Models*.
   * - B4
     - With the bitmap-valid flag sampled in cycle 2, a replay three cycles
       after the original skipped the bitmap read and was accepted again
       (counterexample C4 of the protocol model).
     - Minor
     - Not reachable in the RTL: every packet takes exactly 8 slots at the
       buffer's read side, so headers are at least 8 cycles apart and the
       earlier write has landed. The bitmap write-to-read bypass of the plan
       is therefore not built.
     - ``make model-xfail`` (C4). Testbench run ``drops`` with back-to-back
       replays.
   * - B5
     - A header of a completed chunk decided in the two cycles before the
       completing packet's last slot was launched found the context still
       armed. It was counted as a duplicate or range drop where the
       specification counts it as unmatched. Only the counters differed.
     - Minor
     - A packet is counted while its last slot is in stage 4, where B1's
       errors act, so the context leaves the armed state before any later
       header is decided (sections 3.5 and 5.1).
     - Testbench run ``drain_gap``, a header of the completed chunk right
       behind the completing packet.
   * - B6
     - A beat in the buffer's read register at a link reset was lost, and its
       packet was reported as cut (status 3) even when it was the last beat.
       A header that had ended a short packet was counted nowhere.
     - Minor
     - A link reset loses only the beats that have not reached the read
       register when the read side enters reset. A beat in the read register
       is handled as if no reset had come, and the cut takes effect after it
       (section 6.1).
     - Testbench run ``reset_link``, link resets behind a short packet whose
       ending header waits in the read register.

===========================
Kaitaia-RCT Protocol Models
===========================

Two Murphi models check the rules by which the ingress accepts, sums and
completes packets, and the bank pipeline that reads and writes the partial
sums. The protocol model follows every message between software, the link,
the contexts, the drain issuer and the egress. The pipeline model follows one
bank cycle by cycle, with its SRAMs, operand select, bypass and drain row. Both
are checked by Rumur (Debian package ``rumur``), whose generated checkers are
compiled with ``cc -O2 -mcx16`` and run with two threads. ``make model`` runs
the checks that must pass and ``make model-xfail`` the runs that must stop on a
named violation (``murphi/model.mk``).

1. Protocol model
=================

1.1 Scope
---------

Each rule firing of ``murphi/rct_protocol.m`` is one ``clk_core`` cycle.
Software arms and aborts contexts, and an arm is refused when the context is
busy, when its chunk ID is armed in another context, or when N or P is out of
range. A packet is a header, matched against the armed contexts in the cycle in
which it arrives, and one later event that stands for its last launch slot.
The header decision keeps the cycles of the ingress schedule in the
specification: the bitmap word is read together with the bitmap-valid flag in
cycle 3 (section 4), the word and the context state are tested in cycle 4, and
the word is written in cycle 5. Accepted
packets wait for their last launch slot, which either counts the packet or,
for a length error, aborts the context with the malformed status, unless the
context has given the packet up (section 4, rule 3). The drain issuer takes
completed and aborted contexts one at a time and spends one egress credit per
command. The egress FIFO returns the credits and holds back an entry with a
completion while the completion queue is full. A context returns to idle when
its completion is accepted.

In each cycle at most one of these happens: a header arrives, the oldest
accepted packet reaches its last launch slot (whole or short), the head of the
egress FIFO is accepted, the head completion is accepted, or both of the last
two. A register command may share its cycle with nothing, with a last launch
slot or with an accepted completion, which are the meetings that *Kaitaia-RCT
Ports, Registers and Behaviour* specifies in section 6. Headers may arrive in
consecutive cycles while no more than three packets are between their match
and their last launch slot. In the block, the headers of whole packets reach
the bitmap test at least 8 cycles apart, and only a header that directly
follows a short packet comes sooner, so the model covers more spacings than
the block can produce.

1.2 Size
--------

The model is as small as it can be while requests still meet. Its sizes are
listed below.

====================================================  ========  ===========
Item                                                  Model     Block
====================================================  ========  ===========
Contexts                                              2         16
Chunk IDs                                             2         2^24
Contributors N                                        1 or 2    1 to 64
Packet slots P                                        1         1 to 4
Drain commands per slot                               2         8
Packets between match and last launch slot            3         2
Egress credits (``EGR_DEPTH``)                        2         21
Completion queue (``CPLQ_DEPTH``)                     1         4
====================================================  ========  ===========

Software may arm with (N, P) = (2, 1) or (1, 1), or with (3, 1) and (1, 2),
which are refused. A header may carry slot 1, which is out of range for every
chunk.

1.3 Checks
----------

The properties below are checked in every reachable state or transition.

===========  ================================================================================
Property     Check
===========  ================================================================================
Ownership    A chunk ID matches at most one armed context. A packet is accepted only while
             its context is armed and in the arming that it matched, and it is summed once,
             into the row of its own slot. A context is never armed while a bitmap write of
             its own, or a drain, egress entry or completion for it, is in flight.
Data         Each drain command finds its row holding exactly the ranks accepted for it,
             which are ranks 0 to N-1. A duplicate is dropped exactly when its rank was
             accepted before. The first accepted packet of a slot starts an empty row and no
             other packet does. The bitmap test never uses an unknown (X) word, and while a
             context is armed its bitmap word equals the accepted ranks.
Order        The beats of a chunk leave the egress in order with no other beat between
             them. A completion is posted only for a posting context, after all of its
             beats for status 0 and after none for the other statuses. A packet lands only
             in the context and arming that accepted it, and only while that context is
             armed. A completion without data is never issued while a header of its context
             is in the bitmap write stage, and an arm never finds a packet that its context
             still claims.
Credits      Credits and egress FIFO entries always add up to ``EGR_DEPTH``.
Deadlock     No state has only moves that return to itself (Rumur's stuttering check), and
             from every state all contexts can return to idle with the launch queue, egress
             FIFO and completion queue empty (liveness).
===========  ================================================================================

Every handler asserts the state that it expects, so a message that arrives in
a state that does not expect it stops the run. Covers show that the runs reach
a header tested against the write of the header one cycle ahead and two cycles
ahead, a header dropped at the test because its context was aborted or
completed, an abort in the cycle of the last count, an abort with an accepted
packet still to launch, a packet given up by its context reaching its last
launch slot, also after the context has been armed again, an arm refused in
the cycle in which its context returns to idle, each kind of arm refusal, and
a chunk ID armed on a second context while the first still drains it.

1.4 Left out
------------

The model leaves out the following.

- Payload beats and the launch register. A packet's 8 launch slots are one
  event, so the empty slots of a short packet and their effect on the next
  packet are not modelled.
- P above 1. An earlier version of the model with P up to 2 ran past the limit
  of five minutes, so P is 1 and a slot-1 header stands for every slot out of
  range.
- The link reset, whose status-3 completion takes the same path as a length
  error.
- Packet counters, the register interface with its command handshake, and the
  sequence number of the completion descriptor.
- The two-stage return pipeline of ``egr_credit`` and ``egr_posted``. A credit
  returns, and a context returns to idle, in the cycle of the FIFO pop or the
  accepted completion.
- The bank pipeline and the drain gap. A packet's sums land at its last launch
  slot and a drain command reads its row when it is issued.

2. Pipeline model
=================

2.1 Scope
---------

Each rule firing of ``murphi/rct_pipeline.m`` is one ``clk_core`` cycle of the
ingress launch register. The launch register takes at most one accumulate beat
per cycle (one every second cycle with ``LANES = 2``), the beats of a packet in
order and with any gaps between them. A packet counts when its last slot is
launched. The drain issuer drains one context at a time, beats 0 to 7 in
order. It starts ``DRAIN_GAP`` cycles after the completing packet's last
launch, skips the bank whose accumulate beat is in the launch register in the
same cycle, and waits in any cycle without an egress credit.

Bank 0 is followed cycle by cycle. Its station takes an item one cycle after
launch (cycle S). Group g is read in S+g and selected in S+g+1 from the SRAM
data, from the value being written to the same word in S+g (the bypass), or as
+0.0 on first arrival, and it is written in S+g+5. A drain uses the same read
and select and puts each selected group in the drain row, which the return
register takes in the cycle after the last group is selected. A count of
contributions per SRAM word stands for the FP32 sum, so a missed or doubled
contribution shows as a wrong count. A drained context is armed again as soon
as its drain reads have left the bank, and the sums that it leaves in the SRAMs
are treated as unknown. An accumulate beat and a drain command for one bank
pass the same number of stations, so bank 0 shows the relative timing of every
bank.

2.2 Size
--------

The model runs with both values of ``LANES``. The sizes are listed below.

==================================================  ============  ============
Item                                                LANES = 4     LANES = 2
==================================================  ============  ============
Word groups per beat (SRAMs per group)              4 (2)         8 (1)
Last write, cycles after the station                8             12
Cycles between launches, at least                   1             2
Cycles between drain commands, at least             1             1
Contexts, N, P                                      2, 2, 1       2, 2, 1
Rows of one context in bank 0                       2             2
==================================================  ============  ============

2.3 Checks
----------

The properties below are checked in every reachable state or transition.

==============  ================================================================================
Property        Check
==============  ================================================================================
Data            Every drain select finds a count equal to the contributions launched into its
                row, which is N. Every row that enters the return register holds groups of one
                drain only, each with the count N.
Ports           The station never takes an accumulate beat and a drain in one cycle. The
                pipeline holds one item per cycle of age, so this is also the condition for
                one read and one write per SRAM per cycle. Two accumulate beats never overlap
                in the add lanes.
Unknown values  A select never uses an X (the read of a word written in the same cycle) or a
                sum left by an earlier arming.
Read to write   5 cycles for every word group, against the limit of 7.
Bypass reach    With the gap counted from the last launch the bypass is never selected
                (invariant). With the gap counted from the launch of the same beat it is
                (cover).
Deadlock        From every state every context can drain and open again (liveness).
==============  ================================================================================

Covers also show a drain skipped for an accumulate beat, a drain reaching the
station one cycle after an accumulate beat, and the reverse.

2.4 Left out
------------

The model leaves out banks 1 to 3, which see the same relative timing, and P
above 1. It leaves out drain commands without data, which read no SRAM and
reach the return register at the same offset (the protocol model carries
them), the FP32 arithmetic and rounding, the return chain after the return
register, and the egress, whose credits are a free input. Its ``LANES = 2``
runs issue at most one drain command every second cycle, slower than the
block, and keep one drain row.

3. Runs
=======

The figures below were produced by ``make -f murphi/model.mk model`` and
``make -f murphi/model.mk model-xfail``, with two checker threads. Time is wall
time of the checker, liveness proof included.

=======================  ========================================  ======  ========  ===========  =====
Run                      Constants changed                         Result  States    Rules fired  Time
=======================  ========================================  ======  ========  ===========  =====
protocol                 (none)                                    pass    317,530   26,195,565   139 s
pipeline_lanes4          (none)                                    pass    44,546    168,248      4 s
pipeline_lanes2          ``LANES = 2``                             pass    108,446   334,944      16 s
pipeline_lanes4_gap4     ``DRAIN_GAP = 4``                         pass    44,128    167,540      4 s
pipeline_lanes4_gap1     ``DRAIN_GAP = 1``                         pass    42,356    165,604      5 s
pipeline_beat_lanes4     ``GAP_PER_BEAT = true``                   pass    510,454   1,971,956    65 s
pipeline_beat_lanes2     ``GAP_PER_BEAT = true``, ``LANES = 2``    pass    675,214   2,199,456    142 s
pipeline_beat_gap4       ``GAP_PER_BEAT = true``,                  C1      16 steps               <1 s
                         ``DRAIN_GAP = 4``
pipeline_lanes2_pace1    ``LANES = 2``, ``DRAIN_PACE = 1``         C2      46 steps               1 s
pipeline_late_load       ``LOAD = GROUPS + 2``                     C3      28 steps               <1 s
protocol_flag_cycle2     ``FLAG_CYCLE = 2``                        C4      9 steps                <1 s
protocol_no_recheck      ``RECHECK_AT_TEST = false``               C5      7 steps                <1 s
=======================  ========================================  ======  ========  ===========  =====

The last five runs stop on the violation named in section 6. Their steps are
the rule firings in the trace that Rumur reports. Each is one cycle, except the
drain issuer's start in the protocol model, which takes no time. A trace can
differ by a few steps from run to run, because two threads search the states
in a varying order. The whole of
``make model`` took 6 min 34 s of wall time, compilation included.

4. Rules fixed by the models
============================

Writing the models settled the points below, which the specification and the
RTL must follow.

1. The bitmap-valid flag is sampled in cycle 3, together with the bitmap read,
   and not in cycle 2. The test in cycle 4 takes the word from the write stage
   when the header one cycle ahead writes the same word, from a one-entry
   history of the previous cycle's write when the header two cycles ahead wrote
   it, and from the SRAM otherwise. Either bypass counts as flag set, so the
   packet is launched without ``acc_first`` and its write masks all bits but
   its rank.
2. The test in cycle 4 drops a header whose context has left the armed state
   since its match, through an abort, a length error or the last count. Such a
   header is counted as unmatched.
3. A context that leaves the armed state, by an abort, a length error or its
   last count, gives up at once every packet that it accepted whose last
   launch slot has not yet come. That slot then lands in no context, even
   after the context has been armed again. A completion without data is
   issued only when no header of its context is in the bitmap write stage.
4. A header matched in the cycle of an arm sees the context as it was before
   the arm, so it is unmatched.
5. An abort in the cycle of a length error in one of the context's packets wins
   and posts status 1, as it does against the last count. A length error after
   an abort leaves status 1.
6. The drain issuer may take completed contexts in any order. Every order
   passes.
7. An arm of a chunk ID that another context still drains or posts is
   accepted, and headers then match only the armed context.
8. The return register takes a bank's drain row in the cycle after its last
   group is selected. Drain commands for beats b and b+4 can reach a bank 4
   cycles apart, so a later load needs a separate drain row per drain.
9. With ``LANES = 2`` the drain issuer sends one drain command per cycle, as
   with ``LANES = 4``. The drains of beats b and b+4 then reach a bank at
   least 4 cycles apart, while a row takes 8 cycles to select, so a single
   drain row can mix them (C2). The bank therefore selects and rounds a row
   in two sections of four word groups, each serving one drain at a time, and
   holds the first section until the second is rounded.

5. Drain gap and bypass reach
=============================

With the gap counted from the completing packet's last launch, the drain
command for a beat leaves the launch register at least ``DRAIN_GAP + 7``
cycles after the last accumulate beat for the same row. The beats of a packet
launch in order at most one per cycle, and the drain starts with beat 0. The
drain read of group g therefore comes at least ``DRAIN_GAP + 2`` cycles after
the write of that group, and gaps of 1, 4 and 5 all pass (runs
pipeline_lanes4_gap1, pipeline_lanes4_gap4 and pipeline_lanes4). Accumulate
reads of one word are at least 8 cycles apart (16 with ``LANES = 2``). Neither
path selects the read-modify-write bypass in any run that counts the gap from
the last launch, so no testbench can reach the bank's bypass under this rule.

The gap of 5 is the smallest that works when the gap is counted from the
launch of the same beat and the context completes as its last packet starts
to launch. Under that rule a drain reads each group in the cycle in which the
group is written, the bypass supplies the sum (runs pipeline_beat_lanes4 and
pipeline_beat_lanes2), and a gap of 4 fails (C1).

6. Counterexamples
==================

Each counterexample below is reproduced by ``make model-xfail`` and is covered
by the testbench case given with it.

====  ====================================================  ====================================================
ID    Violation and trace                                   Testbench case
====  ====================================================  ====================================================
C1    Drain read misses a contribution. The gap is          Complete a P = 1 context with N = 2, the last
      counted per beat and N = 2. The second packet's       packet from rank 1 and no other traffic, so that
      beat 0 is launched in cycle L and completes the       the drain starts as early as the RTL allows, and
      context. The drain command for beat 0 follows in      compare all 8 egress beats with the reference
      L+4 and reads group 0 in bank 0 one cycle before      model.
      the accumulate beat writes it, so the row holds
      one contribution.
C2    Drain row mixes two drains (``LANES = 2``, one        In the ``LANES = 2`` build, drain a completed chunk
      drain command per cycle). Drain commands for beats    with ``eg_tready`` high and credits to spare, so
      0 and 4 reach bank 0 4 to 7 cycles apart, and the     that drain commands go out back to back, and
      second drain's group 0 enters the drain row before    compare every egress beat.
      the return register has taken the first row.
C3    Drain row mixes two drains (``LANES = 4``, drain      In the default build, the same back-to-back drain
      row taken two cycles after the last select). Drain    as for C2, with P = 1 and P = 4.
      commands go out one per cycle, so those for beats
      0 and 4 reach bank 0 four cycles apart.
C4    Duplicate packet accepted (flag sampled in cycle      A short packet of three beats from rank r in slot s
      2). A packet and its replay reach the header          of an armed chunk with an empty slot, followed at
      decision 3 cycles apart. The replay samples the       once by a whole packet with the same rank and slot.
      flag in the cycle in which the first packet's         Expected: one length error, one accepted packet,
      write sets it, skips the read and is accepted.        the replay counted as a duplicate or as unmatched,
                                                            and one completion with status 2. Repeat with
                                                            short packets of one and two beats.
C5    Launch for a context that has completed (no state     Abort an armed context while a header for it is in
      check at the test). A header is matched while its     the header decision, sweeping the abort over the
      context is armed, the context is aborted, and the     cycles around the header, then arm the context
      header is still accepted at the test. Its last        with a new chunk and complete it. Expected: the
      launch slot then lands in the aborted context.        header is either accepted or dropped as unmatched,
                                                            and the new chunk's data equal the reference
                                                            model.
====  ====================================================  ====================================================

==========================================
Kaitaia-RCT Ports, Registers and Behaviour
==========================================

Kaitaia-RCT receives BF16 reduction packets from the link receive layer,
drops duplicates, sums accepted payload in FP32 and streams each finished
chunk to the DMA engine, followed by a completion descriptor. This document
gives every port, register and ordering rule that a testbench needs. Numbers
that follow from the pipeline (latencies, the drain gap) are derived in the
*Kaitaia-RCT Specification*.

1. Data format
==============

A chunk has N contributors (1 to 64) and P packet slots (1 to 4). Every
packet is exactly 8 beats of 256 bits. Beat ``i`` of the packet in slot ``s``
has the beat index ``b = 8*s + i`` (0 to 31). Element ``e`` of a beat (0 to
15) is the BF16 value in bits ``16*e+15 : 16*e``, and it is element
``16*b + e`` of the chunk, so a chunk holds ``128*P`` elements.

Each element is added into its FP32 sum in arrival order, starting from +0.0,
by IEEE binary32 addition with round to nearest even and subnormals kept. A
BF16 input widens to FP32 exactly (16 zero bits appended). Every NaN result of
an addition is replaced by 0x7FC00000. The final sum is rounded to BF16 by
round to nearest even on the upper 16 bits, and a NaN sum becomes 0x7FC0.

2. Top-level ports (``rct_top``)
================================

The table lists every port of the top level. Directions are seen from the
block.

2.1 Clocks, resets and test
---------------------------

======================  =====  ====  ============  ================================================
Port                    Dir    Bits  Clock         Description
======================  =====  ====  ============  ================================================
``clk_core``            in     1     (clock)       Core clock, 900 MHz
``clk_link``            in     1     (clock)       Link clock, 781.25 MHz, asynchronous to core
``rst_core_n``          in     1     async         Core reset, active low
``rst_link_n``          in     1     async         Link reset, active low
``scan_en``             in     1     ``clk_core``  Scan shift enable
``scan_mode``           in     1     static        Test mode: bypasses the divider, enables ICGs
``scan_in[15:0]``       in     16    ``clk_core``  Scan chain inputs
``scan_out[15:0]``      out    16    ``clk_core``  Scan chain outputs
======================  =====  ====  ============  ================================================

2.2 Link receive (``clk_link``)
-------------------------------

=======================  =====  ====  ================================================================
Port                     Dir    Bits  Description
=======================  =====  ====  ================================================================
``lrx_valid``            in     1     A beat is present this cycle
``lrx_sop``              in     1     First beat of a packet; the header fields are valid
``lrx_eop``              in     1     Last beat of a packet
``lrx_chunk_id[23:0]``   in     24    Chunk ID (with ``lrx_sop``)
``lrx_rank[5:0]``        in     6     Sender rank (with ``lrx_sop``)
``lrx_slot[1:0]``        in     2     Packet slot (with ``lrx_sop``)
``lrx_data[255:0]``      in     256   Payload, 16 BF16 elements
``lrx_credit``           out    1     One credit returned to the sender this cycle
``lrx_ready``            out    1     The receive path is out of reset and accepting beats
=======================  =====  ====  ================================================================

The sender holds a credit count. It sends a beat only while it holds a credit
and ``lrx_ready`` is high, and each beat costs one credit. Each cycle in which
``lrx_credit`` is high gives one credit back. While ``lrx_ready`` is low the
sender zeroes its count and sends nothing. After ``lrx_ready`` rises the block
returns the full elastic-buffer depth of 16 credits, then one credit for every
beat that the core side reads from the buffer. Beats that arrive while
``lrx_ready`` is low are ignored.

2.3 Egress stream and completions (``clk_core``)
------------------------------------------------

=======================  =====  ====  ================================================================
Port                     Dir    Bits  Description
=======================  =====  ====  ================================================================
``eg_tvalid``            out    1     AXI4-Stream valid
``eg_tready``            in     1     AXI4-Stream ready
``eg_tdata[255:0]``      out    256   16 BF16 results, element ``e`` in bits ``16*e+15 : 16*e``
``eg_tlast``             out    1     Last beat of a chunk (beat ``8*P-1``)
``eg_tid[3:0]``          out    4     Context of the chunk
``eg_flush``             out    1     The egress is in reset; the open chunk, if any, is void
``cpl_valid``            out    1     Completion descriptor valid
``cpl_ready``            in     1     Completion descriptor ready
``cpl_data[63:0]``       out    64    Completion descriptor (2.5)
=======================  =====  ====  ================================================================

A finished chunk leaves as ``8*P`` beats, beat 0 first, with no beat of
another chunk between them. Its completion descriptor is offered after the
chunk's last beat has been accepted. A completion without data (abort,
malformed packet, link reset) carries 0 beats and is offered in issue order
with the others.

2.4 AXI4-Lite (``csr_aclk``)
----------------------------

=======================  =====  ====  ================================================================
Port                     Dir    Bits  Description
=======================  =====  ====  ================================================================
``csr_aclk``             out    1     Forwarded AXI4-Lite clock, ``clk_core`` divided by two
``csr_flush``            out    1     The register interface is in reset; unanswered accesses are void
``csr_awvalid``          in     1
``csr_awready``          out    1
``csr_awaddr[11:0]``     in     12    Byte address; bits 1:0 are ignored
``csr_wvalid``           in     1
``csr_wready``           out    1
``csr_wdata[31:0]``      in     32
``csr_wstrb[3:0]``       in     4     Ignored; every write is a full word
``csr_bvalid``           out    1
``csr_bready``           in     1
``csr_bresp[1:0]``       out    2     OKAY (0) or SLVERR (2) for an unmapped offset
``csr_arvalid``          in     1
``csr_arready``          out    1
``csr_araddr[11:0]``     in     12
``csr_rvalid``           out    1
``csr_rready``           in     1
``csr_rdata[31:0]``      out    32
``csr_rresp[1:0]``       out    2     OKAY (0) or SLVERR (2) for an unmapped offset
=======================  =====  ====  ================================================================

The master runs on ``csr_aclk``. The block takes one write and one read at a
time. A write completes when both its address and data have been accepted; a
write to COMMAND answers on B only after the command has run in the core.
A write whose AW or W handshake comes no later than a read's AR handshake
runs first. For a read accepted earlier the order is free.

2.5 Completion descriptor
-------------------------

=========  ==========================================================
Bits       Field
=========  ==========================================================
23:0       Chunk ID
27:24      Context
29:28      Status: 0 done, 1 aborted by software, 2 malformed packet, 3 cut by a link reset
31:30      0
37:32      N - 1
39:38      P - 1
45:40      Beats streamed: ``8*P`` for status 0, else 0
55:46      0
63:56      Sequence number: completions posted before this one since reset, modulo 256 (the first is 0)
=========  ==========================================================

2.6 Response times
------------------

The table gives the most cycles from an event to the block's answer, with
``eg_tready``, ``cpl_ready``, ``csr_bready`` and ``csr_rready`` high, no other
drain pending and no access of the other AXI4-Lite channel ahead (2.4). They
are counted from the cycle of the event to the first cycle of the answer, in
``clk_core`` cycles for the first two rows and ``csr_aclk`` cycles for the
others. The steps are those of the specification, sections 3.3 to 3.6. A drain
command is skipped for an accumulate beat in the launch register at most once,
because consecutive launch slots go to consecutive banks.

==================================  =======  =======  ==============================================================
From and to                         LANES 4  LANES 2  Steps
==================================  =======  =======  ==============================================================
Last beat to the first egress beat  23       28       6 from the read register to the launch register (3.3), 1 more
                                                      at ``LANES = 2`` to keep the read side's pace, ``DRAIN_GAP``
                                                      of 5 (3.5), 1 skip, and 5 + X to the head of the egress FIFO
                                                      (3.6), with X = 6 or 10
Abort's B to its completion         15       19       The abort runs 2 or 3 cycles before ``csr_bvalid``, and its
                                                      drain command is in the launch register 4 cycles after it
                                                      runs. Then 1 skip, 5 + X to the egress FIFO and 1 to the
                                                      completion queue
Access to B or R, local             2        2        1 to start the access and 1 to the response register
Access to B or R, in the core       5        5        1 to start the access, 1 to raise ``cmd_req`` and 2 for the
                                                      command port (request register, run and ``cmd_ack`` on
                                                      ``clk_core``, then the response register), or 3 when a header
                                                      in stage 1 delays the run by one ``clk_core`` cycle
==================================  =======  =======  ==============================================================

The first row counts from the first cycle in which the completing packet's
last beat is in the elastic buffer's read register. The second holds for a
context with no accepted packet still to be launched. An access counts from
its last handshake. Local accesses are reads of ID, CONFIG, ARM_CHUNK,
ARM_SIZE, COMMAND and COMMAND_STATUS, writes other than to COMMAND and the
counters, and accesses to unmapped offsets. The others run in the core. An
access held behind one of the other channel answers at most 6 ``csr_aclk``
cycles after that access's answer.

3. Partition ports
==================

The partitions are hardened once each and ``rct_bank`` is placed four times.
All partition ports are timed on ``clk_core`` except the ``lrx_`` ports of
``rct_ingress``, which are on ``clk_link``.

3.1 Common ports
----------------

======================  =====  ====  ========================================================
Port                    Dir    Bits  Description
======================  =====  ====  ========================================================
``clk_core``            in     1     Core clock
``core_rst_n``          in     1     Core reset, asserted asynchronously, released on ``clk_core``
``scan_en``             in     1     Scan shift enable
``scan_mode``           in     1     Test mode
``scan_in[2:0]``        in     3     Partition scan chain inputs
``scan_out[2:0]``       out    3     Partition scan chain outputs (tied low in RTL)
======================  =====  ====  ========================================================

3.2 Beat chain (``beat_in_*`` west, ``beat_out_*`` east)
--------------------------------------------------------

Each cycle the beat chain carries one accumulate beat and one drain command.
Every station registers both once. A station takes an item whose hop count is
0 and passes every other item on with its hop count decreased by one; a taken
item leaves the chain with its valid bit cleared.

=====================  ====  ==============================================================
Field                  Bits  Description
=====================  ====  ==============================================================
``acc_valid``          1     Accumulate beat present
``acc_hop``            2     Banks still to pass; the ingress sets ``b mod 4``
``acc_ctx``            4     Context
``acc_row``            3     ``b[4:2]``; the bank row is ``{acc_ctx, acc_row}``
``acc_first``          1     First accepted packet of this slot: add to +0.0
``acc_data``           256   16 BF16 elements
``drn_valid``          1     Drain command present
``drn_hop``            2     Banks still to pass (``b mod 4``; 0 for a command without data)
``drn_ctx``            4     Context
``drn_row``            3     ``b[4:2]``
``drn_last``           1     Last beat of the chunk; ``drn_cpl`` is valid
``drn_nodata``         1     Completion without data; no SRAM read
``drn_cpl``            34    ``{status[1:0], P-1[1:0], N-1[5:0], chunk_id[23:0]}``
=====================  ====  ==============================================================

Port names join the prefix and the field (``beat_in_acc_data[255:0]``).

3.3 Return chain (``ret_in_*`` west, ``ret_out_*`` east)
--------------------------------------------------------

=====================  ====  ==============================================================
Field                  Bits  Description
=====================  ====  ==============================================================
``valid``              1     Rounded beat or data-less completion present
``nodata``             1     Completion without data
``last``               1     Last beat of the chunk; ``cpl`` is valid
``ctx``                4     Context
``cpl``                34    As ``drn_cpl``
``data``               256   16 BF16 results
=====================  ====  ==============================================================

A drain command and its return travel a fixed number of cycles from issue to
the egress, the same for every bank, so returns reach the egress in issue
order.

3.4 ``rct_ingress`` own ports
-----------------------------

=========================  =====  ====  =====================================================
Port                       Dir    Bits  Description
=========================  =====  ====  =====================================================
``clk_link``               in     1     Link clock
``link_rst_n``             in     1     ``rst_link_n`` AND ``rst_core_n``, not synchronized
``lrx_*``                  --     --    As at the top level (2.2)
``cmd_req``                in     1     Register command request (four-phase)
``cmd_op[2:0]``            in     3     1 arm, 2 abort, 3 read, 4 clear counter
``cmd_ctx[3:0]``           in     4     Context for arm and abort
``cmd_chunk[23:0]``        in     24    Chunk ID for arm
``cmd_n[6:0]``             in     7     N for arm, as written by software
``cmd_p[2:0]``             in     3     P for arm, as written by software
``cmd_addr[6:0]``          in     7     Register word index for read and clear (offset / 4)
``cmd_ack``                out    1     Command done; result and data valid while high
``cmd_result[2:0]``        out    3     0 ok, 1 context busy, 2 chunk ID in use, 3 N or P out of range, 4 not armed, 5 bad operation
``cmd_rdata[31:0]``        out    32    Read data
``egr_credit``             in     1     One egress FIFO entry freed
``egr_posted``             in     1     A completion was accepted on ``cpl_``
``egr_posted_ctx[3:0]``    in     4     Its context
``beat_out_*``             out    --    Beat chain launch (3.2)
=========================  =====  ====  =====================================================

The command port is a four-phase handshake on ``clk_core``. The requester
raises ``cmd_req`` with stable fields and holds it. The ingress runs the
command once, raises ``cmd_ack`` with the result and holds it until
``cmd_req`` falls, then lowers ``cmd_ack``.

3.5 ``rct_bank`` ports
----------------------

The bank has the common ports, ``beat_in_*`` and ``ret_in_*`` on its west
edge and ``beat_out_*`` and ``ret_out_*`` on its east edge.

4. Registers
============

Offsets are bytes from the block's base. Unmapped offsets read 0 and answer
SLVERR; writes to them are ignored and answer SLVERR.

==========  ==================  ======  ===========================================================
Offset      Name                Access  Fields
==========  ==================  ======  ===========================================================
0x000       ID                  RO      0x52435401
0x004       CONFIG              RO      Reads 0x10151004 with [7:0] LANES (4), [15:8] elastic-buffer depth (16), [23:16] egress FIFO depth (21), [31:24] contexts (16)
0x010       ARM_CHUNK           RW      [23:0] chunk ID
0x014       ARM_SIZE            RW      [6:0] N, [10:8] P
0x018       COMMAND             WO      [3:0] context, [9:8] operation (1 arm, 2 abort); reads 0
0x01C       COMMAND_STATUS      RO      [2:0] result of the last COMMAND write, [8] a COMMAND write has run since reset
0x020       PKT_ACCEPTED        WC      Packets accepted at the header
0x024       PKT_DUPLICATE       WC      Packets dropped because their bitmap bit was set
0x028       PKT_UNMATCHED       WC      Packets whose chunk ID matched no armed context
0x02C       PKT_RANGE           WC      Packets with rank >= N or slot >= P
0x030       PKT_MALFORMED       WC      Length errors and beats outside a packet
0x034       CPL_DONE            WC      Completions posted with status 0
0x038       CPL_ABORTED         WC      Completions posted with status 1, 2 or 3
0x100+4c    CTX_STATE[c]        RO      [1:0] state (0 idle, 1 armed, 2 draining, 3 posting), [16:8] packets counted,
                                        those that ended whole while the context was armed (a packet still open at an
                                        abort never counts)
0x140+4c    CTX_CHUNK[c]        RO      [23:0] chunk ID, [29:24] N-1, [31:30] P-1
==========  ==================  ======  ===========================================================

WC counters are 32 bits and wrap. A write of any value clears the counter,
and a read does not clear it. ARM_CHUNK and ARM_SIZE are plain registers,
reset to 0, and their bits outside the fields read 0 and are ignored. A write
of COMMAND runs the operation with the current ARM_CHUNK and ARM_SIZE. After a
context returns to idle, its CTX_CHUNK and the count in its CTX_STATE keep
their values until the context's next accepted arm.

4.1 Arm and abort
-----------------

An arm is refused, and COMMAND_STATUS gives the reason, when the context is
not idle (result 1), when the chunk ID is armed in another context (result 2),
or when N is outside 1 to 64 or P outside 1 to 4 (result 3). Refusals are
checked in that order. An accepted arm clears the context's four
bitmap-valid flags and its packet count and sets it to armed.

An abort of an armed context posts a completion with status 1 and no data
once the context's beats already launched have passed the launch stage. A
packet of the context that is still open at the abort is given up. Its
remaining beats are never summed into the context, even if the context is
armed again before they arrive (section 5). An abort of a context that is not
armed is refused with result 4. An operation code other than 1 or 2 gives
result 5.

5. Packet handling
==================

A packet is accepted when its chunk ID matches an armed context, its rank is
below N, its slot is below P and its bitmap bit is clear. Every other packet
is dropped whole and counted once, by the first rule that it fails in the
order unmatched, range, duplicate. The first accepted packet of a slot starts
that slot's sums from +0.0.

A length error is a new ``lrx_sop`` before the eighth beat, a beat with
``lrx_eop`` before the eighth beat, or an eighth beat without ``lrx_eop``.
It counts once as malformed. If the packet had been accepted, its context
is aborted with status 2. After a length error, beats without ``lrx_sop``
are dropped uncounted up to the next ``lrx_sop``. A new ``lrx_sop`` always
starts a new packet. Any other beat that arrives with no packet open is
dropped and counted as malformed.

When N x P packets of a context have been counted, the context drains. Its
``8*P`` beats stream out, then its completion with status 0 is posted, and
the context returns to idle once the DMA engine has accepted the completion.

The rest of a packet whose context was aborted while the packet was open is
handled like a packet dropped at its header. The packet still takes its 8
launch slots, and the rest is summed into no context. A length error in it
counts once as malformed, and neither a length error nor a link reset in it
aborts a context. It counts in no other counter, because its header was
already counted as accepted.

6. Requests that meet
=====================

==========================================================  =====================================================================
Case                                                        Outcome
==========================================================  =====================================================================
Arm in the cycle in which the context returns to idle       Refused with result 1; the next arm is accepted
Abort in the cycle in which the last packet is counted      The abort wins: status 1, no data
Drain read and accumulate in one bank in one cycle          Never happens; the drain issuer skips the bank that takes the beat
Read and write of one SRAM word in one cycle                The read takes the value being written (bypass)
Counter clear in a cycle with an event                      The counter reads 1 afterwards
Read and write pending together on AXI4-Lite                A write whose AW or W handshake comes no later than the read's AR handshake runs first. For a read accepted earlier the order is free
Two packets for one bitmap word in consecutive cycles       The second sees the first one's bit
Abort and a link-reset cut of the context's packet          Either may act first. The completion has status 1, or status 3 and the abort gives result 4
==========================================================  =====================================================================

7. Resets
=========

Both resets are asynchronous and active low. ``rst_core_n`` resets the core
and register domains and holds the link side of the elastic buffer in reset.
``rst_link_n`` resets the elastic buffer only. The minimum lengths are 16
``clk_core`` cycles for ``rst_core_n`` and 8 ``clk_link`` cycles for
``rst_link_n``.

While any logic behind a port is in reset the port accepts nothing:
``lrx_ready``, ``csr_awready``, ``csr_wready``, ``csr_arready``,
``eg_tvalid`` and ``cpl_valid`` are low. ``eg_flush`` and ``csr_flush``
are high while their side is in reset. The DMA engine drops an open chunk
when ``eg_flush`` is high, and the AXI4-Lite master ends its unanswered
accesses with an error when ``csr_flush`` is high. A core reset also voids
every completion not yet accepted on ``cpl_``, so the DMA engine drops every
chunk whose completion it has not received. ``csr_aclk`` keeps
running through a reset, and each of its phases lasts at least one
``clk_core`` period.

After ``rst_link_n`` alone, the read side of the elastic buffer enters reset
on the second or third ``clk_core`` edge after ``rst_link_n`` falls. Beats
that have not reached the buffer's read register by then are lost, and their
contexts wait for a software abort. A beat in the read register is kept and
handled as if no reset had come, and the cut takes effect after it. The core
side drops the rest of a packet that is still open then, and if that packet
had been accepted, its context is aborted with status 3.

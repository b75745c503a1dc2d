===============================
Kaitaia-RCT Integration Notes
===============================

1. Block
========

Kaitaia-RCT is a 568 x 112 um strip that sits between the link receive layer
to the north and the DMA engine to the south, one instance per scale-up port.
Its ports and registers are given in *Kaitaia-RCT Ports, Registers and
Behaviour*, and the derivations behind the numbers below in *Kaitaia-RCT
Specification*.

2. Clocks
=========

The chip provides two clocks and receives one. They are listed below.

===============  =========  ============  ==================================================
Clock            Dir        Frequency     Notes
===============  =========  ============  ==================================================
``clk_core``     in         900 MHz       Core clock, west edge
``clk_link``     in         781.25 MHz    Link receive clock, west edge, asynchronous to
                                          ``clk_core``
``csr_aclk``     out        450 MHz       ``clk_core`` divided by two inside the block
===============  =========  ============  ==================================================

The AXI4-Lite master must run on ``csr_aclk`` as driven by the block. The clock
keeps running through a reset, and each of its phases lasts at least one
``clk_core`` period. In scan shift every clock input runs at 100 MHz, with
``scan_mode`` high.

3. Resets
=========

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low. The chip
may assert either alone at any time and release it without regard to the
clocks, because the block synchronizes both. Both clocks must run while a reset
is asserted. The minimum lengths are listed below.

================  =========================  =============================================
Reset             Minimum length             What it resets
================  =========================  =============================================
``rst_core_n``    16 ``clk_core`` cycles     Core and register sides, and the link side
``rst_link_n``    8 ``clk_link`` cycles      Link side of the elastic buffer only
================  =========================  =============================================

After ``rst_link_n`` alone, packets still queued in the block are lost, and
software aborts their contexts. A packet cut by the reset completes its
context with status 3 and no data.

4. Rules for the neighbours
===========================

4.1 Link receive layer
----------------------

The sender holds a credit count and sends a beat only while it holds a credit
and ``lrx_ready`` is high. Each beat costs one credit, and each cycle with
``lrx_credit`` high returns one. While ``lrx_ready`` is low the sender zeroes
its count and sends nothing. After ``lrx_ready`` rises the block returns 16
credits, then one for every beat it reads. The elastic buffer's 16 entries
cover a credit loop in which the link layer takes up to 2 ``clk_link``
cycles from a credit to the beat it allows, with 2 cycles to spare.

4.2 DMA engine
--------------

The DMA engine drops its open chunk while ``eg_flush`` is high. A core reset
also voids every completion not yet accepted on ``cpl_``, so the DMA engine
drops every chunk whose completion it has not received. A chunk is
``8*P`` beats ending with ``eg_tlast``, and its completion descriptor follows
its last beat. Completions without data carry no beats.

4.3 AXI4-Lite master
--------------------

The master ends every unanswered access with an error while ``csr_flush`` is
high. The block accepts no access while ``csr_flush`` is high, and the
register side leaves a core reset about when ``lrx_ready`` rises, and either
may be first (*Kaitaia-RCT Specification*, section 6.3).

5. Timing at the boundary
=========================

Budgets are the time that the neighbour uses outside the block. They are
listed below.

===================  ================  ==============  ==============  ===========================
Interface            Clock             Input budget    Output budget   Counted from
===================  ================  ==============  ==============  ===========================
``lrx_``             ``clk_link``      510 ps          510 ps          Published ``clk_link``
                                                                       latency
``eg_``, ``cpl_``    ``clk_core``      500 ps          500 ps          Published ``clk_core``
                                                                       latency
``csr_``             ``csr_aclk``      1110 ps         1110 ps         ``csr_aclk`` at its pin
===================  ================  ==============  ==============  ===========================

The block publishes, for ``clk_core`` and ``clk_link``, the mean clock arrival
at its registers as its clock latency. The DMA engine and the link layer
budget against that latency, so the chip's tree must clock their port
registers at the block's published latency, and any difference counts against
the neighbour's budget. The AXI4-Lite master budgets against ``csr_aclk`` as it
leaves the block's pin. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 10 fF load. The latency figures come from the
signed-off layout at each corner and are delivered with the views.

6. Pins
=======

The pin sides are listed below.

=============================================  =========================================
Ports                                          Edge
=============================================  =========================================
``lrx_*``                                      North, x = 16 to 80 um, M5 and M7
``eg_*``, ``cpl_*``                            South, x = 511 to 558 um, M5 and M7
``csr_*``, ``clk_*``, ``rst_*``, ``scan_en``,  West, full height, M4 and M6
``scan_mode``, ``scan_in[15]``,
``scan_out[15]``
``scan_in[14:0]``, ``scan_out[14:0]``          South, each under the partition pin that
                                               it joins, M5
=============================================  =========================================

The scan ports of the partitions' chains stand on the south edge, not on
the west edge with the other test ports, because from the west edge the far
banks' chain ends missed their functional budget of 500 ps (*Kaitaia-RCT
Specification*, section 10.3). The block's pin plan puts them on the west
edge, so this is an open item of the block.

The LEF of ``rct_top`` gives every pin's position and layer, and it is the pin
order that the link layer and the DMA engine build against.

7. Power
========

The block has one supply pair, VDD and VSS at 0.63 V at the slow corner. The
chip feeds it through 16 um pads on its M9 straps, in two rows at y = 31 um and
y = 81 um. Pad centres are at x = 9 + 25n um (n = 0 to 22), with VDD where n is
even in the lower row and odd in the upper row, and VSS in the other places,
23 pads for each rail. The block's power plan places its feed points on the M9
strap of each pad's rail beneath that pad. The static drop inside the block is
held to 3% per rail from those pads.

8. Scan
=======

Scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with
``scan_en`` and ``scan_mode``, shifted at 100 MHz. Scan ports are timed with
3.0 ns budgets in shift. ``scan_mode`` is static high for the whole test, and
the block's own reset synchronizers then pass the reset pins straight through.

9. Hand-off views
=================

``make handoff`` builds the views below for each level from a clean checkout.

=============  =============================================  =============================
View           Contents                                       Levels
=============  =============================================  =============================
GDS            Final layout                                   ``rct_bank``, ``rct_ingress``,
                                                              ``rct_top`` assembled
LEF            Abstract with pins, blockages and supply pins  all three
Liberty        Timing view, SS and FF, one corner a session,  all three
               written from an SDC without a driving cell
Netlist        Final Verilog netlist                          all three
SPEF           Extracted parasitics, SS and FF                all three
SDC            Constraints by mode (``func``, ``shift``)      all three
=============  =============================================  =============================

The Liberty views of ``rct_top`` carry its clock latency and port timing, so the
chip can be timed against the block before flat timing. The block is not
signed off until a sign-off run of every level passes, and the README states
the current result.

======================================
Runs P2 and P3: ingress and top placed
======================================

1. Ingress, run P2
==================

The ingress partition synthesized to 24,836 cells (estimate 20,000), with
5,286 flops in the elastic buffer alone, so the plan's 64 x 100 um outline
could not hold it at 55%. The outline became 108 x 100 um. Placed, it reads
48.9% utilization, 29,912 instances, +28.8 ps setup slack at SS (worst path: the
``core_rst_n`` recovery through repair buffers; worst core-to-core path
``drain_done_ctx`` to the context state, +71 ps) and 3.1% SLVT
(``build/rct_ingress/logs/dpl.log``). The estimate in the specification is
corrected from this run.

2. Top, run P3
==============

With the ingress at 108 um the strip is 611.7 x 112 um (west region 16 um,
ingress, four banks of 100 um with 12 um channels, east region 40 um). The
top was placed with the partitions as abstracts from their placed views.

=================================  ================  =========================================
Figure                             Value             Note
=================================  ================  =========================================
Top cells after synthesis          11,989            own logic; estimate 13,000
Placed instances (own)             20,158            taps, buffers and repair included
Setup WNS / TNS at SS              -23.6 / -60.3 ps  ideal clocks
Setup WNS at FF                    +253.6 ps
Hold WNS, FF                       +3.6 ps           ideal clocks, trial-tree partition views
=================================  ================  =========================================

The worst setup paths end on ``scan_out`` ports on the west edge, launched by
``u_bank3``'s scan output 500 um away (``reports/3_5_place_dp.setup.rpt``):
the functional budget that the specification gives the live chain ends
(500 ps) leaves too little for the length of the strip. These ports carry
no function, so the fix belongs to the scan stitching at the top (a
retiming flop or a chain order that ends each partition chain near its own
pins), not to the data path.

An earlier top run with partition views written without a clock tree read
-1088.8 ps of hold: the unbuffered clock-gate nets put 1.2 to 2.4 ns into the
views' clock-to-output. The views are now written with a trial tree built in
the views session only (``flow/lib/views.tcl``), which gave the figure above.
Repeaters at least every 100 um brought the ``scan_out`` paths from -98 ps
to -23.6 ps. A trial global route (not saved) ended with no overflow at every
level; peak layer usage was M6 37% in the bank, M2 39% in the ingress and
M3 18% at the top.

The picture (``doc/images/rct_top.png``) shows top cells placed in the 12 um
channel between ``u_bank2`` and ``u_bank3`` and along the south channel,
because the east region (40 um) holds the egress FIFO at about 80%
utilization. Widening the east region, or moving the completion queue and
counters west, is the next floorplan change; it is not made yet.

3. Not checked
==============

Clock trees, routing, flat timing and every sign-off check beyond the early
constraint checks were not run on these databases.

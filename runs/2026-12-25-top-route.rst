======================================================================
Runs R10 to R12: the top routed, the ingress and the bank again
======================================================================

R10: rct_top on the views of R9 and R8
======================================

The top ran from synthesis on the views of the bank of R9 and the ingress
of R8, at 8 threads. Its stages up to the tree ran with the flow of commit
3755828; the shift-mode repair, global route and every later stage with
that of e28200f (the run table marks it with a star). The run is the first
whose tree, repair and routing reach GDS at the top.

Decided by R6 and read on R10 before routing (readings on the
global-routed database in sessions with one corner loaded, as sign-off
times):

- The clk_csr divider register stood in the top's chain. Clocked off the
  trunk's root, some 400 ps ahead of the chain's next flop, its link broke
  hold by 375 ps at SS in R6. It is now left out of the chain
  (``scan_exclude``): its output is the clock that ``scan_mode`` bypasses.
- The tree builder skipped the ``clk_csr`` net (CTS-0105): the
  ``csr_aclk`` port buffer that repair had put on the clock mux's output is
  a BUFx4, a cell of the builder's own list, so the 146 ``clk_csr``
  registers stayed on one net without a tree. The buffer is swapped to a
  BUFx6f before the builder runs; R10's builder built ``clk_csr`` (145
  registers and the port buffer).
- The divider's pads went ahead of the divider register, so that a
  two-corner session took their slow delays into ``clk_csr``'s source
  latency at FF too. They now go behind the mux, on the ``clk_csr`` root.

Trunk (placement estimate at SS, ``4_cts_taps.rpt``): every entry between
595.0 and 611.1 ps, 99 pad buffers; the divider entry 309.2 ps before its
pads and 607.5 ps after.

Hold repair:

- After the tree the repair stopped at its limit of 10% of the instances
  (2,194 buffers, 4.14% of the cell area). In the two-corner session the
  AXI4-Lite port paths read -244 ps at FF, because ``csr_aclk`` takes the
  slow corner's latency there; a session with FF alone read +178 ps on
  them. The budget went to those paths.
- Shift-mode repair (new stage ``shift``, 25 ps): with the link ports
  timed from ``clk_core`` in shift it added 1,019 buffers and met shift
  hold, but eleven buffers on each link output cost ``lrx_ready`` 258 ps
  of functional setup at SS. The link ports are now timed from
  ``clk_link`` in shift.
- The ``lrx_`` inputs then need the ingress's tree latency in hold in both
  modes (about 110 ps at FF, 145 ps at SS), because with the ingress read
  as its timing model ``clk_link`` reaches no register of the top and the
  budget counts from the clock's edge at the pin. Three attempts to put
  that delay ahead of the ingress pins failed for room: 2,416 BUFx2 in the
  shift repair (stopped at its limit) and global route overflowed there
  (GRT-0116); 1,354 more in a repair ahead of global route, and detailed
  placement failed (DPL-0036 on 128 cells); 1,685 delay cells (HB4xp67),
  and detailed placement failed again. The shift repair now leaves the
  ``lrx_`` inputs out (557 delay cells for the rest, shift hold +24.7 ps at
  FF on the placement estimate), and the delay belongs inside the ingress
  (specification, section 9.1).

Global route: no overflow, 158 s.

R11: rct_ingress
================

The ingress ran from synthesis with the flow of commit bfda073, at 6
threads in a separate checkout, so that the top kept the views of R8: the
bank's default leaves with tree buffers upsized for 70 ps at SS (one
buffer), the new shift-mode hold repair at 25 ps after the tree, and the
20% slew margin at global route. Stage times: tree 1,045 s, shift repair
86 s, global route 135 s, detailed route 5,696 s (0 violations), final
138 s.

- Hold repair after the tree: 2,223 buffers, 2.91% of the cell area. The
  shift repair added 3,650 more (266.1 um2), mostly on the ``lrx_`` inputs,
  which the constraints of that commit timed from ``clk_core`` in shift.
- First sign-off (``build/signoff/rct_ingress`` of that checkout, FAIL):
  every check passed but ``slack``, ``clocks``, ``electrical`` and
  ``record``. Clock-pin slew (50.3 ps at TT), signal slew and shift-mode
  removal now pass, so their pending rows had to go. Shift hold missed at
  one of 15,459 endpoints, ``scan_in[2]`` into the link chain's first flop
  ``u_ebuf.entry[4095]``: -16.6 ps at SS, -9.0 ps at FF. That port was
  timed from ``clk_core``'s mean (187 ps at SS) while its flop sits behind
  an entry clock gate on ``clk_link`` at 271 ps.
- The shift-mode link ports and link-chain scan ports are now timed from
  ``clk_link``, as at the top. With that constraint alone, a ``slack``
  run on the same layout passed every item (worst hold +5.9 ps, func at FF).
- Figures: setup +46.7 ps at SS, hold +5.9 ps at FF (func); skew 24.5 ps;
  static drop 0.44%; power 23.4 mW; no DRC marker judged; utilization
  61.0% (R8: 56.2%), the shift repair's cells the difference; published
  latency at SS 194.4 to 217.1 ps (R8: 190.5 to 236.2 ps).

R10, routed and signed off
--------------------------

Detailed route: 7,535 s at 8 threads, 7,484 markers after the first
iteration, 5 left after 64 (three end-of-line and two shorts on M6 at the
last bank's unconnected output pin ``beat_out_acc_data[220]``, crossed by
``ret_data[773]``). Final and GDS: 138 s and 20 s.

Sign-off (``build/signoff/rct_top/report.json``): SIGNOFF FAIL, 19 checks
passed (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``equiv``, ``rtl``, ``placement``, ``grid``, ``macros``, ``power``,
``drc``, ``corners``, ``parasitics``, ``exceptions``, ``constrained``,
``sdc``, ``size``, ``goals``). Failed:

- ``slack``: hold -130.0 ps at SS, -97.3 ps at FF on the 291 ``lrx_``
  inputs, both modes; setup -82.2 ps at SS (``scan_in[6]`` into the third
  bank) and -168.7 ps at the outputs (the last bank's chain to
  ``scan_out[10]``).
- ``electrical``: 16 pins over the 320 ps slew limit at SS, worst 762 ps on
  ``scan_mode``'s net into the clock mux's select inverter and the reset
  bypass gates.
- ``clocks``: port skew in shift, the divider register 537 ps before the
  core mean (limit 500 ps). ``clk_csr``'s mean lands 11.9 ps after
  ``clk_core``'s at SS and 45.2 ps before it at FF.
- ``ir``: 4.60% (VDD) and 3.75% (VSS) against 2.5%.
- ``routing`` and ``lvs``: the short above.
- ``gatesim``: every run from the second random start, on both netlists,
  at 0.3 ns: ``lrx_ready`` high while the link side is in reset. The first
  and third starts and the all-ones start pass. The ingress is simulated as
  its RTL there; the probable cause (not yet confirmed) is a link reset that
  is low from time 0 and reaches its asynchronously reset ``lrx_ready``
  register through the top's AND gate with no falling edge.
- ``structure`` and ``crossings``: the ports that the interface fixes or
  ignores and the two reset crossings had no entry. Both were added and pass
  in runs of their own (``--only structure``, ``--only crossings``) on the
  same layout.
- ``levels``: the ingress it reads (R8) failed its own sign-off.
- ``record``: no recorded figures of the top.

Own checks on R10 with the banks of R9 and the ingress of R8:

- ``make scan-sim``: all 16 chains flush, flat (PASS).
- ``make flat``: setup -113.2 ps at SS (the last bank to ``scan_out[10]``),
  +61.8 ps at FF; hold +13.0 ps at SS and -0.1 ps at FF in ``func``
  (``cpl_ready`` into the egress), -1.2 ps at SS and -12.0 ps at FF in
  ``shift`` (``rst_link_n`` into the ingress's core reset synchronizer);
  ``clk_core`` skew 107.6 ps at SS and 89.9 ps at FF; insertion
  ``clk_core`` 659.4 ps and ``clk_csr`` 656.0 ps at SS, 425.6 and 357.4 ps
  at FF. The ``lrx_`` inputs that sign-off fails through the ingress's
  model meet hold when the ingress is read flat.
- ``make metrics``: top hold-buffer area 5.53% (2,751 cells), SLVT 3.83%;
  the R9 banks inside it 10.04%.

R12: rct_bank with delay cells for hold
=======================================

The bank ran from synthesis with the flow of e28200f at 4 threads in a
separate checkout: every hold repair may now use the kit's delay cells
(HB1xp67 to HB4xp67), which the dont-use pattern ``*xp*`` barred. The
repair after the tree put in 1,460 cells, 6.60% of the cell area (R9: 3,144
buffers, 9.92%). Detailed route 4,098 s, no marker.

Sign-off: FAIL on one item, setup -0.5 ps at SS from ``ret_in_data[33]``
into its register: the delay cell that hold repair put on that input port
path took 149 ps at SS.

R12e: the bank's functional ECO
-------------------------------

``make bank-eco`` read R12's routed database in ``func`` with its own
extraction; setup repair at a 5 ps margin changed one cell to a faster
threshold (WNS -0.3 to +6.4 ps in that session) and hold repair found
nothing. No net lost its wire, but the router went over the whole block
again (about 40 minutes). Sign-off (``rct_bank-eco``): SIGNOFF PASS, 27
checks passed, ``frozen`` among them (one cell resized, none added or
moved); setup +6.4 ps at SS, hold +6.6 ps at FF, skew 43.9 ps, clock slew
54.8 ps, drop 0.26%, power 64.6 mW, utilization 53.45%; ``make metrics``
hold-buffer area 6.74%, SLVT 4.95%.

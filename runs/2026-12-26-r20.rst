==================================================================
Flat parasitics through partition ports; run R20 by latest sinks
==================================================================

The flat runs here are ``make flat`` with the script of the commit named;
R20 ran the top's stages from its tree stage at 8 threads in a checkout of
its own, on R19's placement (the floorplan to detailed placement of R19,
whose inputs are unchanged) and on the same copies of the partitions'
builds as R19 (``runs/2026-12-26-r17e-r19.rst``). Excerpts:
``runs/excerpts/2026-12-26-r20.txt``. 

1. Flat timing lost the wire of every net through a partition port
==================================================================

``scripts/flat_timing.tcl`` reads the top's SPEF, then each partition's
under its instance name, sources the constraints, and read the top's SPEF
once more, because OpenSTA keeps timing the top's port nets with the drive
and load that they had before the SDC until their parasitics are read again.
That last read left every net through a partition port without wire. In a
session stopped after the parasitics (R19h's inputs, FF):

==================================  ==============  ===================
Net (``report_net``, wire)          As read before  Partitions read
                                                    after the top
==================================  ==============  ===================
bank 3's clock pin net              0 fF            7.27 fF
bank 0 to 2, ingress clock pins     0 fF            7.19 to 7.37 fF
bank 3 ``ret_out_ctx[1]`` net       0 fF            14.44 fF
==================================  ==============  ===================

The top's D_NET of such a net replaces the whole network of that net, and a
partition's D_NET of a port net joins the network of the net above the
port; the top's piece alone gave the delay calculator no wire at all (its
driver, or its loads, lie in the partition). The wires are the sum of the
two pieces: the bank's clock port net holds 7.10 fF inside the bank and
0.16 fF at the top; the ``ret_out_ctx[1]`` net 14.33 fF at the top. The
annotation counts of the script passed throughout, since every driver had a
network. The bank's model, which sign-off reads, lumps the same 7.1 fF
into its clock pin's 11.62 fF of capacitance, which is why the balance's
estimates and the sign-off runs kept the banks' clock later than the flat
runs did.

From 85d9acb the partitions are read again after the second read of the
top, and ``boundary_nets_without_wire`` stops the run where any loaded net
through a partition port has no wire (3,170 nets on R19h, none bare).
``make flat-fails`` shows it stopping with the old order
(``FLAT_PARTITIONS_LAST=0``: 3,129 of the 3,170 nets bare).

``make flat`` on R19h again (``build/flat_r19h_fix``):

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup, ``func``                     +26.4 ps        +252.4 ps
Hold, ``func``                      +12.1 ps        +6.7 ps
Setup / hold, ``shift``             +717.5 / +13.6  +925.8 / +6.7
Core skew (limit 100 ps)            **111.7 ps**    68.7 ps
Core insertion (limit 595 ps)       **649.9 ps**    401.9 ps
``clk_csr`` insertion (714 ps)      585.3 ps        340.7 ps
==================================  ==============  ==============

Before the fix the same layout read hold -0.7 ps at FF, skew 91.6 ps and
insertion 629.8 ps. Bank 3's ``ret_out_ctx[1]`` into the egress, the
worst hold path then, now reads +31.7 ps at FF: its net's wire adds 31.8
ps. The banks' clock pins, driven by BUFx2 pads, now carry the bank's 7.1
fF and come about 20 ps later. The corrections that R19 took from R17's
flat run (``trunk_entry_correction_ps``) were read on the same flaw, which
put the partitions' entries too late by that much.

2. The balance by latest sinks
==============================

The insertion limit judges the latest sink, and with the entries' means
aligned R19's latest sinks were bank 0's, 27 ps above its mean, while the
top's small taps have no spread. From ac0339c the balance reads late
arrivals at SS (``trunk_measure latest``, ``flow/lib/trunk.tcl``): a
partition at its pin's late arrival plus the latest latency that its views
publish, a tap at the latest of its sampled registers. Late arrivals also
carry what the midway missed at the clock gates' tap: on R19's tree stage
the east region's gates read 573.4 ps late against 531.6 ps midway.

``make trunk-estimates`` on R19's tree stage (by the new measure, no
corrections) and ``make trunk-means`` on R19's routed top with the
corrected flat run of R19h (the latest of all sinks of each entry) give
the corrections that R20 uses:

========================  ========  ===========  ==========
Entry                     Estimate  Flat latest  Correction
========================  ========  ===========  ==========
``u_bank0``               634.8     648.3        +13.5
``u_bank1``               623.6     642.3        +18.7
``u_bank2``               628.7     639.1        +10.4
``u_bank3``               636.9     649.9        +13.0
``u_ingress``             600.9     612.6        +11.7
``east``                  585.7     574.8        -10.9
``at_trunk_west_net_0``   603.0     594.1        -8.9
``at_trunk_west_net_4``   590.1     578.3        -11.8
``at_trunk_west_net_3``   597.5     587.7        -9.8
``at_trunk_east_net_2``   594.6     581.4        -13.2
``east_gates``            595.0     598.8        +3.8
``west``                  595.4     584.0        -11.4
``divider``               628.0     585.3        -42.7
``at_trunk_east_net_0``   593.4     580.3        -13.1
========================  ========  ===========  ==========

(ps at SS.) The partitions come later flat than their pin plus published
latest latency (the views' session gives the clock port no driving cell;
at the top a BUFx2 pad drives it), the top's small taps earlier than the
placement estimate of their clock wires, and the divider's ``clk_csr``
registers 42.7 ps earlier. The east region's gates go on three taps of
seven (trial T8), each with the single tap's correction.

3. Reproducing the partitions by ``make``
=========================================

R19 and R20 read copies of the partitions' builds of R15e and R16e, since
the partitions' tree stage lists ``flow/lib/trunk.tcl`` among its inputs
and ``make`` would run it again. Run again by its stage command with the
flow of ac0339c, at the pinned counts (bank 6, ingress 8 threads), each
partition's tree stage wrote R15's and R16's ``4_cts.odb`` byte for byte
(md5 265fb88e... and 6e45613b...). The later stages of the partitions
have the same scripts as in R15e and R16e but for ``flow/lib/eco.tcl``,
whose changes since then (03c0ed6, and the trunk trim here) sit in repairs
that the partitions' ECOs do not name; those stages were not run again.

4. The plan's trunk share and station registers, measured flat
==============================================================

From ddf6573 ``make flat`` also judges, at each corner in ``func``, what
the plan (specification, section 8.2) asks of the trunk: the latest tap at
most 250 ps from the clock pin, the taps within 30 ps, every partition's
sink range inside one 70 ps window, and the station registers of
neighbouring partitions within 30 ps. A tap is a partition's clock port,
read at the cells that its port net drives inside the partition, or the
input of one of the top's tap buffers, the divider's early tap left out.
Station registers pair by name: ``rtl/rct_station.sv`` loads each chain
field from the same field of the station before. On R19h at SS (one
session, ``build/flat_r19h_st2``):

==================================  ========  ========
Figure                              R19h      Limit
==================================  ========  ========
Latest tap                          536.3     250
Tap spread                          184.3     30
Partitions' ports, spread (info)    12.2      --
Partition window                    64.3      70
Stations, ingress to bank 0         34.9      30
Stations, bank to bank              3.1-10.7  30
==================================  ========  ========

The partitions' ports agree within 12.2 ps, but they come 408.0 to 420.2
ps after the clock pin, and the top's own small taps 518.6 to 536.3 ps:
their registers hang right behind the tap, so the balance pads the trunk
up to the tap itself. The partitions' own trees publish at most 214.2 ps
(bank) and 186.9 ps (ingress), against the plan's 300 ps, so the pads on
the trunk make up the difference. The plan's division of the 595 ps
between the trunk and the partition trees is therefore not the design's,
and these figures stay open.

5. R20: the top from its tree stage, by latest sinks
====================================================

R20 ran the top's tree stage and the stages after it (flow of ac0339c) on
R19's detailed placement, whose inputs had not changed, at 8 threads.

- Tree stage, 1,469 s: target 588.3 ps (the latest corrected entry of the
  first round); four rounds, 106 pads; 1,278 hold buffers at the tree
  (3.40% of cell area; R19: 1,231, 3.28%). Padding one entry moved others
  by up to 34 ps (``east_gates_2`` from 588.3 ps in round 1 to 554.1 ps in
  round 2), which the later rounds took up. The closing estimates with
  corrections lie at 569.8 to 591.5 ps (``4_cts_taps.rpt``).
- Global route without overflow (146 s); detailed route 3,563 s, no
  marker; the flow's final report: setup +37.0 ps at SS (R19: +30.7 ps).
- Read on the routed top with the flow's extraction (the partitions by
  their models), the top's own taps came at: ``west`` 601.4 ps,
  ``at_trunk_east_net_0`` 599.9, ``at_trunk_west_net_4`` 596.9,
  ``at_trunk_east_net_2`` 596.8, ``at_trunk_west_net_0`` 594.1,
  ``east_gates_1`` 591.8, the others 566.7 to 587.6 ps. In R19 the same
  taps came 10 to 13 ps under their placement estimate; in R20 only 1.5 to
  6.7 ps under it, so the corrections read on R19 did not hold for them.
  Where the difference comes from (the pads' own wires in R20 against
  R19) was not found.

R20e, the ECO (``make top-eco``'s stage commands, 8 threads): 58 delay
cells off the ``lrx_`` inputs, three clock pins farther than 45 um from
their driver buffered, slew (4 sizes, 6 buffers), hold (834 buffers, worst
-14.9 ps before, +15.0 ps after at the session's reading), 9,165 nets
routed again with no marker at the end. The stage ended with a Tcl error
after its last command (``write_spef``): ``flow/lib/eco.tcl`` had been
edited in that checkout while the run went on, and OpenROAD reads its
script as it goes. The database, DEF, netlist and SPEF had been written;
the next stages ran by hand on them.

The trunk trim (section 6) first ran in the hold round on R20e with
``remove_buffers``, which stopped the global router's incremental update
(GRT-0703). Two rounds then ran side by side on R20e at 8 threads each:
R20h, hold alone (``ECO_REPAIRS=hold``, the round of R19h), and R20t, the
trim by ``trunk_unpad`` and then hold (``ECO_REPAIRS="trunk hold"``, the
round that ``make top-eco-hold`` now runs).

6. The trunk trim
=================

``trunk_trim`` (``flow/lib/trunk.tcl``) reads each of the top's own tap
entries on the routed extraction, where R19 showed them within 0.3 ps of
the flat run, and takes out the pad nearest the tap whose input another pad
drives, one at a time, until the entry's latest register comes at most at
``eco_trunk_latest_ps`` (593 ps). The pad goes in the database itself, as
the ECO's strip does (``trunk_unpad``): its loads move to its input net,
which loses its wire and is routed again. A trial on R20e (global route
only) gave:

========================  ========  ========  ===============
Entry                     Before    After     Pad taken out
========================  ========  ========  ===============
``west``                  601.5     583.9     BUFx12f
``at_trunk_east_net_0``   600.0     580.5     BUFx2
``at_trunk_west_net_4``   596.8     579.4     BUFx12f
``at_trunk_east_net_2``   596.9     579.9     BUFx12f
``at_trunk_west_net_0``   594.2     572.5     BUFx2
``east_gates_1``          592.4     570.9     BUFx2
========================  ========  ========  ===============

(ps at SS, late; the trial's threshold was 592 ps; at 593 ps
``east_gates_1`` keeps its pad.) The "after" figures read the changed net
without wire until it is routed again. A faster cell in place of a slow pad
brought no entry earlier in an earlier trial on R20's routed top.

7. R20e: sign-off and flat timing
=================================

R20t's detailed route stopped on DRT-1231, a pin without access point
(``u_egress.entry[1732]$_DFF_P_/D``) with no new cell within 2 um of it,
in its second iteration; the ECO's retry moves only new cells, so the
round ended. R20h had been stopped to let R20t finish sooner. The ECO R20e
itself, before any round, was therefore signed off and timed flat.

Sign-off (``signoff/rct_top.toml``, ``-j 8``, ``--record``): **SIGNOFF
OPEN, 29 passed**, only ``ir`` open under its pending row (3.53% on VDD,
3.35% on VSS, 283.6 mW). Setup +61.7 ps at SS; hold +35.0 ps at SS and
+9.5 ps at FF in ``func`` and ``shift``, the FF figure on the scan input
behind an ECO clock buffer that R19e missed by 2.1 ps; electrical (worst
slew 291.2 ps against 320 ps), DRC 0, LVS, levels, equivalence, bench,
gatesim 24 of 24 and mutants passed.

``make flat`` on R20e (``build/flat_r20e``):

==================================  ==============  ==============
Figure                              SS              FF
==================================  ==============  ==============
Setup, ``func``                     +26.4 ps        +250.4 ps
Hold, ``func``                      +21.7 ps        +6.7 ps
Setup / hold, ``shift``             +717.5 / +21.7  +925.8 / +6.7
Core skew (limit 100 ps)            78.5 ps         61.4 ps
Core insertion (limit 595 ps)       **601.5 ps**    371.9 ps
``clk_csr`` insertion (714 ps)      588.9 ps        341.5 ps
Latest tap (250 ps)                 **546.7 ps**    **333.4 ps**
Tap spread (30 ps)                  **194.8 ps**    **122.0 ps**
Partitions' ports, spread (info)    31.1 ps         30.7 ps
Partition window (70 ps)            65.0 ps         60.0 ps
Stations, worst pair (30 ps)        18.0 ps         15.1 ps
==================================  ==============  ==============

Sinks at SS, earliest to latest by level: the top 523.0 to 601.5 ps, the
ingress 558.6 to 582.2, bank 0 538.1 to 591.6, bank 1 532.7 to 586.2,
bank 2 540.0 to 593.5, bank 3 528.5 to 582.1 ps. The latest sinks are the
top's reset synchronizer and its neighbours on the ``west`` tap (601.5
ps) and ``egr_posted_east`` on ``at_trunk_east_net_0`` (600.0 ps): the
taps that the trim takes a pad from (section 6). With them at the trim's
readings the latest sink would be bank 2's at 593.5 ps; that was not run
to the end. Against F1 (R19h read by the corrected script): insertion
649.9 to 601.5 ps, skew 111.7 to 78.5 ps.

``make metrics`` on R20e: the top's hold buffers 6.40% of its cell area
(6.36% in all), SLVT 3.61% (4.01% in all). ``make scan-sim`` (netlists of
the routed databases, ``SCAN_SIM_STAGE=6_final``) passed every chain.

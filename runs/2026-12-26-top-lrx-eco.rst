=====================================================================
Run R14f: the top's lrx_ delay cells out, and the drop's SRAM power
=====================================================================

Flat setup on the lrx_ inputs
=============================

``make flat`` on R14e missed setup by 333.8 ps at SS on the 291 ``lrx_``
inputs while the top's sign-off passed them. Per input, the flat session
and a session of the top with the partitions' models (both on R14e's
parasitics) gave the following.

- The top put two to four HB4xp67 on each input (799 in all) against the
  ingress model of R11. They cost 216 to 442 ps at SS.
- With the ingress views of R13e the top's sign-off kept 69.7 ps or more of
  hold on these inputs at FF. Without the cells the worst input would read
  about -10 ps, so a small repair puts back what the ingress model asks.
- Flat, with the top's cells taken out, the ingress's own part leaves at
  least 69.5 ps of setup at SS on every input, and at least 131 ps on those
  that would need a repair.

The ECO step ``strip`` (``flow/lib/eco.tcl``) takes the delay cells off the
paths from the listed ports to the partitions' pins, moves their loads to
the input net and routes that net again. Hold is then repaired at the top
with a margin of 15 ps, the ``csr_`` ports left out: in the ECO's
two-corner session the forwarded ``csr_aclk`` takes the slow corner's
latency, and ``csr_wready`` read -117.8 ps there (the first attempt,
with 848 buffers in and those ports still failing, was stopped).

R14f: ECO on R14
================

``flow/rct_top/eco.tcl`` of the commit that adds this record (``make
top-eco``, run with the stage commands at 8 threads).

===============================================  ==========
Step                                             Result
===============================================  ==========
Delay cells taken off the ``lrx_`` inputs        799
Far clock pin buffered, slew repair              1 buffer; 2 resized, 4 buffers
Hold repair, 15 ps margin, 824 endpoints         821 buffers on ``lrx_`` inputs and scan
                                                 links in the egress; worst -11.0 ps
                                                 (``lrx_data[216]``) before
Nets routed again, markers                       10,320; 0
ECO stage                                        5,630 s
===============================================  ==========

Sign-off (``--record``): SIGNOFF OPEN, 29 checks passed, ``ir`` open as
before. The table compares the top's figures with R14e.

=====================================  ================  ================
Figure                                 R14e              R14f
=====================================  ================  ================
Setup, func SS                         +5.0 ps           +18.9 ps
Hold, func FF / TT / SS                +6.5 / +14.6 /    +11.6 / +20.2 /
                                       +28.2 ps          +31.6 ps
Shift setup SS, hold FF                +5,897 / +6.5 ps  +5,893.6 / +11.6 ps
Mutants, all / control                 28/30, 17/20      28/30, 18/20
Drop VDD / VSS                         3.53% / 3.35%     3.53% / 3.35%
Power                                  283.7 mW          283.6 mW
Flat setup, SS func                    -333.8 ps         +5.1 ps
Flat hold, FF func and shift           -3.0 ps           -9.1 ps
Flat clk_core skew SS / FF             97.1 / 82.8 ps    103.2 / 89.4 ps
Flat insertion clk_core SS / FF        672.7 / 431.4 ps  678.8 / 438.0 ps
=====================================  ================  ================

``make metrics``: top hold-buffer area 7.09% (total 7.04%), SLVT 3.57%
(total 4.06%). ``make scan-sim``: all 16 chains of the routed top pass.
The mutant run used the bench with its new drain phases, which catch
survivor 93.

Two readings of the flat run decide the next step. First, 4,324 of the
egress's clock pins arrive 2 to 10 ps later at SS than in R14e (mean of all
core sinks +1.3 ps), with no partition changed: the ECO destroyed the wires
of every net beside a new cell, clock nets included, and the router brought
them back longer. Second, the flat hold misses all start at bank 3's
``ret_out_ctx[0]`` and ``[3]``, whose output buffer drives 21 egress entries
directly:

::

    flat, FF:   u_bank3 clock pin 189.2  ->  ret_out_ctx[0] at the D pin 392.9   slack  -9.1
    top, FF:    u_bank3/clk_core  192.0  ->  228.1 model arc, D pin 442.8          slack +45.7
    FF view:    ret_out_ctx[0] cell_rise at 11.5 fF  242.5 ps (late clock-to-output)

The bank's timing model holds one clock-to-output table per output, the
late one, so the top's early derate cannot bring it to the flat value.

The drop's SRAM power
=====================

The top's drop stayed at 3.53% and 3.35%. The bank's power report of R12e
gives 55.9 mW of macro power in 64.65 mW: 39.9 mW that the register files'
Liberty gives the eight instances on the workload, and 16.0 mW that sign-off
adds from the limits' ``macro_mw`` (2 mW an instance). The requirements
count each SRAM at 2 mW in all, which is the bank estimate of the
specification (23.7 mW, section 11.4).

``scripts/sram_power.py`` writes a configuration that includes the top's and
sets each partition's power to its own run's less the register files'
Liberty power (bank 24.746 mW, ingress 17.828 mW); ``make ir-sram`` runs
sign-off's ``power`` and ``ir`` with it. On R14e's layout: 119.1 mW, drop
1.35% on VDD and 1.53% on VSS, both within the top's 2.5%; on R14f's,
119.0 mW and the same drops. ``make
ir-sram-fails`` shows the script stopping on a doctored partition report.
The row stays pending with the reason ``lock:``, since the sign-off run
itself counts the SRAMs twice.

Not checked
===========

The gate-level runs and mutants of the partitions were not run again with
the new drain phases. ``clk_csr`` against the core mean was not measured on
R14f.

R14g and R14h: the ECO again, clock wires kept and bank 3's outputs held
========================================================================

From the two readings above, the ECO changed in two ways, both in
``flow/lib/eco.tcl`` and ``flow/rct_top/eco.tcl``:

- Clock nets beside a new cell keep their wires. A clock pin that loses its
  access is routed again by the router's retry.
- For the hold repair alone, bank 3 is derated early by 0.72
  (``eco_hold_derate``), which makes the ECO read ``ret_out_ctx[0]`` into
  ``u_egress.entry[3662]`` as the flat timing does (+45.7 ps became
  +19.2 ps at 0.84, and 0.72 closes the remaining 28 ps, which the output's
  slew and the launch clock make up).

R14g ran from R14's database again, 8 threads: 799 delay cells out, 1,618
endpoints under the 15 ps margin, 931 hold buffers, 9,259 nets routed again,
0 markers, 5,342 s. Its partial sign-off failed ``electrical``: 42 egress D
pins at 449.7 ps of slew at SS (limit 320), behind the new hold buffers on
bank 3's return outputs, since the slew repair ran ahead of the hold repair.
Every slack item passed. The ECO script now repairs slew again after hold;
R14h is that repair alone on R14g's database (``ECO_REPAIRS=design``, 10
threads): 3 resized, 4 buffers, 130 nets routed again.

R14g's flat timing (``make flat`` on its partial sign-off's netlist and
parasitics) is compared below with R14f's.

=====================================  ================  ================
Figure                                 R14f              R14g
=====================================  ================  ================
Flat setup, SS func                    +5.1 ps           +5.1 ps
Flat hold, FF func and shift           -9.1 ps           +5.6 ps
Flat hold, SS func                     +7.7 ps           +19.9 ps
Flat clk_core skew SS / FF             103.2 / 89.4 ps   97.5 / 83.7 ps
Flat insertion clk_core SS / FF        678.8 / 438.0 ps  673.1 / 432.3 ps
Top hold-buffer area                   7.09%             7.35%
=====================================  ================  ================

The partitions' ECO sign-off runs were repeated with the bench of b1ea826
(drain under sustained load): ``rct_bank-eco`` and ``rct_ingress-eco`` both
SIGNOFF PASS, 28 checks each; mutants 28 of 30 and 16 of 20 in the bank, 28
of 30 and 18 of 20 in the ingress.

R14h sign-off and own checks
============================

Sign-off of R14h (``--record``, 14 cores): SIGNOFF OPEN, 29 checks passed,
``ir`` open as before (3.53% and 3.35%). ``electrical`` passes again. Its
figures are compared below with R14f's, and the flat figures with R14g's.

=====================================  ================  ================
Figure                                 R14f              R14h
=====================================  ================  ================
Setup, func SS                         +18.9 ps          +19.2 ps
Hold, func FF / TT / SS                +11.6 / +20.2 /   +13.6 / +21.7 /
                                       +31.6 ps          +29.1 ps
Shift setup SS, hold FF                +5,893.6 /        +5,896.5 /
                                       +11.6 ps          +13.6 ps
Flat setup SS func, hold FF            +5.1 / -9.1 ps    +5.1 / +5.6 ps
Flat clk_core skew SS / FF             103.2 / 89.4 ps   97.5 / 83.7 ps
Flat insertion clk_core SS / FF        678.8 / 438.0 ps  673.1 / 432.3 ps
Top hold-buffer area, SLVT             7.09%, 3.57%      7.35%, 3.56%
=====================================  ================  ================

DRC 0 judged markers, LVS and routing pass, gate-level 24 of 24, mutants 28
of 30 and 18 of 20, ``levels`` pass, power 283.6 mW. ``make ir-sram`` on
R14h: 119.0 mW, 1.35% and 1.53%. ``make scan-sim`` passes every chain of
both partitions and all 16 of the routed top. ``make metrics`` passes (total hold-buffer area 7.09%, SLVT
4.05%). The flat timing now passes every check but the core insertion, whose
row stays pending.

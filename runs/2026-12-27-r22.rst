==========================================================================
Runs R21d, R21v and R22: the Final Round's Margin, the Views' Driving Cell
==========================================================================

R21c, the top of record, left two questions open: whether the final round's
40 ps setup margin or its new reading of the port budgets kept R21's setup
miss away, and whether the top's rounds come out of ``make``. ``signoff
help closing`` (its ASAP7 notes at size) adds a third: a timing model
written with a driving cell on the constraints' inputs counts that cell
into its arcs.
All runs below ran at 8 threads (the partitions' sign-off runs at
``-j 4``), each in a checkout of its own.

1. R21d: the final round without the setup margin
=================================================

R21d ran the stage command of ``make top-eco-final`` at ba63eb4 on R21c's
trim database (``build/rct_top_trim``) with ``ECO_HOLD_SETUP_MARGIN`` empty,
so that the hold repair ran with no ``-setup_margin``, as in R21. Its
session put in the same 94 cells (``eco: 94 cells added by func-mode repair
(design hold)``) and took 3,892 s. Its ``6_final.odb`` and ``6_final.v``
are R21c's byte for byte (SHA-256 ``865a6c02a318...`` and
``de8db102ad2c...``), so the margin changed nothing on this input. R21's
setup miss went with the new reading of the port budgets on the trimmed
tree, which only the session of its own gives. The margin stays in the
flow, unchanged; its sign-off run was stopped, having nothing new to judge.

2. The views' driving cell on the data inputs
=============================================

The partitions' constraints give every input a BUFx4 driving cell. Since
R19 the views' session has left it off the clock ports, whose latency it
moved, and kept it on the data inputs. ``write_timing_model`` counts it
into every arc from such an input too. Written at FF on the same ECO
databases with no driving cell on any input (a scratch copy of
``flow/lib/views.tcl``), the models differ in the input checks alone. The
table gives the change of each input arc's smallest table entry, without
the driving cell less with it; the SS rows compare the SS models that
``make`` wrote at 791fd46 and at 2dd895f:

===============  ======  ===========  ==============================  ===============================
Partition        Corner  Input arcs   Hold check                      Setup check
===============  ======  ===========  ==============================  ===============================
``rct_bank``     FF      615          +2.1 to +11.3 ps                -2.2 to -11.3 ps
``rct_bank``     SS      615          +4.4 to +29.2 ps                -4.9 to -32.5 ps
``rct_ingress``  FF      351          +2.0 to +4.1 ps                 -2.4 to -4.9 ps
``rct_ingress``  SS      351          +4.4 to +9.3 ps                 -5.3 to -12.1 ps
===============  ======  ===========  ==============================  ===============================

The bank's largest change is on ``ret_in_data[102]`` at both corners.
The output arcs (613 and 354), the clock-tree paths, the LEF and the
published latency files are the same. The top times its own driver of
each partition pin, so the views read every hold check at a partition
input 2 to 11 ps optimistic at FF (4 to 29 ps at SS), and every setup
check as much pessimistic. 2dd895f writes the views with no driving cell on
any input, and ``set_drive`` in the constraints now stops them: with
``set_drive 0 [get_ports {beat_in_acc_ctx[0]}]`` added to a copy of the
bank's constraints, the FF views' run ended with ``views: set_drive in the
constraints, which the model would count into every arc`` (exit 1) and
wrote no view. ``make
bank-views`` and ``make ingress-views`` at 2dd895f wrote the FF models that
the scratch copy wrote, byte for byte.

3. R21v: R21c judged with the corrected views
=============================================

R21v is ``signoff run signoff/rct_top.toml --only timing`` of 2dd895f on
R21c's layout, with the partitions' views of 2dd895f. Of every timing item,
four changed:

=====================  ============================================  ============================================
Item                   R21c (views of 791fd46)                       R21v (views of 2dd895f)
=====================  ============================================  ============================================
``hold/func/FF``       +14.3 ps, ``u_egress.entry[68]`` to           +12.2 ps, ``lrx_data[200]`` to
                       ``entry[80]/SI``                              ``u_ingress/lrx_data[200]``
``hold/shift/FF``      the same +14.3 ps                             the same +12.2 ps
``setup/shift/TT``     +6,215.3 ps                                   +6,218.9 ps
``setup/shift/FF``     +6,347.1 ps                                   +6,349.7 ps
=====================  ============================================  ============================================

Setup at SS (+66.9 ps), hold at SS (+32.8 ps) and the other items are
unchanged; 8 groups passed (``parasitics``, ``electrical``, ``slack``,
``corners``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``).
The whole run (``signoff run signoff/rct_top.toml --record -j 6`` of
e9839f0, 2,303 s) read R21c's layout with these views and the partitions'
ECO sign-off runs of section 6, which judged the GDS that the views carry:
SIGNOFF OPEN, 29 checks passed, and only ``ir`` open under its row (3.53%
on VDD, 3.35% on VSS, as R21c). ``runs/signoff.csv`` now holds its top
rows; of R21c's, only ``hold_slack_ns`` changed (0.014309 to 0.012212 ns).
The flat timing, the metrics and the scan simulation read the netlists and
parasitics, not the views, so R21c's figures stand for them. R21v is the
top of record.

4. R22a: the top by ``make`` with the views of 791fd46
======================================================

R22a ran ``make top-eco-final`` at e94a502 in the checkout of R15x and
R16x, whose partition builds ``make`` had written. The partitions' ECO
stages ran again, since ``flow/lib/eco.tcl`` and
``flow/lib/route_faults.tcl`` had changed since. Their netlists came out
as before (bank 1,413 s, ingress 118 s); the ingress's ECO database byte
for byte, the bank's differing only in its eight register files' status
(FIXED, which 3ee3e77's ECO no longer changes). The views' LEF, Liberty,
netlists and latency files are those of R20's partition copies byte for
byte, the GDS (dated there) and the SPEF's date apart. The top's stages
then ran from synthesis, and every database through global route equals
R19's and R20's byte for byte (``2_1_floorplan.odb`` to ``5_1_grt.odb``;
tree stage 1,583 s). R22a was stopped in its detailed route once the views
changed (section 2).

5. R22: the top by ``make`` with the views of 2dd895f
=====================================================

R22 is the same ``make top-eco-final`` in the same checkout at 2dd895f,
after ``make`` had written the views again (bank 85 s, ingress 199 s; the
three corners each in an OpenROAD run of its own, as before). The top's
stages from the floorplan then ran anew, since the views are inputs of
each; the layout is a new one:

- Tree stage 1,079 s, three balance rounds (the last at 585.6 ps), 408 hold
  buffers in the shift stage's repair (R20: 416).
- Detailed route 3,508 s, ending with 0 violations. The route stage's own
  report: setup -10.9 ps at SS (R20: +37.0 ps), from ``csr_rready`` into
  the ``csr_rdata`` registers; hold -65.4 ps at FF (R20: -83.3 ps), from
  the ``clk_csr`` registers to the AXI4-Lite outputs. R20's worst paths
  were of the same kind (``csr_araddr[2]`` to ``u_csr.read_word[0]``,
  ``u_csr.running`` to ``csr_wready``); the ECO's hold repair leaves the
  ``csr_`` ports out, and R21c's sign-off, after R20's rounds, met them. Why the
  flow's report and sign-off differ on these paths was not examined here.
- The ECO round (``build/rct_top_eco``) took out the 82 delay cells of the
  ``lrx_`` inputs, put in 766 hold buffers and 9 slew buffers (775 cells)
  and routed 8,734 nets again, ending with 0 faults and no net without
  wire (the router's violations went from 8,619 after its first pass to 7
  after its fifth and to 0 after its seventh; 5,504 s for the stage).
- The hold round (``build/rct_top_eco2``, ``make top-eco-hold``) had
  started when this record was written; the route, trim and final rounds
  and the sign-off run had not run. ``make`` resumes them from the saved
  stages, which rerun only where their inputs change.

R22 has therefore not been judged by sign-off, and R21v stays the top of
record.

6. The partitions' sign-off runs by ``make``
============================================

The four partition targets of ``make signoff`` ran by ``make`` at 2dd895f
in R22's checkout (``make signoff-rct_bank`` and the others, ``-j 4``, on
the layouts of R15x and R16x with their ECO rounds of R22a):

============================  ==================================================================
Target                        Verdict and figures
============================  ==================================================================
``signoff-rct_bank``          SIGNOFF FAIL, 27 passed, ``slack`` failed: setup -0.3 ps at SS
                              (``ret_in_data[33]`` to ``ret_out_data[33]/D``, 1 of 5,344
                              endpoints), hold +7.0 ps, as R15
``signoff-rct_ingress``       SIGNOFF PASS, 28 passed: setup +19.1 ps, hold +6.7 ps, as R16
``signoff-rct_bank_eco``      SIGNOFF PASS, 29 passed: setup +9.9 ps, hold +7.0 ps, as R15e
``signoff-rct_ingress_eco``   SIGNOFF PASS, 29 passed: setup +19.1 ps, hold +6.7 ps, as R16e
============================  ==================================================================

The ECO runs pass ``record`` as well, which the copies that R21c's run read
had not run. The bank's run before its ECO is the one step of ``make
signoff`` that fails on these layouts, as it did in R15. Its miss now has a
row in ``signoff/pending`` (e9839f0), which keeps that run open; a run of
``signoff/rct_bank_eco.toml`` with a row of that key in place still gave SIGNOFF PASS
(29 passed), and ``--only slack`` of ``signoff/rct_bank.toml`` gave OPEN
with the row's reason on the item.
``make signoff-rct_bank`` at e9839f0 then gave SIGNOFF OPEN (27 passed,
``slack`` open under its row, exit 0).

7. CI
=====

``make ci`` now runs the four-state reset simulation and its failing
copies (``reset-x``, ``reset-x-fails``). A clean clone of e94a502 passed
all 14 steps at ``THREADS=4`` (1,116 s of steps; ``reset-x`` 11 s,
``reset-x-fails`` 3 s).

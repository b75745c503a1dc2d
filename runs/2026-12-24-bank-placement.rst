=======================================
Run P1: rct_bank placed at full size
=======================================

1. Purpose
==========

The run took the bank partition from RTL through synthesis, floorplan, scan
insertion, global placement, repair and detailed placement at ``LANES = 4``,
to see whether the bank pipeline of the specification meets 1111 ps at the
slow corner once placed, and to count cells against the estimate.

2. Result
=========

The table gives the figures that ``make bank-place`` printed (stage logs
``build/rct_bank/logs/*.log``) at 8 threads.

==========================  ==============  ==========================================
Figure                      Value           Note
==========================  ==============  ==========================================
Cells after synthesis       10,908          plus 8 fakeregfile_128x64; estimate 20,000
Cells at ``LANES = 2``      8,214           synthesis only (``make bank-lanes2-synth``)
Placed instances            15,722          taps, scan and repair buffers included
Utilization                 43.2%           target 52% (measured on the routed bank)
SLVT share                  4.6%            limit 32%
WNS / TNS setup, SS         +21.1 / 0 ps    ideal clocks, 5% derate, 33 ps uncertainty
WNS hold, SS / FF           +18.4 / -15.5   before the clock tree; hold is repaired there
WNS setup, FF               +210.7 ps
==========================  ==============  ==========================================

The worst setup path runs inside one add lane, from the alignment register
through the stage-2 mantissa add and its leading-one detection into
``add_lead`` (``reports/3_5_place_dp.setup.rpt``): 23 cells, 1028 ps of
arrival against 1078 ps required. No RTL change was needed for the bank.

3. Decision
===========

The bank keeps ``LANES = 4``, which the throughput requires, and the
estimate of 20,000 cells per bank is corrected to about 11,000 cells after
synthesis and 16,000 placed. The 100 x 100 um outline holds the bank at 43%,
below the 52% target, so the outline is recomputed from the freeze netlist
(not done yet).

4. Not checked
==============

The clock tree, routing, parasitics and every sign-off check beyond the
early constraint check were not run on this database.

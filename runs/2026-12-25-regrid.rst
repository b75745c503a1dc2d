======================================================================
Runs R7 to R9: partitions on the planned grid
======================================================================

The partitions were rebuilt from synthesis with the grid of the
specification (section 11.1): M1 and M2 rails joined to each other and to the
M5 straps, M5 at 2.16 um and M6 at 4.32 um per rail, VDD and VSS
alternating at half the pitch; and with tree leaves of at most 12 sinks
over 30 um, for the clock slew limit. Both ran at 4 threads in a separate
checkout of cfc772c, so that the top could go on reading the views of R2
and R3.

R7: rct_bank
============

Sign-off (``build/signoff/rct_bank/report.json`` of that run; FAIL only
because the pending list still named the old grid's rows):

- Static drop 0.26% (VDD) and 0.37% (VSS) against 0.5% (R2: 0.85%, 0.81%).
- No DRC marker judged (R2: 33 V1.S.3 markers under the VSS M5 straps).
- Setup at SS -12.1 ps at one of 5,344 endpoints (``beat_in_acc_data[44]``
  into its station register); hold +7.5 ps at FF.
- Clock-pin slew at TT 86.0 ps on 91 of 2,365 pins (R2: 82.4 ps on 52);
  skew 71.3 ps (R2: 54.3 ps). The smaller leaves made both worse.
- Signal slew over the Liberty limit at 16 pins, up to 342.7 ps against
  320 ps at SS.
- Hold-buffer area 9.73% after the tree (3,044 buffers), under the 10%.
- Utilization 54.5%; power 64.8 mW.
- Published latency at SS 261.1 to 342.8 ps (82 ps wide, over the 70 ps
  window).

R8: rct_ingress
===============

- Static drop 0.42% (VDD) and 0.44% (VSS) (R3: 0.97%, 1.0%).
- No DRC marker judged (R3: 57).
- Setup +34.8 ps at SS, hold +4.8 ps at FF in ``func``.
- Shift: removal -84.3 ps at SS (``link_rst_n``), hold -10.3 ps at FF on 161
  endpoints, as in R3; the flow repairs ``func`` only.
- Clock-pin slew at TT 97.7 ps on 12 of 8,357 pins (R3: 66.2 on 4).
- Signal slew 320.5 ps against 320 ps at 6 pins.
- Utilization 56.2%; power 21.0 mW; published latency at SS 190.5 to
  236.2 ps.

R9: rct_bank again
==================

R9 reran the bank from its tree with the flow of commit 7831252: the
builder's default leaves again, then every tree buffer whose loads read
more than 70 ps at SS on the placement estimate took the next larger cell
(18 buffers), and repair at global route kept signal slew 20% under the
limit.

- Every check that sign-off judges passed; the run's verdict was FAIL only
  because the pending rows of R2 (drop, V1.S.3, clock slew) no longer
  matched a failure, and sign-off asks for such rows to go. They were taken
  out and the run repeated with ``--record``: SIGNOFF PASS, 26 checks
  passed, ``lock`` not applicable because that checkout has no locked
  files to compare beside it (``runs/signoff.csv``).
- Setup +11.5 ps at SS, +120.8 ps at FF; hold +9.0 ps at FF; shift hold
  +26.9 ps at SS; skew 53.7 ps.
- Static drop 0.26% at the worst rail; no DRC marker; clock slew within
  60 ps at TT.
- Hold-buffer area 9.92% after the tree (3,144 buffers), and 10.04% on the
  routed bank (3,197 hold cells, ``make metrics``), against under 10%;
  utilization 54.5%; power 65.2 mW.
- Published latency at SS 261.2 to 314.8 ps (54 ps wide).

The ingress was not rerun with these changes in this session; its ECO for
``shift`` (``make ingress-eco`` with a 25 ps margin on R8) added 3,026
buffers, rerouted 10,588 nets and was still in detailed routing at landing.

=====================================
Run R5: shift-mode ECO on the ingress
=====================================

The ingress of run R3 misses removal at the link reset synchronizer and
hold at some ``lrx_`` and ``scan_in[2]`` ports in ``shift``, because the
flow repairs hold with the functional constraints only. R5 reads the routed
ingress with the shift-mode constraints and its own extraction
(``flow/lib/eco.tcl``, ``make ingress-eco``), locks every placed cell,
repairs hold, legalizes only the new cells, removes the wires of the nets on
them and routes again, at 6 threads, into ``build/rct_ingress_eco``.

Hold repair found 276 endpoints (removal included), worst -79.1 ps at
``u_ebuf.u_link_rst_sync.stage1`` RESETN, and inserted 282 buffers (0.4% of
area), after which the estimate on the old parasitics read +5.0 ps. The
detailed route started from 128 markers and stopped 38 minutes in, in its
second optimization iteration at 57 markers, with DRT-1231 (no access
point) on the SE and SI pins of two elastic-buffer entry flops. Neither net
was touched by the repair. The known remedy is to destroy those nets' wires
as well and route again; that was not done in this session, so R5 has no
extraction, GDS or sign-off result. Its configuration, ``signoff/rct_ingress_eco.toml``,
keeps the ingress's limits and adds a ``[frozen]`` table against R3's
database (logic, pins and outline kept).

Run R5b: the ECO routed
=======================

R5b repeats R5 from R3's database with the stage as committed in cfc772c:
besides the nets on the new cells, every net on a cell within 0.6 um of a
new cell loses its wires, and a pin that still has no access point would
name its net for one more attempt. It ran at 5 threads (``flow/lib/eco.tcl``
started by hand with the command of ``make ingress-eco``, whose default is
8 threads). Hold repair again inserted 282 buffers; 1,942 nets lost their
wires. The detailed route started from 2,505 markers and ended with none,
without DRT-1231, after 63 minutes for the whole stage. The GDS followed.

``signoff run signoff/rct_ingress_eco.toml --record`` (sign-off's own
figures, ``build/signoff/rct_ingress-eco/report.json``):

- Removal in ``shift`` now passes at every corner: +18.8 ps at SS, +0.15 ps
  at FF (``link_rst_n`` into the link reset synchronizer), against -79.2 ps
  in R3.
- Hold in ``shift`` misses at one endpoint of 15,459: ``scan_in[2]`` into
  the SI pin of ``u_ebuf.entry[4095]``, -14.7 ps at SS, -9.8 at TT, -7.0 at
  FF (R3: 170 endpoints, -48.9 ps at FF). The ECO's own timing, on R3's
  extraction with a 5 ps margin, took this path as met.
- Functional setup and hold unchanged from R3 (hold +6.5 ps at FF); frozen,
  equivalence, LVS, routing, crossings and gate-level simulation pass.
- Still open as in R3: static drop 0.97% (VDD) and 1.0% (VSS), clock slew
  66.2 ps at TT on 4 pins, 52 V1.S.3 markers.

The verdict was FAIL because the pending list had no rows under the
configuration's name (``rct_ingress-eco``); they were added after the run.
The next ECO, on the re-gridded ingress, takes a 25 ps margin.

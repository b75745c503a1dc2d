==========================================
Runs B1 and M1: first bench and mutant runs
==========================================

1. Bench run B1
===============

The first run of the bench on the complete RTL (``signoff run
signoff/rct_top.toml --only lock,design,bench``) passed 11 of 12 runs. Run
``drops`` failed with six register mismatches:

::

    ERROR 951.066 ns run drops: register 020: expected 00000012 observed 00000013

An accepted packet of context 3 ended with ``lrx_eop`` on beat 4 and the next
packet of the same chunk followed one link cycle later. The ingress applied
the length error to the context only when the short packet's last launch
slot reached the launch register (stage 6), while the next header was decided
in stage 4, so it was accepted into the context being aborted. The fix
applies the error while the last slot is in stage 4 (``rct_launch``
``error_valid``, ``rct_ctx`` ``own_error``). Run B2 passed 12 of 12. The case
is row B1 of the design review.

2. Mutant run M1
================

``signoff run signoff/rct_top.toml -j 4 --only mutants`` took 467 s and
caught 25 of 30 in the draw over all modules (bar 26) and 15 of 20 in
control logic (bar 14).

==========  ============================================================  ==================================================
Mutant      Change                                                        Outcome in M2
==========  ============================================================  ==================================================
14          clock mux input for test mode stuck at 1                      caught by the test-mode part of ``registers``
16          reset of the register domain inverted in test mode            caught by ``registers``
18          one bit of an adder's sticky mask stuck at 1                  caught by 117 rounding cases in ``special``
96          context status condition inverted                             caught by errors on all 16 contexts in ``drops``
108         AXI4-Lite write-data hold flag inverted                       caught by back-to-back writes in ``registers``
2, 13       request copy and synchronizer first stage not reset           survive: the reset value is restored by the
                                                                          running clock before any use (test plan 6)
93          drain round-robin pointer stuck                               survives: the drain order is free
105         return-chain nodata flag not reset                            survives: read only with the reset valid bit
109         bank bypass select stuck at 0                                 survives: never selected (design review B3)
==========  ============================================================  ==================================================

Run M2 caught 28 of 30 and 17 of 20 (one control mutant was proved
equivalent and replaced).

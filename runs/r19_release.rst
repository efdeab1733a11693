Run r19: release 1.1 from a clean checkout
==========================================

A fresh clone of commit 0633d2b, with an empty build folder, ran ``make signoff`` in 138 minutes: the base rebuilt by
the flow to the GDS, its whole sign-off and own checks, revision B built by the metal-only ECO on the base's spares,
its whole sign-off and own checks, then the record of the layers that revision B changed, the hand-off views of both
revisions and the timing through the charge logic. Neither sign-off ran with ``--record``.

::

    SIGNOFF PASS psfp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS psfp_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    charge: slow corner, worst setup slack through the charge 0.152 ns, 85 charge nets
    charge: fast corner, worst hold slack through the charge 0.271 ns, 85 charge nets
    == both revisions signed off, and the project's own checks passed

The lock check had nothing to compare in the clone. The record checks compared both revisions' figures with
``runs/signoff.csv``, 18 of 18 within bounds each. The base took 7 minutes to the GDS and 57 minutes of sign-off,
and revision B 2 minutes of ECO, 1 minute of GDS merge and 60 minutes of sign-off.

Both sign-offs were then run again on the same build with the release bars (``signoff run ... --release``, in 50 and
49 minutes), which allow no open item. Both passed, with the same figures and the frozen check of revision B at 8 of
8::

    SIGNOFF PASS psfp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS psfp_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

The synthesized netlist and the final DEFs of both revisions are byte for byte those of the working build that runs
r17 and r18 signed off, so the figures of runs r14, r15, r17 and r18 hold for the release. The GDS files differ from
the working build's only in their time stamps.

======================================== ======================= =======================
Figure                                   Base                    Revision B
======================================== ======================= =======================
Setup, func, slow corner                 +0.157 ns               +0.152 ns
Hold, worst mode and corner (fast)       +0.036 ns               +0.036 ns
Setup, shift, slow corner                +2.047 ns               +2.047 ns
Power on the workload                    73.1 mW                 73.1 mW
Static IR drop                           0.080%                  0.080%
Mutants caught, all and control          28 of 30, 19 of 20      28 of 30, 19 of 20
Coverage, lines and branches             99.45%, 98.92%          99.45%, 98.93%
Placed cells, spares and ties included   127,660                 127,660
Nets routed again (sign-off's count)                             161
======================================== ======================= =======================

==================================== =========================== ===============================
Own check                            Base                        Revision B
==================================== =========================== ===============================
floorplan (``check-floorplan``)      passed                      (base's outline, frozen)
spares (``check-spares``)            1,404 spares, 401 ties      89 spares used (hand-off list)
route (``check-route``)              passed                      passed
clock leads (``check-clocks``)       passed                      (base's tree, frozen)
four-state reset (``xcheck``)        passed                      passed
gate timer proof (``gate-proof``)    passed                      (same RTL unit)
mutant 102 (``mutant-proof``)        passed                      (same RTL unit)
scan shift (``scan-check``)          all 8 chains                all 8 chains
equivalence (``equiv``)              proved                      proved, to the patched RTL
ECO size (``revb-eco-size``)                                     89 spares used, no cell changed
layers (``revb-layers``)                                         Metal2 to Metal5, Via1 to Via4
hand-off views (``handoff``)         written, SDC stand alone    written, SDC stand alone
==================================== =========================== ===============================

The sign-off counts 161 nets routed again where the ECO's own log counts 160. A comparison of the two DEFs also finds
161 nets that differ (89 new and 72 changed, the tie nets whose spare inputs were cut among them). Which of them the
ECO's count leaves out was not traced.

A read of the final netlist found one repair buffer (``rebuffer21``, ``sg13g2_buf_2``) on a tie-low net whose output
drives nothing. It costs one cell and no function, and it is left in place.

Release 1.1 is commit 0633d2b, tagged ``v1.1``. The commits after it change records, documents and pictures only.

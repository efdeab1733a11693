Run r13: release 1.0 from a clean checkout
==========================================

A fresh clone of commit 24fdb45, with an empty build folder, ran ``make signoff``: both revisions rebuilt to the GDS
(the base by the flow, revision B by its ECO on the base's routed database), both whole sign-offs without
``--record``, and every own check of both revisions.

::

    SIGNOFF PASS psfp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS psfp_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
    == both revisions signed off, and the project's own checks passed

The lock check had nothing to compare in the clone. The record checks compared both revisions' figures with
``runs/signoff.csv``, 18 of 18 within bounds each. The run took 107 minutes, 47 of them in the base's sign-off and 51
in revision B's.

The synthesized netlist and the final DEFs of both revisions were byte for byte those of runs r10 and r11, so the
figures of those runs' records hold for the release:

==================================== =========================== ===========================
Own check                            Base                        Revision B
==================================== =========================== ===========================
floorplan (``check-floorplan``)      passed                      (base's outline, frozen)
route (``check-route``)              passed                      passed
clock leads (``check-clocks``)       passed                      (base's tree, frozen)
four-state reset (``xcheck``)        passed                      passed
gate timer proof (``gate-proof``)    passed                      (same RTL unit)
scan shift (``scan-check``)          all 8 chains                all 8 chains
equivalence (``equiv``)              proved                      proved, to the patched RTL
ECO size (``revb-eco-size``)                                     84 cells, within 400
==================================== =========================== ===========================

Release 1.0 is commit 24fdb45, tagged ``v1.0``. The commits after it change records and documents only.

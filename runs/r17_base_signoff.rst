Run r17: whole sign-off of the base with spares
===============================================

The base of commit 984e041 (spare cells, charge reserve, frozen core, repair after route on the parasitics of each
corner) was signed off with ``signoff run signoff/psfp.toml --record`` (10 jobs) in 57 minutes, while CI and the
project's own checks ran beside it.

::

    PASS  slack        39 of 39 items passed, 742 s
    PASS  routing      6 of 6 items passed, 3079 s
    SIGNOFF PASS psfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================ ================== ================== ==================
Figure                           r10 (release 1.0)  r14a (core 7.2 um  r17
                                                    narrower)
================================ ================== ================== ==================
Setup, func, slow corner         +0.228 ns          +0.162 ns          +0.157 ns
Hold, func, fast corner          +0.050 ns          +0.046 ns          +0.036 ns
Setup, shift, slow corner        +3.296 ns                             +2.047 ns
Function cells                   127,322            127,909            125,855
Spare cells and ties             0                  1,805              1,805
Cell area (spares included)      2.363 mm2          2.403 mm2          2.387 mm2
Power on the workload            70.9 mW            72.9 mW            73.1 mW
Static IR drop, VDD              0.068%                                0.080%
Mutants caught                   28 of 30, 19 of 20                    28 of 30, 19 of 20
Coverage, lines and branches     99.45%, 98.92%                        99.45%, 98.92%
================================ ================== ================== ==================

The worst setup path now ends at a gate timer's clock gate enable, fed from the gate refill's return address, and the
memory enable path of run r16 is no longer among the misses. Hold is +0.036 ns at the fast corner, between two gate
timer registers on a scan data pin, under the flow's global route hold margin of 0.05 ns but not negative. The shift
mode's worst path is the APB address into the core's access select, half of its bound to spare as before.

The record check wrote the figures to ``runs/signoff.csv``. A clean checkout of this commit has not yet run
``make signoff``, so release 1.0 stays the released state.

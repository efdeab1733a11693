Run r27: release 1.3 from a clean checkout
==========================================

The bench's timing model of a transfer met by a core reset now ends that transfer during the reset, as the interface
description gives (section Transfer timing), where it used to start it again after the release. Run r26 had left
the case reset_core failing on the mended APB side, and with it gate-level simulation, coverage and mutants on every
level. With the new testbench at commit c544e77 those items left ``signoff/pending``, and a fresh clone of that
commit, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 03:52 to 05:44 on 2026-12-23
(1 hour 51 minutes): the three levels rebuilt by the flow to the GDS, their whole sign-offs, every own check of the
three, revision B's layer record and charge timing, and the hand-off views.

::

    SIGNOFF PASS psfp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psfp_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS psfp_2to1: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    == all three levels signed off, and the project's own checks passed

The final DEFs and final netlists of all three levels are byte for byte those of the working build of run r26, so the
run signed off the current layouts, and the sixteen figures that each sign-off recorded equal those already in
``runs/signoff.csv``, which is unchanged. The lock check is not applicable in a clone outside the project's working
tree. On the working tree, ``signoff lock`` passed with all 24 locked files unchanged and no pending row.

Bench, coverage and mutants
---------------------------

================================ ============== ============== ==============
Check                            psfp           psfp_revb      psfp_2to1
================================ ============== ============== ==============
Bench runs                       15 of 15       15 of 15       15 of 15
Gate-level simulation            22 of 22       24 of 24       22 of 22
Line coverage                    99.46%         99.46%         99.46%
Branch coverage                  98.95%         98.95%         98.95%
Mutants caught, all modules      27 of 30       27 of 30       27 of 30
Mutants caught, control logic    19 of 20       19 of 20       19 of 20
================================ ============== ============== ==============

The survivors on every level are 30 (the gate timer proof kills it), 31 (argued equivalent), 103 (``make
mutant-proof``) and 20, the request synchronizer's first stage without its reset. Release 1.2's bench caught 20
with the reads of reset_core, which the RTL of that time completed after the release. The mended APB side answers
them during the reset, and the mutant then changes an output only when a request is still up when the core leaves
reset, which a reset shorter than about 74 ns allows in zero-delay simulation. The interface description now asks for
at least 16 ``clk`` cycles (100 ns), and ``make request-compare`` compares the RTL with a copy carrying the mutation
through such resets, with no difference. Both came after this run (commits a70cc35 to 7151736) and are in
`runs/verification.rst <verification.rst>`_. The comparison also showed that after a shorter reset the RTL itself can
take a waiting transfer again, so its answer and the next request's edge depend on the clocks' phase, and that a
pulse of about one ``clk`` cycle can pass the APB side unseen. The interface description states this, and the
four-state check's 8-cycle core reset now lasts 16 cycles.

Figures
-------

The layouts are run r26's, so the figures are too:

=================================== =============== =============== ===============
Figure                              psfp            psfp_revb       psfp_2to1
=================================== =============== =============== ===============
Setup, func, slow corner            +0.109 ns       +0.109 ns       +0.169 ns
Hold, worst mode and corner (fast)  +0.076 ns       +0.076 ns       +0.060 ns
Power on the workload               64.12 mW        64.14 mW        63.78 mW
Static IR drop, chip's straps       0.090% VDD,                     0.181% VDD,
                                    0.097% VSS                      0.112% VSS
Cell area, spares included          2.3072 mm2      2.3072 mm2      2.3270 mm2
Wire length                         9.11 m          9.11 m          10.15 m
Revision B, charge setup and hold                   +0.371, +0.315
Revision B, spares used                             88, no cell
                                                    changed
=================================== =============== =============== ===============

Every own check passed: floorplan and pin edges, spares, route, clock leads, four-state reset, gate timer proof,
mutant 103 miter, scan shift through all eight chains and equivalence of the final netlist with the RTL on each level
where it applies, revision B's metal-only size check and layer record, the power breakdown and the IR drop at the
chip's strap pitch, each with its run on a bad input.

Power against release 1.2
-------------------------

The base draws 1.38 mW more than release 1.2. To tell the layout from the sign-off, release 1.2's base was rebuilt from
its tag to the GDS in a scratch clone and its power alone run by the current sign-off (``--only power``), which gave
62.741 mW as recorded in run r22. ``make power-breakdown`` on both runs:

===================  ==============  ==============  ========
Class                r22 mW          r27 mW          Change
===================  ==============  ==============  ========
clock tree           19.115          20.511          +1.396
registers            35.484          35.471          -0.013
combinational logic  3.528           3.525           -0.003
memories             3.674           3.673           -0.001
spare cells          0.940           0.941           +0.001
total                62.741          64.121          +1.380
===================  ==============  ==============  ========

The whole rise is in the clock tree's buffers (18.556 mW with 5,789 cells against 19.951 mW with 5,492), and most of
it in their internal power (8.578 mW against 9.735 mW for the class). The final DEFs hold 5,767 and 5,470 tree
buffers, 331 and 317 of size 16, 4,800 and 4,517 of size 4 and 636 of size 8 in both, and release 1.3 has about 8%
less clock wire. Fewer buffers, each with more internal power, point to slower edges in the new tree. The
tree was built anew on the placement of the mended netlist with the same settings, and why the builder chose fewer
buffers was not traced.

CI
--

``.ci/run`` on a fresh clone of commit 7151736 with an empty ``HOME`` passed in 20 minutes, beside the kit's extra
DRC rules on the derivative (below), with ``make request-compare`` and ``make test-request-compare`` among its steps.
The commits after the release change ``tools/tools.mk``, whose content every layout stage hashes, so that clone
rebuilt every stage, and its final DEFs of all three levels and the base's final netlist are byte for byte those of
this run.

Not run
-------

The kit's extra DRC rules are not part of the run. They ran afterwards on this clone's GDS of the base and of the
derivative, with no marker outside the memories (`runs/extra_drc.rst <extra_drc.rst>`_); revision B's run was
stopped unfinished. ``make request-compare`` and the four-state check with the
longer reset were not part of this run; they passed on the working tree at commits 4df461f and 7151736.

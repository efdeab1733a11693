Run r22: release 1.2 from a clean checkout
==========================================

A fresh clone of commit 116412a, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``: the base
rebuilt by the flow to the GDS, its whole sign-off, the power breakdown, the IR drop at the chip's strap pitch and the
base's own checks, revision B built by the metal-only ECO on the base's spares with its whole sign-off and own checks,
then the record of the layers that revision B changed, the hand-off views of both revisions and the timing through
the charge logic. No earlier sign-off of these layouts existed, so both sign-offs wrote their figures into
``runs/signoff.csv`` (``--record``), which is committed from this run; their record checks therefore compared
nothing (N/A).

::

    SIGNOFF PASS psfp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS psfp_revb: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    charge: slow corner, worst setup slack through the charge 0.278 ns, 85 charge nets
    charge: fast corner, worst hold slack through the charge 0.277 ns, 85 charge nets
    == both revisions signed off, and the project's own checks passed

A first attempt of the same run, started 41 minutes earlier, lost its base sign-off to the machine's memory: the
kernel's out-of-memory killer stopped it while two runs of the kit's extra DRC rules shared the machine. That attempt
was stopped, the build folder emptied, and this run started again with the extra rules held back by a memory guard.
Its final DEFs of both revisions are byte for byte those of a build of the same commit from the first attempt's base,
with revision B added by ``make revb``, which the extra rules, the picture and the cell breakdown below read.

Figures
-------

================================== ======================= ======================= =======================
Figure                             Release 1.1 (r19)       Base (r22)              Revision B (r22)
================================== ======================= ======================= =======================
Setup, func, slow corner           +0.157 ns               +0.184 ns               +0.185 ns
Hold, worst mode and corner (fast) +0.036 ns               +0.075 ns               +0.075 ns
Setup, shift, slow corner          +2.047 ns               +2.099 ns               +2.099 ns
Power on the workload              73.1 mW                 62.7 mW                 62.8 mW
Static IR drop (sign-off)          0.080%                  0.089%                  0.089%
Synthesized cells                  95,077                  94,177                  93,978
Placed function cells              125,855                 122,568                 122,568, 89 spares used
Cell area, spares included         2.3869 mm2              2.3312 mm2              2.3312 mm2
Wire length                        10.10 m                 9.30 m                  9.31 m
Mutants caught, all and control    28 of 30, 19 of 20      28 of 30, 19 of 20      28 of 30, 19 of 20
Coverage, lines and branches       99.45%, 98.92%          99.46%, 98.94%          99.46%, 98.95%
================================== ======================= ======================= =======================

The worst setup path of the base runs from ``u_gate_array.read_select_pend`` to ``read_group[0][54]`` and the worst
hold path is the shift path from ``u_gate_array.g_gate[1].u_timer.prefetch[32]`` to the scan input of
``u_gate_array.u_decision.group_view[0][9]``. The flow's final stage read that hold as +0.119 ns after the repair
after routing had added 2,589 hold cells to reach its margin of 0.075 ns; a working build with a margin of 0.06 ns
(commit 97d4a3b) read +0.060 ns in the flow and +0.039 ns at sign-off, below the target. Revision B's charge paths kept
0.704 ns of their reserve in the base's final stage, and on revision B's sign-off parasitics the worst paths through
the charge have +0.278 ns of setup and +0.277 ns of hold (release 1.1: +0.152 and +0.271 ns). The frozen check of
revision B passed 8 of 8, and its ECO tore up 164 nets, with 169 differing from the base in pins or wiring (89 new,
80 changed), after moving 2 scan inputs back onto the length registers.

Power
-----

From ``make power-breakdown`` on the base's sign-off (62.741 mW, equal to the sum over its instances):

===================  ==============  ==============  ========
Class                r19 mW          r22 mW          Change
===================  ==============  ==============  ========
clock tree           23.648          19.115          -4.533
registers            40.781          35.484          -5.297
combinational logic  4.093           3.528           -0.565
memories             3.673           3.674           +0.001
spare cells          0.938           0.940           +0.002
total                73.133          62.741          -10.392
===================  ==============  ==============  ========

The clock gates on the wide enabled registers account for the registers' fall and for part of the clock tree's, whose
leaves aim at 0.15 ns of slew and drive more registers each.

Cells
-----

``make cell-breakdown`` on the same layout, by origin:

===============================  ==============  ==============
Origin                           r19             r22
===============================  ==============  ==============
synthesis logic                  59,799          58,396
synthesis buffers and inverters  8,876           8,757
registers                        20,983          20,983
tie cells                        610             1,991
port buffers                     311             280
static-net leaf buffers          0               3,180
design repair buffers            2,840           6,439
timing-driven placement buffers  22,549          4,524
setup repair buffers and logic   2,183           8,705
clock tree                       5,831           5,789
hold buffers                     1,865           3,490
lockup latches, antenna diodes   8               34
**placed cells**                 **125,855**     **122,568**
===============================  ==============  ==============

The placement's own buffers fell by 18,025, and the design and setup repairs now buffer what needs it, with 10,121 of
those cells. The static nets need 1,991 tie cells and 3,180 leaf buffers where release 1.1 strung 8,722 buffers on
them. The hold cells doubled, because sign-off's target of +0.05 ns needs the flow to keep 0.075 ns on the extracted
wires, which 2,589 cells after routing bought.

Own checks
----------

==================================== =========================== ===============================
Own check                            Base                        Revision B
==================================== =========================== ===============================
floorplan (``check-floorplan``)      passed                      (base's outline, frozen)
spares (``check-spares``)            1,404 spares, 401 ties      89 spares used
route (``check-route``)              passed: no slew, load or    passed
                                     fanout violation, reserve
                                     +0.704 ns
clock leads (``check-clocks``)       passed                      (base's tree, frozen)
four-state reset (``xcheck``)        passed                      passed
gate timer proof (``gate-proof``)    passed                      (same RTL unit)
mutant 103 (``mutant-proof``)        passed                      (same RTL unit)
scan shift (``scan-check``)          all 8 chains                all 8 chains
equivalence (``equiv``)              proved                      proved, to the patched RTL
power breakdown                      62.741 mW, sums agree
IR drop at the chip's straps         0.085% VDD, 0.097% VSS;
                                     the bad inputs fail
ECO size (``revb-eco-size``)                                     89 spares used, no cell changed
layers (``revb-layers``)                                         Metal2 to Metal5, Via1 to Via4
hand-off views (``handoff``)         written           written
==================================== =========================== ===============================

Not run
-------

The kit's extra DRC rules did not complete on either release candidate. A run takes more than 2 hours and 13 minutes,
one core for each of its parts, and its parts together held up to about 16 GB, which did not fit beside the release
run's sign-off on this 48 GB machine: the memory guard stopped the base's run after 32 minutes and revision B's after
18, before any part finished. On release
1.1's base GDS, the same configuration (``make extra-drc``) finished five of its six parts with no marker, in 26 to 96
minutes each: the latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1) and the metal density, fill and slot rules (M1.c to
Slt.h4). Its first part had not finished after 2 hours and 13 minutes when it was stopped to give the release run the
machine. Revision B's run on release 1.1 finished one part, the latch-up rule LU.a, with no marker, before it was
stopped. This stays open.

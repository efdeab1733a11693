Area at RTL freeze
==================

The RTL was frozen at commit c9c9c2b, whose layout is run r07. The outline below is fixed from then on. The figures
come from the floorplan stage of run r07 (synthesis at the slow corner) and from the whole sign-off run on its layout.

======================================= ======================== ===============================
Figure                                  Value                    Source
======================================= ======================== ===============================
Die                                     4,842.72 x 1,228.50 um   floorplan, r07
Die area                                5.949 mm2                sign-off, r07
Core                                    4,822.56 x 1,205.82 um   floorplan, r07
Core area                               5.815 mm2                sign-off, r07
Macros (22)                             1.868 mm2                floorplan, r07
Standard cells at synthesis             1.737 mm2                floorplan, r07
Utilization at synthesis                62.0%                    (1.737 + 1.868) / 5.815
Standard cells in the routed layout     2.445 mm2                sign-off, r07 (fill excluded)
Utilization in the routed layout        74.2%                    sign-off, r07
======================================= ======================== ===============================

The growth from synthesis to the routed layout comes from the scan flops (an sdfrbpq cell is 64 um2 against 49 um2
for the plain flop), the clock tree, the port and high-fanout buffers and about 6,000 hold buffers.

Later layouts of the same outline
---------------------------------

The outline did not change after freeze. Runs r08 and r09 changed the routing layers and the repairs, revision B of
release 1.0 added its ECO on the layout of r10, and run r14 added the spare cells, whose revision B (run r15) uses 89
of them and adds no cell:

======================================= ============== ============== ============== ==============
Figure                                  r07            r10            r14            r15 (rev. B)
======================================= ============== ============== ============== ==============
Function cells (fill, macros and        137,658        127,322        125,855        125,855
spares excluded)
Spare cells and their ties              0              0              1,805          1,805
Standard cells in the routed layout,    2.445 mm2      2.363 mm2      2.360 mm2      2.360 mm2
spares excluded
Spare cells and ties                    0              0              0.027 mm2      0.027 mm2
======================================= ============== ============== ============== ==============

Revision B of release 1.0 added 60 cells and resized 23 (run r11), 733 um2 of cell area in all. Revision B on the
spares changes only metal and vias. The core was sized from the synthesized area at freeze and is fixed at that size
in the flow's settings, so a later synthesis, such as the one with the charge reserve of run r14, cannot move it.

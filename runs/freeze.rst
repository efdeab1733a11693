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

The outline did not change after freeze. Runs r08 and r09 changed the routing layers and the repairs, and revision
B added its ECO on the layout of r10:

======================================= ============== ============== ==============
Figure                                  r07            r10            revision B
======================================= ============== ============== ==============
Placed cells (fill and macros excluded) 137,658        127,322        127,382
Standard cells in the routed layout     2.445 mm2      2.363 mm2      2.364 mm2
Utilization in the routed layout        74.2%          72.7%          72.7%
======================================= ============== ============== ==============

Revision B adds 60 cells and resizes 23 (run r11), 733 um2 of cell area in all, 0.03% of the base's. Its die, core
and macros are those of the base.


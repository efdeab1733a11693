Run r09: placed cells against the plan
======================================

The layout of run r07 held 137,658 placed cells (fill and macros excluded) against about 100,000 planned, from
95,283 synthesized cells. ``make cell-breakdown`` (``scripts/cell_breakdown.tcl`` dumps every stage's database,
``scripts/cell_breakdown.py`` sorts the cells by origin, stage and unit) gives the tables below. It was run on a
rebuild of r07's flow and on the layout of this run. The full tables land in ``build/psfp/cells/breakdown.rst``.

Cause
-----

By origin, r07's layout had these cells beyond the synthesized netlist:

===================================  ========  ===================================================================
Origin                               Cells     Cause
===================================  ========  ===================================================================
timing-driven placement buffers      +19,591   23,547 put in by global placement, 9,568 of them on three static
                                               nets (``scan_en`` to 21,204 pins, the tie-high of 10,298 unreset
                                               registers, the core reset to 10,685 registers)
synthesis buffers                    -7,225    placement drops all but 9 of the 6,516 synthesized buffers
setup repair                         +10,273   buffers and rebuilt logic on late paths
clock tree                           +8,251    leaf clusters of two to four registers, held by a 60 um diameter
hold buffers                         +5,836    4,981 from the global route repair, which found no endpoint below
                                               zero (worst +0.031 ns) and padded to its 0.15 ns margin
tie cells                            +4,630    one tie cell for each constant SRAM pin (masks, test inputs, delay)
design repair and port buffers       +2,238
===================================  ========  ===================================================================

Every flow buffer had at least 0.3 ns of setup slack at its output, and 2,276 runs of buffers in series (5,435
cells) had 1 ns or more. Hold fell by 0.025 ns from the global routes to the extracted wires at the worst endpoint,
and sign-off read it 0.012 ns below the flow's extraction, while the global route margin assumed a fall of 0.08 ns.
The SRAM clock lead does not cost hold buffers: it clocks each memory before its launching flops, which adds hold
slack at the memory inputs. Removing the clock tree stage's hold buffers leaves 44 SRAM inputs failing on the
memories' own hold times, so that margin stays.

Attempts
--------

Each attempt was first run alone from r07's flow, one setting changed, and taken as far as the stage shown:

=======  ==========================================================  ======  ========  ========  ========
Attempt  Change                                                      Stage   Cells     Setup     Hold
=======  ==========================================================  ======  ========  ========  ========
-        r07's flow, rebuilt                                         final   137,658   0.278 ns  0.095 ns
A        global route hold margin 0.15 to 0.05 ns                    final   -4,445    0.288 ns  0.073 ns
D        neighbouring constant pins of one SRAM share a tie cell,    place   -3,619    0.18 ns
         eight at most, and the repair keeps those nets whole
E        clock tree cluster diameter 60 to 120 um                    final   -1,957    0.260 ns  0.084 ns
=======  ==========================================================  ======  ========  ========  ========

Setup is the flow's slow corner and hold its fast corner, extracted at the final stage and estimated at placement.
Two further ideas did not pay and were dropped: leaving the netlist to ``repair_design`` instead of the timing-driven
placer (the design repair put in 16,487 buffers, -1,520 cells in all) and splitting the register tie-high into
groups of eight (-425). A bound on the tree's slew left the clusters as they were (+213).

All three attempts went into the flow together (``groute_hold_margin`` and ``cts_cluster_diameter`` in
``flow/settings.tcl``, the shared SRAM tie cells in ``flow/place.tcl``):

===================================  ==============  ==============
Origin                               r07 flow        r09 flow
===================================  ==============  ==============
synthesized logic and buffers        65,829          67,193
registers                            20,983          20,983
timing-driven placement buffers      19,591          21,070
setup repair buffers and logic       10,273          7,677
design repair and port buffers       2,238           2,563
clock tree                           8,251           6,058
hold buffers                         5,836           1,149
tie cells                            4,632           610
lockup latches and antenna diodes    25              19
**placed cells**                     **137,658**     **127,322**
cell area                            2.445 mm2       2.363 mm2
flow setup, slow corner              0.278 ns        0.222 ns
flow hold, fast corner               0.095 ns        0.069 ns
===================================  ==============  ==============

The sign-off figures of this layout are in ``runs/r10_signoff.rst``. Three attempts were made, as planned, and the
work stops here.

Size estimate
-------------

The planned 100,000 placed cells do not hold for this design, and the difference is not padded or cut. Synthesis
alone gives 95,283 cells at ``NUM_GATES`` = 20, the bottom of its range. On top of them the layout needs about
9,600 buffers for the fanout-8 trees of three static nets (scan enable, register tie-high, core reset), about 11,500
further placement and repair buffers on high-fanout enables and selects, 6,058 clock tree cells and 1,149 hold
buffers, while placement removes 7,105 synthesized buffers. The corrected estimate is therefore about 127,000 placed
cells, 27% above the plan. Not tried: stitching each scan chain clock gate by clock gate (most of the remaining 642
scan hold buffers), planned fanout-8 trees for the static nets (up to about 3,600 cells by the minimum tree), and
removing buffer runs with slack to spare.

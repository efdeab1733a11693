Run r14: spare cells in the base
================================

The base was closed again with the spare cells of the specification (section Spare cells), the timing reserve of
the charge paths in synthesis, and each memory's clock tap aimed at its earliest capture flop. The RTL did not change.
The layout was built from synthesis with ``make gds clock-report routed-clock-report`` at 8 threads.

::

    spares: 16 registers u_meter.s6_length centred at 1913.9 496.5 um
    spares: spare flops take their reset from _008226_
    spares: a meter cluster, 3 select buffers and 68 groups on 8 lines, 1404 spare cells and 401 tie cells
    floorplan: cells 1725986 um2, macros 1867575 um2, core 4822.56 x 1205.82 um, die 4842.72 x 1228.50 um (5.949 mm2)
    repair: slow corner, setup -0.146 ns, hold 0.148 ns
    repair: 8 cells changed, 20 nets routed again
    final: slow corner, setup 0.148 ns, hold 0.143 ns
    final: fast corner, setup 1.861 ns, hold 0.060 ns

The repair after detailed route and the timing of the extracted wires with the capacitance of each corner came in
with run r16, and the figures above are those of that build (commit 984e041). Before them the flow had read this
layout's worst path at +0.133 ns on nominal parasitics.

Spares
------

================================== =========================== ==================================================
Figure                             Value                       Note
================================== =========================== ==================================================
Spare cells                        1,404                       68 groups of 18, a cluster of 174, 3 select buffers
                                                               with their diodes
Tie cells of the spares            401                         six inputs each at most
Spare area                         26,795 um2                  1.1% of the standard cell area
Function cells (fill, macros and   125,855
spares excluded)
Spare flops in the chains          136                         chains of 2,640 flops (one of 2,639)
================================== =========================== ==================================================

The spare check (``make check-spares``) passed: every spare within 60 um of its group's point, every group with its
full mix, every gate input on a low tie of its own group, every spare flop on the clock, the scan enable, the core
reset and its chain, no spare output on a function net, and no spare tie net above six inputs. It fails, as it must,
on ``tests/cases/spares_bad`` (a spare input on a function net, an input tied high, an open input, a flop reset tied
high, a spare output on a function pin and a group 200 um from its point).

Two faults of the first builds were fixed in the flow. Placement improvement pulled 23 spare flops and buffers up to
311 um from their groups, so the spares are held in place once legalized. The clock tree stage's repair resized six
spare flops, so the spare flops are kept from resizing once the tree is built.

Outline
-------

The first whole sign-off of the base with spares (commit 3f0631d, ``signoff run signoff/psfp.toml --record``) gave
SIGNOFF PASS, 29 checks, with setup +0.162 ns, hold +0.046 ns and 72.9 mW. Its die was 4,835.52 x 1,228.50 um,
7.2 um narrower than the outline of RTL freeze, because the floorplan sized the core from each synthesis and the
charge reserve had changed the cell area. The core is now fixed at its size of freeze (``core_size`` in
``flow/settings.tcl``), the floorplan check fails on any other core, and the layout above has the frozen outline.
The release run signs it off.

Clock leads
-----------

The memory clock check now reads the routed, extracted tree and judges each memory against every capture flop at
both corners (``make check-clocks``). The lead bounds and what the builds gave:

=========================================== ================================================================
Build                                       Result
=========================================== ================================================================
tap at the earliest capture flop less       u_cnt7's latest capture flop 0.617 ns behind the memory, above
0.35 ns                                     the first upper bound of 0.60 ns
the same, the latest flop held to 0.42 ns   u_cnt7 0.650 ns and u_mst0's earliest flop 0.186 ns, because the
at the tree stage                           flops' arrivals moved by up to 0.17 ns after the aim
a second aim after the stage's repair       u_filt0 at 0.136 ns: the repaired tree had one free tap within
                                            reach, so the second aim could not recover
one aim, the latest flop held to 0.55 ns    every lead 0.220 to 0.572 ns at the slow corner, 0.147 ns and more
                                            at the fast corner
=========================================== ================================================================

The upper bound was then derived from what a long lead costs, the setup of the memory's own inputs, which kept
0.385 ns at a lead of 0.6 ns, so it is 0.75 ns. The layout above also meets the first bound of 0.60 ns. The capture
flops of one memory spread by up to 0.25 ns after routing, which the tap cannot correct, so the bounds leave little
room at either end.

Own checks
----------

========================================== ==============================================================
Check                                      Result
========================================== ==============================================================
floorplan (``make check-floorplan``)       passed, core at its frozen size
spares (``make check-spares``)             passed
route (``make check-route``)               0 router violations, 0 antennas, slack positive at both corners
clock leads (``make check-clocks``)        passed
four-state reset (``make xcheck``)         passed
scan shift (``make scan-check``)           all 8 chains, 2,640 and 2,639 flops
equivalence (``make equiv``)               equivalent to the RTL, in 24 s, with the spare flops unread
gate timer and mutant 102 proofs           passed
========================================== ==============================================================

The table gives the results on the layout above (commit 984e041).

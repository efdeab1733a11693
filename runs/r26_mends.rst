Run r26: two RTL mends and the hand-off extraction, laid out again on all three levels
======================================================================================

This run mended two faults of release 1.2's RTL (design review rows DR-48 and DR-49) and the hand-off views' via
resistances (DR-50), added the bench case ``edges`` for the two faults, laid out the base and the derivative again
from the mended RTL, built revision B's ECO again on the new base's spares, and ran the whole sign-off of all three
levels on the working build with ``SIGNOFF_FLAGS=--record``, followed by the project's own checks and the hand-off
views. The flow ran at 8 threads for the base and revision B and at 6 for the derivative. No fresh clone ran
``make signoff``, and the kit's extra DRC rules did not run on these layouts.

The mends
---------

An APB transfer that met the start of a core reset waited for the whole reset: the APB side's waiting state left only
on the core's acknowledge, which a core in reset never gives. It now answers with PSLVERR once the synchronized
running state shows the reset, at the third or fourth ``apb_clk`` edge after ``rst_n`` falls. Simulation of the new
case put PREADY at the third edge after the fall in each of its nine resets.

The schedule unit took a pending base as the change time whenever it lay at or after the time that the unit sampled,
and its result reached the gate some cycles later, so a base just after the sample passed before the gate knew it.
A base is now the change time only when it lies at least the 2,048 ns lead after the sample, which computed cycle
starts already kept; a nearer base gives way to the first cycle start past the lead. The specification gives the
rule from the acknowledge of the arming write (within ``NUM_GATES`` + 2 cycles of it, seen at 2 to 21 cycles with
20 gates in the bench's runs).

The case ``edges`` arms a gate eight times with bases 75 to 240 ns after the core takes the TABLE_CMD write, with a
descriptor at every edge, and cuts reads, writes and a counter read waiting for a slot with a 1,500-cycle and eight
100-cycle core resets. Its results on four sets of RTL:

================================== ==========================================================================
RTL                                ``test=edges``
================================== ==========================================================================
release 1.2                        fails: the descriptor at base + 1 ns sees the new state (reason 3, IPV 7)
mended APB side, old schedule unit fails as above
old APB side, mended schedule unit fails: all nine reset arms complete after their deadlines inside the reset
mended                             passes, also with 24, 64 and 96 gates
================================== ==========================================================================

With 24 gates the old schedule unit fails four of the eight arms, and with 64 and 96 gates one, because the arms'
phase suits 20 gates. The case takes 0.5 s of the bench's 10 s.

The locked case ``reset_core`` times four reads across a core reset as answered by the core after the release. The
mended design answers them with PSLVERR during the reset, as the specification asks, so the four reads fail on
their PREADY edge, on the RTL and on both netlists. Coverage and mutants need every run to pass and were not
measured. ``signoff/pending`` lists these items, and every level's verdict is SIGNOFF OPEN.

The base and revision B
-----------------------

The mends were laid out by a new run of the flow on each level rather than by an ECO on the routed databases. The
router's command that has a routed design take on a new netlist makes its registers and ports follow that netlist,
and the synthesized netlist of the mended RTL has none of the layout's scan swap and stitching, clock tree, spares,
ties and repairs, so it would carry the change only from a netlist of the layout with the mends in it, and none was
written; a hand-made ECO of the changed gates was not tried either. The flow rebuilds every level from the RTL as for
every release, and revision B's ECO is built again on the new base's spares. No script or patch of an earlier ECO
became unused.

The base's flow ran unchanged on the mended netlist (94,305 cells against 94,177). Revision B's ECO stopped at first,
because synthesis now shares an ``sg13g2_nor2b_1`` between bits 62 and 63 of the meter configuration's read, with
``hide_reserved`` on the input that is not inverted. With that input low the gate passes its other input, so bit 62's
readers now take that net by wire; the ECO uses 88 spares and changes no cell.

================================ ======================= =======================
Figure                           Release 1.2 (r22)       r26
================================ ======================= =======================
Placed function cells            122,568                 120,941
Cell area, spares included       2.3312 mm2              2.3072 mm2
Power on the workload            62.7 mW                 64.1 mW
Setup at sign-off, base          +0.184 ns               +0.109 ns
Hold at sign-off, fast corner    +0.075 ns               +0.076 ns
Setup, shift mode                +2.099 ns               +2.302 ns
Revision B, charge setup, hold   +0.278, +0.277 ns       +0.371, +0.315 ns
Revision B, spares used          89                      88
================================ ======================= =======================

The setup margin of the base lies 0.009 ns above its target of +0.10 ns. The power rose by 1.4 mW with 1,627 fewer
cells: the clock tree draws 20.5 mW and the registers 35.5 mW (``make power-breakdown``); this run did not trace the
rise. Both levels pass the floorplan, spare, route, clock, four-state, scan shift, equivalence, gate timer and
mutant 103 checks, the power breakdown and the IR drop at the chip's strap pitch (0.090% on VDD, 0.097% on VSS), and
revision B its metal-only size check and layer record.

The derivative
--------------

With the mended netlist the derivative's flow failed: the first global route overflowed by 3,703 tracks (625 with
release 1.2's netlist), setup read -14.6 ns after the tree stage's global route repair, and the repair after routing
stopped on the router's congestion. The congestion sat in the gap west of the north filter half, through which the
channel north of the inner row reaches the band. A count on the placed layouts found 999 nets crossing that inner
row west of the spine against 728 in run r24's layout, and 454 of the CAM's 1,232 entry registers in the channel
north of it, against 22 in r24.

Each trial ran the flow to global route. Overflow is the first global route's, setup the worst after its repair:

=====  ============================================================  ========  ==========  ===========================
Trial  Flow                                                          Overflow  Setup       Outcome
=====  ============================================================  ========  ==========  ===========================
d1     unchanged                                                     3,703     -14.62 ns   repair after route stopped
d2     d1 with ``-routability_driven``                               3,703     -14.62 ns   the same layout as d1
d3     d1 with a placement density of 0.75                           5,042     -4.20 ns
d4     the stream identification's registers in a fenced region      53,268    failed      the route did not finish
d5     the CAM's registers in an inclusive region                    34,828    failed      the route did not finish
d6     d1 with the placer's seed 2                                   1,315     -4.00 ns    draw only
d7     d1 with the placer's seed 3                                   4,114     -3.85 ns    draw only
d8     release 1.2's netlist, seed 2                                 4,607     -3.36 ns    draw only
d9     cell density held to 40% in the inner channels' west parts    2,522     -4.09 ns    277 open nets at the end
d10    d1 with the router's layer derates seen by the placer         3,681     -14.65 ns
d11    the CAM's registers held in a box in the band                 250       -0.144 ns   final +0.155 ns, one net
                                                                                           0.02 pF over its load
d12    d11 with the placer's seed 2                                  6,912     -3.15 ns    draw only
=====  ============================================================  ========  ==========  ===========================

The draws d6 to d8 show that the outcome depends on the placer's draw as much as on the netlist: release 1.2's own
netlist overflowed by 4,607 tracks with another seed. The flow keeps d11's setting (``register_boxes``): the CAM's
registers are laid out in rows across a box of 500 x 410 um at the west end of the band, where run r24's layout had
them, during global placement, and placed freely after it. d12 shows that the box does not make the placement safe
from the draw, and this weakness stays open. The repair after routing now also repairs slew and load on the
extracted wires where a level asks for it (``route_repair_design``), which the derivative does for a repair inverter
that a detour round the west end of the inner row had loaded past its limit. The base does not ask for it: there it
changed 12 cells although the final stage counts no violation, and without it the base's final DEF, netlist and database are byte for byte
those of its sign-off run.

The first layout with the box had 125,222 placed function cells and 1,805 spares, against the derivative's target
of 122,568, and 4,735 hold cells against the base's 2,815: besides the repair after routing, the tree's and the
global route's hold repairs on estimated wires had added 997 and 914 hold cells (287 and 369 on the base). Because
the derivative's repair after routing times hold on the kit's cut resistances as sign-off does, three attempts cut
the margins or the placement buffers, each run through the final stage:

=====  ===============================================================  ==========  ===========  ==========
Trial  Change from the first layout with the box                        Cells       Final hold   Final setup
=====  ===============================================================  ==========  ===========  ==========
a1     repair after routing to 0.055 ns (0.06)                          124,871     +0.079 ns    +0.156 ns
a2     tree and global route hold repairs to 0.06 and 0.05 ns (0.1,     122,811     +0.065 ns    +0.151 ns
       0.08)
a3     placement buffers removed from 0.6 ns of slack (1.0), another    123,296     +0.099 ns    +0.152 ns
       placement
a1+a2  both hold measures                                               122,509     +0.061 ns    +0.156 ns
all    a1, a2 and a3                                                    123,051     +0.074 ns    +0.167 ns
=====  ===============================================================  ==========  ===========  ==========

The flow keeps a1 and a2 (commit 0386525), which meets the cell target with 59 cells to spare and leaves hold at
sign-off at +0.060 ns against the target of +0.05 ns. The derivative passes the floorplan check and the check's
rejection of the base's floorplan, the spare, route and clock checks, the scan shift of all eight chains, the
equivalence of its final netlist with the RTL, the power breakdown and the IR drop at the chip's strap pitch (0.181%
on VDD, 0.112% on VSS). It draws 63.78 mW against its target of 62.7 mW, which stays missed; no attempt was made on
power in this run.

The hand-off views
------------------

The base's and revision B's views are now extracted with the kit's cut resistances. Timed flat in OpenSTA from the
base's ``psfp.v``, ``psfp_fast.spef`` and ``psfp_func.sdc`` with the fast libraries, the worst register-to-register
hold is the spare flop path ``spare_g017_sdfrbpq_1_1`` at +0.0733 ns, where sign-off reads +0.0758 ns on the same
path, and the clock reaches ``u_gate_array.g_gate[15].u_timer.pend_base[41]`` at 1.136 ns against sign-off's
1.170 ns, which includes its driving cell at the clock port. With the platform's cut resistances, run r23 had read
that clock 0.154 ns early and the worst hold at +0.134 ns against +0.075 ns.

Sign-off
--------

Each level's whole sign-off ran on the working build with ``SIGNOFF_FLAGS=--record``. The base ran at commit
1978ee1 and again at 82ecdfe, whose flow changes leave the base's final DEF, netlist and database byte for byte as
they were, with the same figures; revision B ran on the same layouts with the pending rows of 82ecdfe; the derivative
ran at 82ecdfe and, after the attempts above, at 0386525, whose figures the table gives.

================================ ============= ============= =============
Figure                           psfp          psfp_revb     psfp_2to1
================================ ============= ============= =============
Verdict                          OPEN          OPEN          OPEN
Checks passed                    25            26            25
Open (locked case reset_core)    bench,        bench,        bench,
                                 gatesim,      gatesim,      gatesim,
                                 coverage,     coverage,     coverage,
                                 mutants       mutants       mutants
Setup, func, slow corner         +0.109 ns     +0.109 ns     +0.169 ns
Hold, fast corner                +0.076 ns     +0.076 ns     +0.060 ns
Setup, shift, slow corner        +2.302 ns     +2.302 ns     +3.038 ns
Power on the workload            64.12 mW      64.14 mW      63.78 mW
Cell area                        2.3072 mm2    2.3072 mm2    2.3270 mm2
IR drop, sign-off                0.084%        0.084%        0.121%
================================ ============= ============= =============

The derivative's IR drop at the chip's strap pitch is 0.181% on VDD and 0.112% on VSS, and its power breakdown sums
to sign-off's 63.78 mW.

With the case ``reset_core`` left out of the bench's runs in a scratch copy, which is not the project's
configuration, sign-off's coverage and mutant checks read 99.46% of lines and 98.95% of branches, and caught 27 of
30 mutants (two proved equivalent, one set aside) and 19 of 20 in control logic, with survivors 30, 31 and 103 as in
release 1.2. These figures only show what the bench still covers; the project's sign-off leaves both checks open.

CI (``.ci/run`` on a fresh clone with an empty ``HOME``) passed at 82ecdfe and again at 0386525, in 13 minutes each,
and rebuilt the final DEFs of all three levels byte for byte as on the working build.

Not run
-------

No fresh clone ran ``make signoff``. The kit's extra DRC rules did not run on any of the three new layouts. Coverage
and mutants were not measured by sign-off, because the locked case fails. No attempt was made on the derivative's
power target.

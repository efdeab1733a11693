Run r23: the 2:1 derivative, the hold gap traced to the vias, and the base rebuilt
===================================================================================

This run built the derivative ``psfp_2to1`` from the base's netlist, traced the gap between the flow's and sign-off's
hold to the via resistance, and rebuilt the base with the changed scripts. The flow ran at 8 threads (the base's
comparison build at 6), from commit 88dfe20 onwards, with the working tree's changes that commits c99281c to 4e536d7
hold.

The base rebuilt
----------------

After the floorplan, pin, spare, repair, clock lead and extraction changes, ``make gds`` on the base's settings
(commit c99281c) gave a synthesized netlist, floorplan, placement and final DEF and a final netlist that are byte for
byte those of release 1.2 (run r22). The two GDS files have the same length and differ only in the date fields of
their library and structure headers (659 records, checked record by record). The new stages left the base alone:

.. code-block:: text

   repair: 0 bare ports buffered
   leads: 0 memory clock buffers moved

The derivative's trials
-----------------------

Each trial ran the whole flow to global route or further. Overflow is the global route's, in tracks. Setup and hold
are the flow's worst slacks at the end of the stage named.

=====  ==============================================  ========  ========  =======  =======================
Trial  Floorplan and flow                              Overflow  Setup     Hold     Note
=====  ==============================================  ========  ========  =======  =======================
d1     six rows, 90 um channels, 50 um gaps, 16-bit    3,429     -1.027    0.051    overflow in the 50 um
       ways at the west end of the middle rows                                      gaps and round the ways'
                                                                                    west ends
d2     16-bit ways over 110 um gaps west of the        697       +0.172    0.081    congestion left at the
       filter halves, 90 to 120 um gaps lined up                                    south channels' mouths
d3     d2 with channels of 70 and 60 um (band          603       -0.138    0.027    band held 15% more gate
       539 um), spare pitches by band, leaf span 130                                timers, timing worse
d4     d2 with a 190 um spine, 90 um gaps, spare       628       -1.276    0.089    routed clean; final
       pitches by band, leaf span 130                                               +0.168 and 0.078 ns
d5     d4 with bare ports buffered after routing,      628       +0.184    0.096    final stage; the clock
       the kit's cut resistances, hold repair to                                    lead stage moved one
       0.06 ns, the clock lead stage                                                memory
=====  ==============================================  ========  ========  =======  =======================

The global route of d4 and d5 left three paths of the stream key's capture (``u_stream_id.s1_key``) at -1.28 ns on
detoured global routes. Detailed routing took them to within the repair's reach, and d4 routed with no router
violation. A partial sign-off of d4 (placement, electrical, parasitics, corners, slack and power) read setup
+0.160 ns, hold +0.035 ns at the fast corner and 62.94 mW, and failed its electrical check on seven ports whose buffers
the setup repairs had removed (``apb_pwdata[4]`` to ``[9]`` and ``apb_pwrite``). The flow's clock check failed there
too: ``u_cnt2``'s latest capture flop trailed its memory by 0.759 ns at the slow corner, and ``u_glist1``'s earliest led
by 0.042 ns at the fast corner.

The derivative's layout of d5 is the one that ``make 2to1-gds`` rebuilds. It has 122,536 placed function cells and
1,805 spares in 68 groups, and it passes the floorplan, spare, route and clock checks, the equivalence of its final
netlist with the RTL and the scan shift of all eight chains:

.. code-block:: text

   final: slow corner, setup 0.184 ns, hold 0.300 ns
   final: fast corner, setup 2.096 ns, hold 0.096 ns
   final: charge reserve, slack 0.554 ns at the slow corner
   leads: u_gate_array.u_refill.u_glist1.u_macro on clknet_7_4_0_clk leads by 0.179 to 0.453 ns at the slow corner
   leads: u_gate_array.u_refill.u_glist1.u_macro on clknet_7_5_0_clk leads by 0.037 to 0.420 ns
   leads: u_gate_array.u_refill.u_glist1.u_macro on clknet_leaf_55_clk leads by 0.387 to 0.616 ns
   PASS: all 8 chains shift (34 s)

Two versions of the clock lead stage were tried and dropped first. Stepping the memory's buffer by one size moved
its clock by about 0.01 ns, and hanging it on a tap chosen by the tree stage's guess alone missed its aim by 0.17 to
0.35 ns, oscillated between rounds and left the slow corner's setup at -0.046 ns. The stage now routes and measures
each tap it tries.

The hold gap
------------

Release 1.2's flow read its worst hold as +0.119 ns at the fast corner, sign-off as +0.075 ns, on the shift path
from ``u_gate_array.g_gate[1].u_timer.prefetch[32]`` to the scan input of
``u_gate_array.u_decision.group_view[0][9]``. The path was timed from both sides on release 1.2's final database:

================================= =============== ================= ==========
Fast corner, ns                   Flow as built   Kit cut values    Sign-off
================================= =============== ================= ==========
Launch clock at the flop          0.7510          0.8416            0.8418
Capture clock at the flop         0.8331          0.9856            0.9869
Reconvergence pessimism           -0.0316         -0.0367           -0.0367
Slack                             +0.1336         +0.0769           +0.0752
================================= =============== ================= ==========

Uncertainty, derates, the library's hold time, clock-to-output and the wires' capacitance were the same on both
sides, and the case of the scan enable and a second corner in the session changed nothing. The clock nets' summed
resistance was not: 332 ohms in the flow against 946 ohms at sign-off on ``clknet_7_45__f_clk``. The platform's wire
values set 2 ohms a cut on Via1 to Via4, the router writes that into the database, and the flow's extraction takes
its vias from there, where the technology LEF and sign-off have 20 ohms on each of Via1 to Via4. With the
kit's values, the flow's worst hold came to +0.077 ns against sign-off's +0.075 ns, and 99.5% of the 43,353 hold
endpoints that sign-off reports fell within 0.01 ns of it.

Repeating release 1.2's repair after routing with the kit's values gave, on its routed database:

================================= =========== =========== ===========
Hold margin                       0.075 ns    0.06 ns     0.055 ns
================================= =========== =========== ===========
Hold cells added after routing    3,457       2,614       2,150
Hold at sign-off's timing         not run     +0.112      +0.110
Setup at sign-off's timing        not run     not read    +0.202
================================= =========== =========== ===========

The base keeps its release's extraction, so that it rebuilds as released. The derivative takes the kit's values
(``extraction_cut_resistance``) and a margin of 0.06 ns.

Hold cells by mode
------------------

``make cell-breakdown`` now follows each hold cell's output to the pins it reaches. On release 1.2's layout:

====================== ======== ====== ========= ============== =======
Mode                   Placed   Tree   Global    After routing  All
====================== ======== ====== ========= ============== =======
Shift only             0        246    124       1,091          1,461
Functional only        18       231    242       1,349          1,840
Shift and functional   0        28     8         144            180
Scan output ports      0        1      3         5              9
All                    18       506    377       2,589          3,490
====================== ======== ====== ========= ============== =======

Sign-off's functional mode also checks hold at the scan data inputs, with the same slack as the shift mode, so the
shift-only cells are needed in both modes.

Not run here
------------

The derivative's whole sign-off, its power breakdown, its IR drop at the chip's strap pitch and its hand-off views
did not run in this run: the machine was replaced before they could, and its build folders were lost. They are in
run r24, on a new machine. A whole sign-off of the rebuilt base was not run, because its layout is release 1.2's.

Run r24: both revisions rebuilt on a new machine, the derivative's sign-off and its power attempts
===================================================================================================

This run started on a new machine with empty build folders. It rebuilt release 1.2 and the current flow's base and
revision B, ran the kit's extra DRC rules on release 1.2's base GDS (`runs/extra_drc.rst <extra_drc.rst>`_), took the
derivative ``psfp_2to1`` of run r23 through partial and whole sign-offs, and tried three ways to bring its workload
power under release 1.2's. The flow ran at 8 threads for the derivative and 6 for the trials unless said otherwise.

Both revisions rebuilt
----------------------

Release 1.2 was rebuilt from a clone of commit 116412a (tag ``v1.2``), and the current flow's builds came from CI's
fresh clone of commit 4e536d7. Their synthesized netlists, final DEFs and final netlists are byte for byte the same,
for the base and for revision B. The GDS files have the same length and differ only in the date fields of their
library and structure headers, read record by record:

======================= ============ ======================================
Level                   GDS records  Records that differ
======================= ============ ======================================
psfp (base)             16,853,842   1 library date, 658 structure dates
psfp_revb (revision B)  16,863,148   1 library date, 658 structure dates
======================= ============ ======================================

The later flow changes of this run (the port buffer names and the clock lead stage below) do nothing on the base,
which has no bare port after routing and no memory out of its clock lead bounds. CI's fresh clone of commit d744478,
which holds them all, rebuilt the final DEFs and final netlists of both revisions byte for byte as release 1.2's
again, and the derivative's final DEF byte for byte as the working build that was signed off below, although that
build ran its last stages at 8 threads and CI at 6.

CI on a fresh clone of commit 4e536d7, with an empty ``HOME``, passed in 32 minutes 32 seconds, the derivative's steps
(floorplan check, early sign-off, flow to the final stage, equivalence) included. CI on a fresh clone of commit d744478
passed in 28 minutes; the first lines of its log were overwritten by an earlier attempt on the same path, stopped a few
seconds after its start, whose make went on failing in its deleted folder. CI therefore ran again on a fresh clone of
commit eaa40e9, which holds this record, and passed in 25 minutes 33 seconds with a clean log; it too rebuilt both
revisions' final DEFs as release 1.2's and the derivative's as the one signed off.

Faults found on the derivative
------------------------------

Port buffer names. A partial sign-off of the derivative (placement, parasitics, corners, slack, electrical, power,
clocks) failed its parasitics check: 12 of 124,195 loaded nets had no parasitics, all on the seven APB ports whose
buffers the repair after routing adds, and the power check stopped on ``net apb_pwdata\[4\]_port_buffer49450 not
found``. The buffers took the port's name with its brackets, which sign-off reads as a bit of a bus. Without those
wires sign-off read hold at the fast corner as +0.0465 ns, on ``apb_pwdata[9]`` to ``u_apb.request_wdata[9]``. The
buffers now take the name with underscores (commit b3887c6), and the same partial run then passed every check it ran.

Clock lead stage. In a trial with leaf clusters of 200 um, a memory (``u_filter.u_filt1``) that the stage tried on four
taps and put back on its first came out 0.46 ns later than it had been there, and the final stage read setup at -0.175
ns at the slow corner and hold at -0.204 ns at the fast corner on its paths. The stage changed the pins before it
started the global router's incremental run, so that run was not told of the change. With the change inside the run
(commit f08ce4a) the same memory came back 0.13 ns later than before, so the stage now times the tap that a memory
settles on again. A trial with tree buffers from size 2 showed a second fault: a moved buffer loads another tree net and
shifts the clocks of its registers, and after six moves in two rounds the final stage read setup at +0.020 ns and hold
at +0.026 ns where the repair had left +0.157 and +0.102 ns. When the stage moves any memory's clock, the repair after
routing now runs again on its result (commit 9091bdc). On the derivative that second repair changed no cell.

Power attempts
--------------

Release 1.2's base drew 62.741 mW on the workload, and the target for the derivative is that figure, 62.7 mW. The
first partial sign-off of the derivative read 62.960 mW. Against the base (run r22), by class:

===================  ==========  ================  ========
Class                Base (r22)  Derivative (r24)  Change
===================  ==========  ================  ========
clock tree           19.115      19.430            +0.315
registers            35.484      35.622            +0.138
combinational logic  3.528       3.297             -0.231
memories             3.674       3.673             -0.001
spare cells          0.940       0.939             -0.001
total                62.741      62.960            +0.219
===================  ==========  ================  ========

The clock tree has 6,212 cells against the base's 5,789, since the six macro rows split the registers among the
channels and the band, and the routed wire is 9.84 m against 9.30 m. Each attempt ran the whole flow and a partial
sign-off (placement, parasitics, corners, slack, electrical, power); the clock check is the project's own
(``make 2to1-check-clocks``):

=========  ==========================================  ========  ========  ========  =========================
Attempt    Change from the derivative                  Power mW  Setup ns  Hold ns   Clock check
=========  ==========================================  ========  ========  ========  =========================
d5         as built in run r23 (clusters of 120 um,    62.960    +0.247    +0.066    passed
           leaf buffers of size 4 and up)
a1         leaf clusters of 160 um (5,296 tree         63.016    +0.175    +0.069    failed: a counter memory
           buffers against 6,159)                                                    leads by up to 0.752 ns
a1b        leaf clusters of 200 um (5,069 tree         62.354    -0.175    -0.202    failed: a filter memory
           buffers), the lead stage before its fix                                   after its flops
a2         tree buffers from size 2 up                 60.457    +0.047    +0.023    failed: a meter state
                                                                                     memory leads by 0.043 ns
                                                                                     at the fast corner
a3         a2, with the lead stage's fixes above and   60.449    +0.195    +0.099    failed: two memories, by
           an accepted slow lead from 0.33 ns                                        0.016 and 0.013 ns
a3b        a2, with the fixed lead stage judging each  not run   not run   not run   not reached: the repair
           tap's fast leads too, and eight taps                                      after the stage stopped
=========  ==========================================  ========  ========  ========  =========================

Setup and hold are sign-off's, at the slow and the fast corner. Clusters of 160 um saved tree buffers, but the tree
drew 19.61 mW against 19.43 mW, and both larger spans spread the capture flops of a memory over more of the tree, so
that no tap kept every flop's lead within bounds. Buffers of size 2 in the tree saved 2.5 mW: the tree drew 17.22 mW
(its buffers' internal power 6.38 mW against 8.54 mW) and the registers 0.32 mW less. They left setup and hold within
their targets once the lead stage's faults were fixed (a3), but two memories' clock leads then fell outside the
project's clock check by 13 and 16 ps, and the repairs took 125,272 function cells against the target of 122,568.
In a3b the lead stage, weighing each tap's estimated fast-corner leads (``sram_lead_accept_fast``) with trigger
bounds of 0.22 to 0.73 ns at the slow corner and 0.07 to 0.73 ns at the fast one, moved eight memories' clocks in its
first round and seven in its second, and the repair after it then stopped in the global router's incremental run on
routing congestion, with the overflow of the earlier incremental runs still in the router's routes. No figure of a3b
was measured. The fast-corner weighing is in the flow as an option that the derivative does not set.

No attempt met both the power and the cell target with every check passing, so the derivative keeps d5: 62.96 mW,
0.26 mW over the target, with 122,536 function cells within the cell target. What limits it is the clock tree, which
serves registers split among the macro rows' channels and the band; the tree buffers of size 2 that save 2.5 mW need
a lead stage that holds the memories' fast-corner leads without piling up incremental routes, and more room for the
repairs' cells.

Hold cells by mode
------------------

``make 2to1-cell-breakdown`` on the derivative (d5):

====================== ========
Mode                   Cells
====================== ========
Shift only             1,694
Functional only        2,545
Shift and functional   216
Scan output ports      10
All                    4,465
====================== ========

The derivative repairs hold to 0.06 ns on the kit's cut resistances. Sign-off's worst hold is +0.066 ns at the fast
corner, on the descriptor inputs (``desc_data[128]`` to ``u_stream_id.s0_port[0]``), and the flow's final stage
read its worst hold as +0.096 ns. The flow's figure on these port paths and the source of the 0.03 ns between the two
were not traced in this run.

The derivative's whole sign-off
-------------------------------

``make 2to1-signoff-base SIGNOFF_FLAGS=--record`` ran on the working build of the derivative at commit 33b42ca, in
39 minutes, after the extra DRC run had ended. It is the derivative's first whole sign-off, so it wrote its figures
into ``runs/signoff.csv``, and its record check compared nothing:

.. code-block:: text

   SIGNOFF PASS psfp_2to1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ======================= =======================
Figure                             Base (r22)              Derivative (r24)
================================== ======================= =======================
Setup, func, slow corner           +0.184 ns               +0.247 ns
Hold, worst mode and corner (fast) +0.075 ns               +0.066 ns
Power on the workload              62.7 mW                 62.96 mW
Static IR drop (sign-off)          0.089%                  0.105%
Static IR drop (chip's straps)     0.085% VDD, 0.097% VSS  0.181% VDD, 0.126% VSS
Placed function cells              122,568                 122,536
Cell area, spares included         2.3312 mm2              2.3308 mm2
Die area                           5,949,282 um2           5,926,155 um2
Wire length                        9.30 m                  9.88 m
================================== ======================= =======================

Its DRC ran 590 rules of the kit's deck without the extra rules, as for the base, and found nothing; LVS, routing,
antennas, structure, crossings, equivalence, the RTL match, the bench, gate-level simulation, coverage and mutants
passed. The worst setup path runs from ``u_stream_id.s0_port[1]`` to the stream key capture
``u_stream_id.s1_key[45]``, the path that the global route had detoured in run r23.

The project's own checks on the same layout:

==================================== ==================================================================
Own check                            Derivative
==================================== ==================================================================
floorplan (``2to1-check-floorplan``) passed; rejects the base's floorplan on 24 counts
                                     (``test-check-floorplan-2to1``)
spares (``2to1-check-spares``)       1,404 spares and 401 ties in 68 groups, a meter cluster and three
                                     select buffers: passed
route (``2to1-check-route``)         passed: no router, antenna, slew, load or fanout violation,
                                     charge reserve +0.554 ns
clock leads (``2to1-check-clocks``)  passed: every memory within 0.20 to 0.75 ns of its capture flops
                                     at the slow corner and 0.05 to 0.75 ns at the fast corner
scan shift (``2to1-scan-check``)     all 8 chains, 2,640 flops each
equivalence (``2to1-equiv``)         proved
four-state reset (``xcheck``)        on the RTL, which the derivative shares with the base: passed in
                                     this run's CI
power breakdown                      62.960 mW, sums agree
IR drop at the chip's straps         0.181% on VDD, 0.126% on VSS, 782 feeds a rail
hand-off views (``handoff-2to1``)    written
==================================== ==================================================================

The picture ``runs/routed_2to1.png`` is ``make 2to1-routed-picture``'s, reduced to 64 colours with ImageMagick
(``convert IN -colors 64 PNG8:OUT``).

This was not a fresh clone's ``make signoff`` of the three levels, which release 1.3 needs. That run has not been
made.

Integration notes
=================

This page is for the team that places ``psfp`` in the switch. The block's behaviour is in the specification and its
ports and registers in the interface description.

Placement in the chip
---------------------

The block is a long strip of 4,842.72 x 1,228.50 um (5.95 mm2) meant to lie between the ingress parser and the queue
manager. Place it so that the parser faces the east part of the north edge, where the descriptor pins are, and the
queue manager faces the middle of the south edge, where the verdict pins are. The APB, time and test pins are on the
east edge. Nothing is on the west edge, so another block can abut it there.

Signals use Metal1 to Metal5 inside the block. TopMetal2 is free for the chip over the whole block, and TopMetal1 is
free outside the block's supply straps. Route chip signals over the block only on TopMetal2.

Clocks and resets
-----------------

============ ================================================================================================
Input        What the block needs
============ ================================================================================================
clk          160 MHz, the switch core clock. Enters at the spine on the north edge (x about 2,497 um).
rst_n        the switch core-domain reset, shared with the parser and the queue manager. It may be asserted
             at any time, and held low for at least the time that the interface description gives
             (section Transfer timing). While it is low and at the first 258 clk edges after its
             release, desc_ready is low.
apb_clk      50 MHz, asynchronous to clk.
apb_rst_n    the APB reset. It may be asserted alone at any time.
============ ================================================================================================

A core reset discards every descriptor in flight without a verdict and clears every table, so the parser and the
queue manager must be reset with the block, and software must configure the block again afterwards. An APB reset
abandons a transfer in progress, and the next transfer completes normally.

Time bus
--------

``time_ns`` is the 64-bit synchronized time in nanoseconds, synchronous to ``clk``. It must advance by 6 or 7 ns
each cycle in normal operation. A change outside 4 to 9 ns is taken as a step. The block then re-synchronizes every
gate to its schedule, within the bound that the specification gives in section Time steps. The port budget is 3.4 ns
after the clock edge, because the time source lies across the die.

Port budgets
------------

============== ============ =====================================
Ports          Budget       Notes
============== ============ =====================================
desc_*         2.5 ns       input and output, from the parser
vd_*           2.8 ns       output, to the queue manager
time_ns        3.4 ns       input
apb_*          9 ns         input and output, of the APB period
scan_*         10 ns        shift mode, of the 40 ns shift period
============== ============ =====================================

Budgets count from the mean clock arrival at the block's registers. Every port is driven and loaded as a
``sg13g2_buf_4`` with 20 fF.

Power
-----

The block's supply pins are TopMetal1 straps. Feed them from the chip's TopMetal2 straps where those cross. The static
IR drop inside the block must stay within 3% of the supply on each rail, and the chip's own drop adds to it.

The block's own drop was analyzed with your top grid assumed to be that of the flow platform for IHP SG13G2: TopMetal2
straps 2.2 um wide that run east-west across the block, each supply every 75.6 um and the two alternating. A strap
feeds the block only through TopVia2 where it crosses a trunk of its own net, which gives about 16 feeds on each
trunk. Your straps must be at least this wide and this dense, or you must report your grid back so that the drop can
be analyzed again with your pitch and width in the flow settings (``make ir-straps``). The resistance of your TopVia2
arrays and straps belongs to the chip's drop.

The analysis runs at the typical corner (1.2 V), as sign-off's power and IR checks do, with sign-off's power of every
cell for the workload test. It gives:

========= ======== ========= ================== ================== =======
Layout    Power    Sources   VDD worst drop     VSS worst drop     Limit
========= ======== ========= ================== ================== =======
1.2, r22  62.7 mW  778, 776  1.02 mV (0.085%)   1.16 mV (0.097%)   3%
1.1, r19  73.1 mW  778, 776  1.10 mV (0.092%)   1.05 mV (0.087%)   3%
2to1, r24 63.0 mW  782, 782  2.17 mV (0.181%)   1.51 mV (0.126%)   3%
base, r26 64.1 mW  778, 776  1.08 mV (0.090%)   1.17 mV (0.097%)   3%
2to1, r26 63.8 mW  782, 782  2.17 mV (0.181%)   1.34 mV (0.112%)   3%
========= ======== ========= ================== ================== =======

The drop is set by the block's rails rather than by the straps. On release 1.1's layout, with a strap of each supply
every 302.4 um it rose only to 0.105% on VDD, and with a feed on every pin shape it fell to 0.091%. Sign-off, which
also feeds every pin shape, reads 0.080% (release 1.1) and 0.089% (release 1.2) with its own solver.

Test
----

The block is full scan with eight chains, shifted at 25 MHz from ``scan_in[7:0]`` to ``scan_out[7:0]`` with
``scan_en`` and ``test_mode`` high. ``test_mode`` holds every internal reset off. In mission mode tie ``scan_en`` and
``test_mode`` low. The SRAM BIST ports are tied off inside the block.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their final routed databases, and ``make handoff-base`` or
``make handoff-revb`` builds one of them. A view is built again only when its database, its script or the flow
settings change. A revision takes about a minute once its layout exists.

========== ============================= ==========================
Revision   Final database                Views
========== ============================= ==========================
base       ``build/psfp/final``          ``build/handoff/base``
revb       ``build/psfp_revb/final``     ``build/handoff/revb``
========== ============================= ==========================

=================== ================================ ===================================================
View                Made by                          Contents
=================== ================================ ===================================================
``psfp.gds``        copy                             the final layout
``psfp.lef``        ``flow/handoff_abstract.tcl``    abstract with outline, pins and obstructions
``psfp_slow.lib``   ``flow/handoff_model.tcl``       timing model at 1.08 V and 125 C
``psfp_fast.lib``   ``flow/handoff_model.tcl``       timing model at 1.32 V and -40 C (SRAMs at -55 C)
``psfp.v``          copy                             final netlist without supply pins
``psfp_pg.v``       ``flow/handoff_abstract.tcl``    the same netlist with VDD and VSS
``psfp_slow.spef``  ``flow/handoff_spef.tcl``        parasitics, resistance and capacitance times 1.11
``psfp_fast.spef``  ``flow/handoff_spef.tcl``        parasitics, resistance and capacitance times 0.89
``psfp_func.sdc``   ``flow/handoff_sdc.tcl``         functional mode constraints, standalone
``psfp_shift.sdc``  ``flow/handoff_sdc.tcl``         scan shift constraints, standalone
``psfp_spares.csv`` ``scripts/spare_list.py``        the spare cells with their place and input nets
=================== ================================ ===================================================

The logs of each run and the constraints that the models were written with are in the ``work`` folder beside the
views. The views of release 1.2 are written by the last steps of its release run r22 (commit 116412a, see
``runs/``), from a clean checkout whose layouts that run signed off. Those of release 1.1 come from its release run
r19 (commit 0633d2b), and those of release 1.0 from the layouts of runs r10 and r11, signed off in the release run
r13. The views of the current commit's three levels were written in run r26 on the working build, and no release has
them yet.

Abstract
~~~~~~~~

The abstract has the block's outline with the pins where they are placed, on Metal2 along the north and south edges
and on Metal3 along the east edge. VDD and VSS are TopMetal1 straps, 5 um wide, each supply every 100 um with the two
alternating. Connect them from your TopMetal2 straps by TopVia2 where these cross, for example with a power grid for
the block's instance that only adds the connections.

Metal1 to TopMetal1 are closed over the whole block, and your router reaches each pin from outside the edge.
TopMetal2 has no obstruction and is the only layer on which your router can cross the block. Each pin carries its
antenna values (gate area and the metal inside the block), which your antenna check and repair add to the part of
the net outside.

Timing models
~~~~~~~~~~~~~

The models are of the functional mode, with ``scan_en`` and ``test_mode`` low. Each was written in a separate
session with only its corner's cell and SRAM libraries and parasitics loaded. With both corners in one session, the
fast model would take the slow corner's clock-to-output. A model holds:

- setup and hold checks on every input that is read, against ``clk`` or ``apb_clk``, with the resets as below,
- a clock-to-output arc on every output,
- each clock's insertion delay to the registers (minimum and maximum clock tree path), minimum period and pulse width.

``apb_paddr[1:0]``, ``apb_penable``, ``scan_en`` and ``test_mode`` have no arcs. The models were written without a
driving cell on the inputs, and the delay of your driver is therefore counted once, at your side of the pin.

The setup and hold values include the block's 5% on-chip variation derates. The clock-to-output arcs and the
insertion delays do not. Give the block's instance the same derates as your other cells, which a design-wide
``set_timing_derate`` does. Without them, setup and hold at the outputs read up to 0.22 ns optimistic at the slow
corner and 0.08 ns at the fast corner. The models leave out clock uncertainty, which is yours to add.

``clk`` reaches the registers about 2.3 ns after its pin at the slow corner and 0.95 ns at the fast corner, and
``apb_clk`` after 1.3 and 0.54 ns. Your clock tree can balance the block against its neighbours with these values,
which it reads from the models.

The port budgets above stay the agreement between the block and its neighbours. Because the block was closed
against them, a neighbour that keeps to its side of a budget also meets the block's models. The models show the
margin that is left at each port.

The models check ``rst_n`` and ``apb_rst_n`` against their clocks for setup only, with no hold check, as the
block's constraints do. Bound the path from your reset source to each of them to one core period and drop its hold
check (``set_max_delay 6.25 -ignore_clock_latency`` and ``set_false_path -hold``), because the block's reset
synchronizers retime the release.

Netlists, parasitics and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``psfp.v`` is the final netlist of the flow. Use it for simulation and for timing the block flat. ``psfp_pg.v``
connects VDD and VSS to every cell and SRAM (``VDD!``, ``VDDARRAY!`` and ``VSS!`` on the SRAMs), which LVS of the
chip needs. Both contain the fill cells.

The parasitics come from the extraction rules of the flow's final timing, which are nominal, and from the cut
resistances of the kit's technology LEF (20 ohms a cut on Via1 to Via4, 4 on TopVia1 and 2.2 on TopVia2), as
sign-off extracts, at every level. Release 1.2's base and revision B views took the platform's 2 ohms a cut on Via1
to Via4, which put the clock at fast-corner capture flops up to 0.15 ns early. The corner's factor is written into
the unit lines (``*R_UNIT 1.11 OHM`` and ``*C_UNIT 1.11 PF`` at the slow corner), and the values themselves are
nominal. OpenSTA applies the factor, but a reader that ignores it gets nominal parasitics. Names are those of the
netlist, with ``/`` as the divider. The ``B_DOUT`` outputs of the two-port SRAMs drive nothing, and their 384 nets
have no parasitics.

The models leave out the scan shift. Time it, or the block alone, from ``psfp.v``, the corner's SPEF and the mode's
SDC, with only the corner's libraries loaded. Inside the chip, read the SPEF with ``read_spef -path`` for the
block's instance and use the chip's constraints. Both SDC files stand alone. Each was written from the final
database at the slow corner with the mean clock arrival at the block's registers folded into every port delay, which
is therefore a plain number from the clock edge at the pin. Time them with propagated clocks and at the slow corner
only, because ``clk`` reaches the registers about 1.3 ns earlier at the fast corner. Against the flow's own timing,
the input delays agree to within 0.5 ps and the output delays are up to 0.13 ns tighter, because a plain number
can't carry the flow's clock reconvergence credit.

Spare cells
~~~~~~~~~~~

The layout carries spare cells in groups spread over the core, in a denser cluster in the meter and beside the
registers that the meter's charge selects on, so that a later fix can change metal and vias only.
``psfp_spares.csv`` lists them, one cell a line, after a first line that names the script and the layout it was
written from. The tie cells that hold their inputs are not listed.

================== ====================================================================================================
Column             Contents
================== ====================================================================================================
``instance``       ``spare_<group>_<master>_<k>``, the master without its ``sg13g2_`` prefix
``master``         library cell
``group``          ``m0`` for the meter cluster, ``s0`` onwards for the select buffers, ``g000`` onwards for the groups
``x_um``, ``y_um`` placement origin in um, the lower left corner of the cell
``orientation``    DEF orientation (``N``, ``S``, ``FN`` or ``FS``)
``input_nets``     each input pin with its net (``A=spare_g004_low_1``), ``-`` for an open pin
``used``           revision B only, ``yes`` for a spare that its ECO connected to the function
================== ====================================================================================================

A spare is free while each of its inputs is on a low tie net of its own group and its output is open. The flop
(``sg13g2_sdfrbpq_1``) differs, with its data input on a low tie, its reset on the core reset, its clock on a ``clk``
leaf of the tree and its scan pins in a chain, and the antenna diode (``sg13g2_antennanp``) has its pin open.

To make a fix on the spares, take for each new cell the nearest free spare of its master, cut the spare's inputs
from their tie nets, connect its pins to the fix's nets and route again only the nets that changed. Leave every cell
where it is, fill included, because a moved, added or resized cell changes the base layers. A fix can use the flop
through its data input and output without touching the chain, because the flop is already clocked and stitched.
Keep its scan input (``SCD``), its scan enable and the wire from its output to the next scan input as they are, or
the chain shifts other data than the test patterns expect. A spare diode protects a gate on a long new route.

Derivative psfp_2to1
--------------------

``psfp_2to1`` is the same block, with the same netlist, ports, clocks, modes, chains and port budgets as ``psfp``,
hardened again for a chip that places it between the parser on the west and the queue manager on the east, with
another block abutting its south edge. Everything above holds for it except where this section says otherwise.

Placement and pins
~~~~~~~~~~~~~~~~~~

The block is 3,430.56 x 1,727.46 um (5.93 mm2). The pins are on Metal3 along the west and east edges and on Metal2
along the north edge, and none are on the south edge, so the neighbour there can abut.

========================================== ====================================================================
Ports                                      Place
========================================== ====================================================================
desc_* (in and out)                        west edge, y = 644 to 1,083 um, level with the central band
vd_*                                       east edge, y = 644 to 1,083 um
clk, rst_n, time_ns                        north edge, x = 1,547 to 1,737 um (``clk`` at x = 1,698.5 um)
apb_*, scan_*, test_mode                   north edge, x = 3,273 to 3,420 um
========================================== ====================================================================

Face the parser to the west edge's middle and the queue manager to the east edge's middle. The time source and the
APB and test controllers are reached from the north. Signals inside the block use Metal1 to Metal5, and TopMetal2 is
free for the chip over the whole block.

Clocks
~~~~~~

``clk`` enters at the north edge's middle. On the routed block of run r26 it reaches the registers on average 2.05
ns after its pin at the slow corner and 0.93 ns at the fast corner, and ``apb_clk`` 1.18 ns and 0.51 ns after its
pin (sign-off's extraction). The timing models of the derivative's hand-off give the values that your tree reads.

Power feed
~~~~~~~~~~

The supply pins are TopMetal1 trunks of 5 um, running north-south over the full height, each supply at a 100 um
pitch with the two alternating, 34 of each across the 3,410 um core. Feed them from your TopMetal2 straps by TopVia2
where these cross, as for the base, with straps at least 2.2 um wide and each supply every 75.6 um, which gives
about 23 feeds on each trunk. At that pitch the block's own drop is 0.181% on VDD and 0.112% on VSS, on the
derivative's sign-off power of 63.78 mW (row ``2to1, r26`` of the table in section Power); sign-off, feeding every
pin shape, reads 0.121% and 0.100%. The trunks are fewer and longer than the base's (34 of each supply over 1,705
um, against 48 over 1,206 um), and the drop is up to about twice the base's, far within the 3% per rail.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-2to1`` writes the same set of views as for the base, from ``build/psfp_2to1/final`` into
``build/handoff/2to1``. The spare list has no ``used`` column, because no ECO has been made on the derivative.
Revision B is not built on the derivative.

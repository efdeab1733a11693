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
             at any time. While it is low and for 259 cycles after its release, desc_ready is low.
apb_clk      50 MHz, asynchronous to clk.
apb_rst_n    the APB reset. It may be asserted alone at any time.
============ ================================================================================================

A core reset discards every descriptor in flight without a verdict and clears every table, so the parser and the
queue manager must be reset with the block, and software must configure the block again afterwards. An APB reset
abandons a transfer in progress, and the next transfer completes normally.

Time bus
--------

``time_ns`` is the 64-bit synchronized time in nanoseconds, synchronous to ``clk``. It must advance by 6 or 7 ns each
cycle in normal operation. The block treats any other change as a time step and re-synchronizes every gate to its
schedule, which takes about 74 cycles a gate. The port budget is 3.4 ns after the clock edge, because the time source
lies across the die.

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

Test
----

The block is full scan with eight chains, shifted at 25 MHz from ``scan_in[7:0]`` to ``scan_out[7:0]`` with
``scan_en`` and ``test_mode`` high. ``test_mode`` holds every internal reset off. In mission mode tie ``scan_en`` and
``test_mode`` low. The SRAM BIST ports are tied off inside the block.

Hand-off views
--------------

The views that integration needs (GDS, LEF, Liberty at each corner, netlist, SPEF and SDC) are built by the Makefile
from the signed-off database. They are not built yet, because the block is not routed.

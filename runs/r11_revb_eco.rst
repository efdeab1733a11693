Run r11: revision B ECO
=======================

Revision B adds on-wire metering as a functional ECO on the routed base database of run r10. ``make revb`` applies
``eco/rtl.patch`` and ``eco/bench.patch`` to a copy of the sources (``build/psfp_revb/src``), synthesizes the charge
logic (``eco/psfp_eco_charge.sv``) alone against ``constraints/eco_charge.sdc``, and runs ``flow/eco_revb.tcl`` on
``build/psfp/final/psfp.odb``.

The script moves every function load of the 16 stage-6 length registers to the new charge nets, keeping the scan
data inputs and the buffers that serve only them on the registers, so the chains stay as they are. It places the
charge logic at the middle of those loads, puts a ``sg13g2_buf_8`` beside each far register (the two configuration
captures of bit 62 and the descriptor flag), and ties the input of the read mask gate of bit 62 low in place of
``hide_reserved``. Only the new cells are legalized, every other cell held in place. After a first incremental route
it times the extracted wires, repairs the paths through the change a few cells at a time, legalizes what the repair
changed, and routes those nets again.

::

    eco: 56 cells in the logic netlist
    eco: 59 loads moved from the length register to the charge
    eco: _094129_ (sg13g2_nor2_1) reads a constant low in place of hide_reserved
    eco: new cells legalized within 55.7 um of their start
    eco: slow corner, setup -0.602 ns, hold 0.204 ns
    eco: repair round 1 added 0 cells and resized 31 cells
    eco: slow corner, setup 0.223 ns, hold 0.204 ns
    route: 0 router violations, 0 antenna violations
    eco: 60 cells added, 23 resized, 148 nets routed again

The first route missed by 0.602 ns, on the select of the charge: the synthesized logic had been sized without wires,
and the two configuration captures stand at the two configuration memories, about 400 um apart. The earlier trials
on a snapshot of the base showed the causes one at a time: without the buffers beside the far registers the repair
stopped at -0.34 ns, and with only the new cells free to change it stopped at +0.06 to +0.08 ns, because the fold
adders behind the charge are built from small cells. With the base's cells on those paths free to resize too, the
paths through the change reach the base's own worst slack.

ECO figures
-----------

``make revb-eco-size`` compares the component lists of the two final DEFs (``scripts/check_eco_size.py``):

========================== ========= ===================================================================
Figure                     Count     Note
========================== ========= ===================================================================
cells added                60        56 of the charge logic, 3 buffers, 1 tie cell
cells resized              23        on the fold adders' paths, 9 of them moved by the legalizer
cells removed              0
cells changed in all       84        against the bound of 400
fill cells                 45 added, 111 removed, 17 resized, around the new cells
nets routed again          148
new flops                  0         the saturated charge keeps every length operand at 16 bits
cell area                  +733 um2  2,362,877 to 2,363,610 um2
========================== ========= ===================================================================

Macros, pins, the power grid and the clock tree were not touched: the script moves no macro and no pin, builds no
grid, and changes no register or clock net. The sign-off's frozen check compares them with the base.

Slack of the fold endpoints
---------------------------

Read on the flow's extracted parasitics at the slow corner (worst endpoint of each register group):

=========================== ============ ============
Register group              Base r10     Revision B
=========================== ============ ============
``s7_cbs_less_length``      1.055 ns     0.334 ns
``s7_ebs_less_length``      0.970 ns     0.339 ns
``s7_minus_length``         1.456 ns     0.360 ns
``s7_minus_cbs_length``     0.941 ns     0.316 ns
``s7_length``               4.756 ns     2.682 ns
whole block                 0.222 ns     0.223 ns
=========================== ============ ============

The change costs these endpoints 0.6 to 1.1 ns, and they keep at least 0.3 ns, so the bucket loop and the block's
worst path are unchanged.

Own checks
----------

====================================== =====================================================================
Check                                  Result
====================================== =====================================================================
route (``make revb-check-route``)      0 router violations, 0 antennas, flow slack positive at both corners
size (``make revb-eco-size``)          84 cells changed, within 400
four-state (``make revb-xcheck``)      pass, with the upper-bank state write first after reset
scan shift (``make revb-scan-check``)  all 8 chains shift on revision B's final netlist
equivalence (``make revb-equiv``)      equivalent to the patched RTL, in 23 s
====================================== =====================================================================

The same netlist compared with the base RTL ended without a proof (exit 2), as expected of a changed design. The
whole sign-off of revision B is in ``runs/r12_revb_signoff.rst``.

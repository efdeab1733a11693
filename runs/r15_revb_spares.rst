Run r15: revision B on spare cells
==================================

Revision B is built as a metal-only ECO on the spare cells of the base of run r14. ``make revb`` synthesizes the
charge logic (``eco/psfp_eco_charge.sv``) onto the spare logic masters alone, and ``flow/eco_revb.tcl`` takes, for
each of its cells, the nearest free spare of that master in the meter cluster, cuts the spare's inputs from their
ties, connects it, and routes only the changed nets incrementally. No cell is added, moved, resized or removed, and
the fill stays.

Three attempts
--------------

Each attempt was routed on a base built with the spares of its plan, and judged on the flow's extracted wires at the
slow corner (worst path through the charge, before the whole sign-off). The extraction was read at its nominal
capacitance then, which reads long-wire paths up to 0.25 ns better than sign-off (run r16).

========= ================================================================= ====================
Attempt   Change                                                            Charge paths
========= ================================================================= ====================
1         the cluster in two parts, at the stage-6 length registers and at  -0.202 ns
          the fold registers, 262 um apart, and select buffers from the
          nearest groups
2         one cluster at the length registers, and a strong buffer beside   -0.385 ns, and
          each of the three select registers, with the logic from any       -0.156 ns from the
          group, then from the cluster alone                                cluster alone
3         as 2, with synthesis of the base keeping the length-to-fold paths +0.46 ns
          2 ns inside the clock, and the charge logic synthesized with its
          select inputs 0.35 ns late
========= ================================================================= ====================

Attempt 1 lost most of its time on wires: the length register's output took 0.60 ns to reach the first spare, and
the mapping crossed between the two parts. In attempt 2 with logic from any group, the bank select's gates went to
groups between the two far select registers, so the bank select crossed the band twice. From the cluster alone the
charge logic took about 1.7 ns of the paths, against the 1.46 ns that the base left on them. Attempt 3 gives the
base the room: synthesis builds the fold logic behind the length registers against 4.25 ns, which costs no cells
(95,099 against 95,305 synthesized cells), and the charge paths keep +0.46 ns after the change.

The ECO of attempt 3
--------------------

On the base of run r14 (commit 984e041, with the repair after route of run r16), ``make revb`` gave:

::

    eco: 1268 free spare gates, buffers and diodes in the base
    eco: 85 cells in the logic netlist
    eco: 46 loads moved from the length register to the charge
    eco: on_wire0 buffered by spare_s0_buf_8_0, 20.2 um from its register
    eco: on_wire1 buffered by spare_s1_buf_8_0, 36.4 um from its register
    eco: desc buffered by spare_s2_buf_8_0, 17.9 um from its register
    eco: bit 62 reads net13542 through spare_g042_inv_2_0 in place of _093906_, which keeps masking bit 63
    eco: 89 spares used, 0 cells added, moved, resized or removed, 160 nets routed again
    route: 0 router violations, 0 antenna violations
    final: slow corner, setup 0.140 ns, hold 0.144 ns
    final: fast corner, setup 1.859 ns, hold 0.060 ns

Synthesis of this base shared one NOR of ``hide_reserved`` between the read masks of bits 62 and 63, so bit 62's
reader takes the NOR's other term through a spare inverter, and bit 63 keeps its mask. No antenna needed a spare
diode.

================================== ======================================================================
Figure                             Value
================================== ======================================================================
Spares used                        89: 28 ``sg13g2_a21oi_1``, 22 ``sg13g2_inv_2``, 11 ``sg13g2_nand2_2``,
                                   11 ``sg13g2_o21ai_1``, 9 ``sg13g2_nor2_2``, 4 ``sg13g2_xnor2_1``,
                                   3 ``sg13g2_buf_8``, 1 ``sg13g2_mux2_2``
Cells added, moved, resized,       0, fill included (``make revb-eco-size`` in metal-only mode)
removed
Nets routed again                  160
Charge paths, flow extraction      setup +0.14 ns (slow), hold +0.27 ns (fast), with the capacitance
                                   of each corner as sign-off takes it
Charge paths, sign-off parasitics  setup +0.152 ns (slow), hold +0.271 ns (fast), run r18
                                   (``make revb-charge-timing``)
================================== ======================================================================

``make revb-layers`` compares the two GDS files. The library cells (244,659 instances, fill included) are the same
in both, so every base layer is unchanged. Metal2 to Metal5 and the Via1 to Via4 cuts changed, and Metal1 and
TopMetal1 did not:

::

    library cells: 244659 and 244659, same
    8/0              Metal1            1026      1026  same
    10/0             Metal2          665933    666170  changed
    30/0             Metal3          378343    378575  changed
    50/0             Metal4          129558    129672  changed
    67/0             Metal5           84964     85005  changed
    126/0            TopMetal1          208       208  same

Own checks of revision B
------------------------

====================================== =====================================================================
Check                                  Result
====================================== =====================================================================
size (``make revb-eco-size``)          89 spares used and no cell changed, within 400
route (``make revb-check-route``)      0 router violations, 0 antennas, flow slack positive at both corners
four-state (``make revb-xcheck``)      passed
scan shift (``make revb-scan-check``)  all 8 chains shift on revision B's final netlist
equivalence (``make revb-equiv``)      equivalent to the patched RTL
====================================== =====================================================================

The whole sign-off of revision B, with the frozen base layers, is in ``runs/r16_revb_signoff.rst`` (a miss on a
base path, since repaired) and ``runs/r18_revb_signoff.rst`` (SIGNOFF PASS).

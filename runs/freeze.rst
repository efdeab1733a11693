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

The outline did not change after freeze. Runs r08 and r09 changed the routing layers and the repairs, revision B of
release 1.0 added its ECO on the layout of r10, and run r14 added the spare cells, whose revision B (run r15) uses 89
of them and adds no cell:

======================================= ============== ============== ============== ============== ==============
Figure                                  r07            r10            r14            r15 (rev. B)   r22
======================================= ============== ============== ============== ============== ==============
Function cells (fill, macros and        137,658        127,322        125,855        125,855        122,568
spares excluded)
Spare cells and their ties              0              0              1,805          1,805          1,805
Standard cells in the routed layout,    2.445 mm2      2.363 mm2      2.360 mm2      2.360 mm2      2.304 mm2
spares excluded
Spare cells and ties                    0              0              0.027 mm2      0.027 mm2      0.027 mm2
======================================= ============== ============== ============== ============== ==============

Run r22 is release 1.2, whose RTL gains the clock gates below and whose layout recovers cells and area on the same
outline (the specification's section Area and power recovery). Revision B of release 1.0 added 60 cells and resized 23
(run r11), 733 um2 of cell area in all. Revision B on the
spares changes only metal and vias. The core was sized from the synthesized area at freeze and is fixed at that size
in the flow's settings, so a later synthesis, such as the one with the charge reserve of run r14, cannot move it.

Changes to the RTL after freeze
-------------------------------

Release 1.2 changes the RTL in one respect only: wide registers with an enable that the workload clocked every cycle
get a clock gate. The power breakdown of release 1.1's sign-off (``make power-breakdown``, run r19) showed 5,855
registers clocked every cycle, drawing 40.1 of the 73.1 mW, and among them these registers, whose value changes a few
thousand times a second at most while their clock runs 160 million times. Each now loads on a gated clock
(``psfp_clock_gate``, test input on ``scan_en``) with the enable that the RTL tested before, and without the hold
multiplexer. Register names, reset values and the value at every output, cycle by cycle, are those of release 1.1.

================================================ ===== ======== =====================================================
Registers                                        Bits  mW (r19) Clock gate enable
================================================ ===== ======== =====================================================
``u_meter.state_hold``                           49    0.34     state write slot
``u_meter.cfg_rdata``                            128   0.88     configuration result at stage 6 or state result at 9
``u_counters.hold_wdata``, ``hold_index``,       138   0.87     counter operation slot
``hold_write``
``u_counters.cfg_rdata``                         128   0.88     counter read or write at stage 13
``u_gate_array.u_refill.list_*_held``            58    0.31     list request
``u_gate_array.u_refill.base``, ``sample_lead``, 160   1.03     schedule read in the wait state
``cycle``
``u_gate_array.u_refill.dividend``               64    0.35     difference and divide states
``u_gate_array.u_refill.remainder``              32    0.22     decide, divide, and correct when negative
``u_gate_array.u_refill.next_start``             32    0.19     decide state
``u_gate_array.u_refill.done_time``,             41    0.19     decide with the base ahead, or finish
``done_gate``, ``done_pend``, ``done_far``
================================================ ===== ======== =====================================================

In all 830 register bits stand behind 10 new clock gates. The synthesized netlist has 94,177 cells against 95,077,
since the hold multiplexers go, and the same 20,983 registers. The checks of the change:

- The synthesized netlist of the new RTL was proved equivalent to the RTL of release 1.1 (``tools/equiv.sh`` with a
  design description of the old sources, exit 0), with the test inputs held at 0.
- The sign-off's lock, design, bench, coverage and mutant checks pass (``make check-front``): coverage 99.46% of lines
  and 98.94% of branches, mutants 28 of 30 and 19 of 20 caught, the survivors being the three known ones under new
  numbers. A mutant that holds the dividend's gate open is caught by the time step test.
- The four-state reset check passes (``make xcheck``), and revision B's patches still apply (offset by 7 lines in
  the meter) with its design and bench checks passing (``make check-front-revb``).

Run r12: whole sign-off of revision B
=====================================

The ECO database of run r11 was signed off with ``signoff run signoff/psfp_revb.toml --record`` (both modes, every
corner, 10 jobs) in 45 minutes, on the sources that ``make revb-sources`` patched and the netlist that
``build/psfp_revb/synth`` synthesized from them. The limits are the base's (``signoff/psfp_revb.limits.toml``), and the
frozen table compares pins, pin order, outline, clock tree and the TopMetal1 layer with the routed base of run r10.

::

    PASS  bench        15 of 15 items passed, 35 s
    PASS  slack        39 of 39 items passed, 472 s
    PASS  gatesim      22 of 22 items passed, 965 s
    PASS  frozen       5 of 5 items passed, 1163 s
    PASS  routing      6 of 6 items passed, 2005 s
    PASS  lvs          13 of 13 items passed, 2595 s
    PASS  drc          3 of 3 items passed, 2713 s
    SIGNOFF PASS psfp_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts 60 cells added, 23 resized, 9 moved, none removed, and 185 nets routed again. Its count of
nets is higher than the ECO script's 148, because it also counts the nets whose wires the fill cells and the
legalizer touched.

================================ ================== ==================
Figure                           Base (r10)         Revision B (r12)
================================ ================== ==================
Setup, func, slow corner         +0.228 ns          +0.104 ns
Hold, func, fast corner          +0.050 ns          +0.050 ns
Setup, shift, slow corner        +3.296 ns          +3.296 ns
Placed cells                     127,322            127,382
Cell area                        2.363 mm2          2.364 mm2
Power on the workload            70.9 mW            71.0 mW
Static IR drop                   0.068%             0.068%
Mutants caught                   28 of 30, 19 of 20 28 of 30, 19 of 20
Coverage, lines and branches     99.45%, 98.92%     99.45%, 98.93%
Bench runs                       10                 11 (``test=onwire``)
================================ ================== ==================

Revision B's worst setup path now runs through the change, from the configuration capture of bit 62 in bank 0
through its buffer, the charge select and the fold of ``-CBS - C`` into ``s7_minus_cbs_length[22]``:

::

    Startpoint: u_meter.s6_config0[62]$_DFF_P_
    Endpoint: u_meter.s7_minus_cbs_length[22]$_DFF_P_
         3   60.6549    0.3911    0.6048    2.9545 ^ u_meter.s6_config0[62]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1   95.5482    0.1063    0.2968    3.2513 ^ u_meter.eco_on_wire0_buffer54770/X (sg13g2_buf_8)
         1    8.7839    0.1395    0.2128    3.4641 v u_meter.eco_charge048/Y (sg13g2_a22oi_1)
         3   35.6128    0.2595    0.2655    3.7296 ^ u_meter.eco_charge049/Y (sg13g2_nor2b_2)
         ...
         2   29.1002    0.3048    0.3775    4.9007 v u_meter.eco_charge069/Y (sg13g2_nand2_1)
         ...
         1  121.3696    0.2073    0.3317    7.7868 ^ load_slew35267/X (sg13g2_buf_4)
                                            0.1037   slack (MET)

The flow's extraction read this path at +0.223 ns, so sign-off reads it 0.12 ns later, more than the base's worst
path, where the two differ by 0.006 ns. The charge logic's own cells take 1.95 ns from the capture's output, of which
the synthesized select costs five levels. Should a later change need the margin, the select can be built as one mux
and one AND ahead of a strong buffer, and the capture flop of bit 62 can drive its long wire with a larger cell.

Run r18: whole sign-off of revision B on spares
===============================================

Revision B of commit 984e041, the metal-only ECO of run r15 on the repaired base of run r17, was signed off with
``signoff run signoff/psfp_revb.toml --record`` (10 jobs) in 63 minutes, with the base layers, placement, ports, pins, pin order,
outline, clock tree and TopMetal1 frozen against that base.

::

    PASS  slack        39 of 39 items passed, 550 s
    PASS  frozen       8 of 8 items passed, 1545 s
    SIGNOFF PASS psfp_revb: 30 passed; not applicable: rebuilt, levels, faults, record

================================ ================== ==================
Figure                           r16 (febf80d)      r18 (984e041)
================================ ================== ==================
Setup, func, slow corner         -0.114 ns          +0.152 ns
Setup through the charge         +0.153 ns          +0.152 ns
Hold through the charge                             +0.271 ns
Hold, func, fast corner          +0.036 ns          +0.036 ns
Setup, shift, slow corner                           +2.047 ns
Frozen items                     8 of 8             8 of 8
================================ ================== ==================

The worst setup path of revision B now runs through the change, from the bit 62 capture of the second configuration
memory (``s6_config1[62]``) through its spare select buffer and the charge logic to ``s7_minus_length[11]``, with
+0.152 ns. The filter memory's enable path of run r16 is repaired in the base. Hold is the base's, between two gate
timer registers. The record check wrote the figures to ``runs/signoff.csv``.

Through the charge logic alone, ``make revb-charge-timing`` (commit 0633d2b, run afterwards on this run's parasitics
and revision B's standalone hand-off constraints, one corner a session) reads the worst setup at the slow corner and
the worst hold at the fast corner over the 85 nets that the charge logic drives::

    charge: slow corner, worst setup slack through the charge 0.152 ns, 85 charge nets
    charge: fast corner, worst hold slack through the charge 0.271 ns, 85 charge nets

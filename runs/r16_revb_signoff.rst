Run r16: whole sign-off of revision B on spares
===============================================

Revision B as built at commit febf80d, the ECO of run r15 on the base before the repair after route, was signed off with ``signoff run signoff/psfp_revb.toml --record`` (10 jobs)
in 58 minutes, with the base layers, placement, ports, pins, pin order, outline, clock tree and TopMetal1 frozen
against the base of run r14.

::

    PASS  frozen       8 of 8 items passed, 1436 s
    FAIL  slack        38 of 39 items passed, 701 s
            fail setup/func/slow_1p08V_125C: -0.11426 ns (at least 0), u_stream_id.s2_way1[14]$_DFF_P_/Q to
            u_filter.u_filt1.u_macro/A_MEN; 1 of 43465 endpoints miss, by 0.1143 ns in all
    SIGNOFF FAIL psfp_revb (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The frozen check passed, so the ECO changed only metal and vias as planned. Through the charge the worst setup path
ends at ``s7_minus_length[11]`` with +0.153 ns, and hold through the charge is above the block's worst of +0.036 ns.
Every other check passed, power 73.1 mW.

The one miss is a path of the base, not of the change: the tag compare of way 1 into the memory enable of the filter
memory, launched at 2.48 ns and captured by the memory's clock at 1.89 ns, 0.59 ns ahead of the launching register.
The flow had timed it at +0.13 ns, its worst path, and sign-off at -0.11 ns. The flow's final timing read the
extraction as nominal at both corners, while sign-off takes its capacitance times 1.12 at the slow corner and 0.88 at
the fast one. On this path of long wires (92, 116 and 82 fF driven by a ``sg13g2_buf_1``, a ``sg13g2_buf_2`` and an
``sg13g2_or2_2``) that is 0.42 ns more arrival. The same gap is why the charge paths read +0.38 ns in the flow and
+0.153 ns here.

Fix
---

The flow now scales the extracted capacitance by corner as sign-off does (``extracted_cap_scale``,
``flow/corner_spef.tcl``), in its final timing and in the ECO. A new stage after detailed route
(``flow/route_repair.tcl``) repairs setup below 0.1 ns on those parasitics, a few cells at a time with registers,
the clock tree and the spares held, legalizes only the changed cells and routes only their nets again. The base of
run r14 had not been signed off on its frozen core, and it has the same path, so both revisions were built again
(commit 984e041). On the new parasitics that base read -0.146 ns before the repair, close to sign-off's -0.114 ns,
and +0.174 ns after two rounds, which changed 8 cells and routed 20 nets again. Revision B on it reads +0.140 ns,
and +0.14 ns through the charge.

================================ ================== ==================
Figure                           Flow, febf80d      Sign-off (r16)
================================ ================== ==================
Setup, slow corner               +0.134 ns          -0.114 ns
Setup through the charge         +0.38 ns           +0.153 ns
Hold, fast corner                +0.062 ns          +0.036 ns
================================ ================== ==================

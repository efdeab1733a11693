Run r25: the port budgets' reference register, and the extra DRC on release 1.2's revision B
============================================================================================

This run traced the 0.03 ns between the flow's and sign-off's worst hold on the derivative, which run r24 left open,
to the register from which the port budgets count; changed the final stage to choose that register on the extracted
wires; tried the same choice in the repairs; rebuilt all three levels to show that their layouts did not change; and
ran the kit's extra DRC rules on release 1.2's revision B GDS (`runs/extra_drc.rst <extra_drc.rst>`_). The flow ran
at 8 threads. No whole sign-off ran in this run.

The traced path
---------------

Sign-off's worst hold on the derivative (run r24) is the descriptor input ``desc_data[128]`` to
``u_stream_id.s0_port[0]`` at the fast corner, +0.066 ns. The flow's final stage had read its worst hold as
+0.096 ns on another path, and reported this one, on the same database and the same extracted wires, at +0.182 ns.
The two reports differ in one term, the input's external delay, which counts from the clock arrival at a reference
register. The last column reports the path on the same database with the reference chosen on the extracted wires:

============================================ ================ ================ ==================================
Term of the path                             Flow (before)    Sign-off         Flow, chosen on the wires
============================================ ================ ================ ==================================
Reference register's clock, fast corner      0.9803 ns        0.8647 ns        0.8649 ns
Input pin to the flop's data pin             0.0987 ns        0.0980 ns        0.0987 ns
Capture clock, uncertainty, hold time        0.8966 ns        0.8967 ns        0.8966 ns
Slack                                        +0.182 ns        +0.066 ns        +0.067 ns
============================================ ================ ================ ==================================

The constraints take as the reference the register whose clock arrival lies nearest the mean of all registers, at
every corner loaded, and choose it as they are read. Every stage of the flow reads them before it estimates or
extracts any wire, so the choice was made on bare clock nets: there the derivative's chosen register
(``u_gate_array.g_gate[4].u_timer.oper_cycle[2]``) sat within 0.5 ps of the mean, and on the extracted wires it clocks
0.12 ns (fast) and 0.11 ns (slow) after it. Sign-off reads the constraints on its own extraction, one corner a session,
and chose ``u_meter.s7_ebs_less_length[23]`` at the fast corner. In the base's final database the bare choice lies
0.016 ns (fast) and 0.026 ns (slow) after the extracted mean, so the base's port paths were read almost right.

The fix
-------

A setting, ``port_reference_stages``, names the stages that read the constraints again once their wires are timed,
then make their own settings of the scan enable and the scan inputs again and read the wires once more (a load set
after the parasitics counts only once they are read again). It is ``{final}`` for both shapes. The final stage
writes the layout before it times it, so the change leaves every layout as it was and changes only the final stage's
report: the derivative's final stage now chooses ``u_gate_array.u_decision.group_view[1][8]`` and reads its worst hold
as +0.067 ns on ``desc_data[128]`` to ``u_stream_id.s0_port[0]`` (sign-off +0.066 ns), and the base's as +0.120 ns
(before +0.119 ns).

Trials in the repairs
---------------------

Two trials on the derivative chose the reference on the wires in the repairs too. Cells are placed cells other than
fill, tap and antenna diodes, spares included (run r24: 124,341, of which 1,805 spares):

==================================== ============= ============= ============= ==================================
Stages that choose on the wires      Cells         Hold cells    Final stage   Note
==================================== ============= ============= ============= ==================================
none (run r24's layout)              124,341       4,465         +0.184 ns     hold +0.096 ns, 0 electrical
repair after routing, final          124,620       4,744         +0.181 ns     hold +0.096 ns, 0 electrical
tree, global route, repair, final    124,670       4,779         +0.156 ns     hold +0.099 ns, 1 capacitance
                                                                               violation (0.310 pF on 0.300)
==================================== ============= ============= ============= ==================================

In the first trial, the repair after routing found no input path below its hold margin of 0.06 ns on the extracted
wires (its worst was the same ``desc_data[128]`` path at +0.066 ns) and 26 endpoints below it against 27 with the bare
choice, yet its hold repair inserted 2,892 cells against 2,613; why the count grew was not traced. In the second, the
tree stage (hold margin 0.10 ns) and global route (0.08 ns) saw the descriptor inputs below their margins and put
hold cells on them: ``desc_data[128]`` took three and ended at +0.191 ns. Both trials would put the derivative over its
cell target of 122,568 function cells (122,815 and 122,865), and sign-off reads these paths at +0.066 ns without the
cells, so the repairs keep the choice on bare nets, and the flow's repairs still read the port paths' hold 0.12 ns
(derivative) and 0.016 ns (base) above sign-off. No sign-off ran on either trial.

Layouts unchanged
-----------------

With the fix in place, every stage of all three levels ran again (their inputs' content had changed):

============================ ======================================================================================
Level                        Result
============================ ======================================================================================
psfp (base)                  final DEF and final netlist byte for byte those of release 1.2's rebuild (tag ``v1.2``)
psfp_revb (revision B)       final DEF and final netlist byte for byte those of release 1.2's rebuild
psfp_2to1 (derivative)       every stage's database to detailed route, and the final DEF and final netlist, byte for
                             byte those of run r24's signed-off build
============================ ======================================================================================

So run r24's sign-off of the derivative and its record stand for the layout that this flow builds.

Hand-off timing views
---------------------

The hand-off Liberty views are written one corner a session, since with both corners loaded the fast view would take
the slow corner's clock-to-output and hide hold misses at the chip. On run r24's views of the derivative, the arc
from ``clk`` to ``vd_valid`` rises in 1.43 to 1.95 ns (fast view) against 3.62 to 4.89 ns (slow view) at the least
clock slew over its load range (8 to 300 fF).

CI
--

``.ci/run`` on a fresh clone of commit 7610f6e, with an empty ``HOME``, passed in 26 minutes 6 seconds. It rebuilt the
final DEFs of the base and revision B byte for byte as release 1.2's, and the derivative's, at 6 threads, byte for
byte as the build above at 8. Its final stage chose ``u_gate_array.g_gate[19].u_timer.pend_base[18]`` as the
derivative's reference register, where the build at 8 threads chose ``u_gate_array.u_decision.group_view[1][8]``,
and the two final stages read the same setup and hold at both corners.

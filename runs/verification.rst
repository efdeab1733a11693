Verification results
====================

The figures below are from the whole sign-off of run r07 (commit c9c9c2b) unless stated.

The testbench has ten runs (workload, lookup, meter, gate, timestep, counters, reset_core, reset_apb, config_race,
meter_sweep), about 10 s together in the sign-off's build. The workload run measures 1,000 descriptors per 1,000
cycles and a latency of 10 cycles. Line coverage is 99.45% and branch coverage 98.92%.

The mutation check of that sign-off caught 26 of 30 drawn mutants (three proved equivalent and one set aside by rule)
and 18 of 20 in control logic, with six survivors. Each survivor now has a test, or an argument that it is equivalent.
The tests below were added to the bench runs and to a proof of the gate timer, and the figures after them are from a
mutation run of the bench at commit e9e676e, not a whole sign-off (``--only bench,mutants``):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 664 s
   all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   figures: bench_descriptors_per_kcycle=1000 bench_latency_max_cycles=10 bench_cycles=15110

The ten runs took 16.6 s of simulation in this run, against 18.0 s in the same check before the tests were added, on
a shared machine. The whole sign-off of run r10 (commit 7416e5e) then repeated the mutation check with the same result,
28 of 30 and 19 of 20, with line coverage 99.45%, branch coverage 98.92% and every gate-level run passing. Revision
B's sign-off (run r12) gave the same mutant figures with its eleventh run, ``test=onwire``. The sign-off still lists
30, 32 and 102 as survivors, because it judges mutants by the bench alone.

======= ========================================== ================================================= =================
Mutant  Change                                     Test                                              Outcome
======= ========================================== ================================================= =================
15      ``apb_prdata`` set to 0x4000_0000 when a   reset_core: transfers in a 200-cycle core reset,  caught by
        transfer starts                            which the APB side answers itself, check PSLVERR  reset_core
                                                   and that PRDATA reads zero
20      request synchronizer's first flop not      reset_core: a read that starts two cycles before  caught by
        reset                                      each of four core resets, with PREADY checked to  reset_core
                                                   the ``apb_clk`` edge
30      gate 12 ignores the flag of a far change   gate timer proof: at a far change time the        fails the proof
        time                                       pending schedule stays pending and the gate asks  at step 9,
                                                   for the next step                                 survives the bench
32      a meter age written as 2 instead of 3      none, equivalent (below)                          survives
92      meter 419's unit select ignores the group  config_race: a unit change of meter 3 while meter caught by
                                                   416 is updated, then meter 419 must refill at     config_race
                                                   unit 0
102     gate 9's ``setup_first`` is not reset      mutant miter (``make mutant-proof``): equivalent  survives, proved
                                                   with ``scan_en`` and ``test_mode`` at 0 (below)   equivalent
======= ========================================== ================================================= =================

========================= ======= ==========
Mutants caught            r07     This run
========================= ======= ==========
All modules (30 drawn)    26      28
Control logic (20 drawn)  18      19
========================= ======= ==========

Mutant 15 survived because the reads during the core reset were checked for PSLVERR alone, with PRDATA masked. The
interface description now states that PRDATA reads zero in every transfer answered with PSLVERR, and the case generator
expects zero under a full mask for every such read. Mutant 20 lets the core see a request one ``clk`` edge early when
the request is up as the core leaves reset. The bench then checked PREADY of a timed read against the edges of the
interface description (section Transfer timing), and reset_core timed a read across four core resets at whole 16-cycle
clock patterns from each other, one cycle longer each, which the RTL of that time completed after the release. Since
the APB side answers such a read during the reset, that case no longer reaches the mutant (section Release 1.3
below). The lookup run times four back-to-back reads, and reset_apb times the first read after an APB reset that cut a
read.

Mutant 30 shows only when a far change time is reached, more than 2^30 ns after it was computed, and a time step
computes the change time again, so no bench run reaches it. It is killed by the gate timer proof instead
(``make gate-proof``, k-induction with Yices in about 2 s), which passes on the RTL and fails at step 9 on a copy of
the gate timer with the mutation (``make test-gate-proof``). Both targets run in CI.

Mutant 32 is equivalent. A unit change makes meter 236 write its age as 2 where the RTL writes 3. The age count of a
meter is read in two places only:

* Its own next state. Initialization sets it to 3. A write-back from stage 9 sets it from ``s9_saturate`` and
  ``age_write_value``, neither of which reads the old count. A tick of the meter's unit at a half wrap adds one below
  3, so a count of 2 becomes 3 and a count of 3 stays 3.
* The group read at edge 5 (``s5_group_age``, then ``s5_age``), which feeds only
  ``s6_aged = s5_age[1] || (s5_age[0] && s5_late_tick)``. Bit 1 is set in both 2 and 3, so ``s6_aged`` is 1 for both
  whatever the late tick, and it feeds only the saturation of a descriptor with no writer in flight.

A writer in flight hands its saturation on as ``s9_saturate`` through ``s5_forward_saturate``,
``s6_forward_saturate`` and ``near_saturate``, taken from the stage 9 flag and not from the count, so forwarding is
unchanged. The count is not part of the meter state word that a table read returns, and the group clock enable does
not read it. Every cycle therefore keeps the RTL's count at 3 where the mutant's is 2 or 3, with all other registers
and outputs equal.

This argument is not a proof. A miter of two full meters (the memories shared and their inputs compared, mission mode,
from a start of zeros) was tried with property-directed reachability after signal correspondence. It proved the age
relation above on the whole meter, and it failed, as it must, on a copy that writes the age as 1. The comparison of the
outputs was still undecided after 20 minutes, so the miter is not part of the project and mutant 32 stays argued.

Mutant 102 is equivalent in mission mode, which every bench run uses. Without its reset, ``setup_first`` of gate 9
becomes a plain flop with the same next state. The core reset synchronizer holds the reset for at least two ``clk``
edges, and at the first of them every other flop of the gate is in reset, so the next state of ``setup_first`` is 0. A
difference therefore arises only when the reset arrives in the cycle after the gate started a cycle or a schedule, and
then it is one extra set-up step at the first edge in reset. That step loads ``current``, ``index`` and ``next_change``.
``current`` and ``index`` already hold the first entry and 0 in every cycle with ``setup_first`` set, which the gate
timer proof asserts. ``next_change`` is read only by a running gate outside its set-up steps, and the gate, stopped by
the reset, next runs after a schedule start whose set-up step rewrites it from the cycle end and the first entry.
``make mutant-proof`` proves a miter of the gate timer and a copy without that reset, behind the core reset
synchronizer, equal at every output by k-induction with ``scan_en`` and ``test_mode`` at 0. The copy is the RTL with the
reset line of ``setup_first`` (line 329 of the gate timer) removed, under another module name, and the proof script
makes that register the plain flop of a lost reset. Both copies start alike, and besides the outputs the miter asserts
that every other register is equal, with ``setup_first`` and ``next_change`` different only as described above. A run on
the working tree over commit 61b9a7b passed base case and induction at a depth of 8 steps, in 9.7 s and 9.1 s of wall
time for the whole target in two runs. ``make test-mutant-proof`` runs the same miter on a copy that also loses the
reset of ``request_pend``, and it fails at step 7 on the output comparison, as it must. Both targets run in CI, and the
sign-off runs the proof. With ``scan_en`` at 1 the extra step can leave a different entry in a stopped gate, which the
gate decision ignores for a gate that is not running.

The four-state reset check (``make xcheck``) passed on seeds 1 to 3 and failed, as it must, on copies of the RTL with
the reset of ``desc_ready`` or of ``apb_pslverr`` removed. The scan shift simulation (``make scan-check``) shifts all
eight chains of the final netlist, and rejects a netlist with a broken chain and a chains file with a wrong length.
The equivalence check (``make equiv``) proved the final netlist of a CI build at commit 4ccb27e equal to the RTL with
``scan_en`` and ``test_mode`` at 0,
and found a netlist with one AND changed to OR different.

The spare check (``make check-spares``) passed on the base of run r14 and failed, as it must, on
``tests/cases/spares_bad``, which ``tests/gen_spares_bad.py`` writes with six faults, each reported. Its clean variant
(``--clean``) passes. The ECO size check in metal-only mode (``make revb-eco-size``) passed on revision B of run r15
and failed on ``tests/cases/eco_metal_bad``, a moved fill cell and one used spare. The clock check
(``make check-clocks``) reads the routed, extracted tree, and failed, as it must, on ``tests/cases/clock_bad``, a
routed report from ``tests/gen_clock_bad.py`` with one memory's clock 0.25 ns late. The scan shift simulation and the
equivalence check passed on the base with its 136 spare flops in the chains (run r14).

Release 1.2
-----------

The clock gates of release 1.2 (``runs/freeze.rst``) change the RTL, so the sign-off draws its mutants anew. A mutation
run on the new RTL (``make check-front``) caught 28 of 30 and 19 of 20, as before, and coverage was 99.46% of lines
and 98.94% of branches. The three survivors are the same three mutants under new numbers: 30 is gate 12's far change
flag (the gate timer proof), 31 is meter 236's age written as 2 instead of 3 (argued above as mutant 32), and 103 is
gate 9's ``setup_first`` without its reset (``make mutant-proof``, above as mutant 102). One new mutant, 93, holds the
dividend's clock gate open in the difference states, and the time step test catches it, so a gate stuck open shows at
the outputs.

The synthesized netlist of the new RTL was proved equal to release 1.1's RTL (``tools/equiv.sh`` with a design
description of the old sources, which passed after 181 s), with ``scan_en`` and ``test_mode`` at 0. The spare check
gained a rule on spare tie nets, and ``make test-check-spares`` shows it reject a buffer on such a net that drives
nothing. The route check gained the count of slew, capacitance and fanout violations on the extracted wires and the
slack of revision B's charge paths against their reserve, and ``make test-check-route`` shows it reject each. The
power breakdown and the IR drop at the chip's strap pitch each reject a bad input (``make test-power-breakdown``,
``make test-ir-straps``).

Release 1.3
-----------

The sign-off of run r27 (commit c544e77) drew mutants from the RTL with the APB side's reset answer and ran them
against the bench whose timing model ends a transfer met by a core reset during the reset. It caught 27 of 30 and
19 of 20, with line coverage 99.46% and branch coverage 98.95%. The survivors are 30, 31 and 103 as in release 1.2
(the gate timer proof, the argument above, ``make mutant-proof``), and mutant 20 again, since the case reset_core now
expects its reads to end with PSLVERR during the reset.

Mutant 20 leaves the first stage of the request synchronizer (``u_config.u_request_sync.meta``) without its reset,
so that it samples the request through a core reset. It can change an output only when a request is still up when
the core leaves reset. The APB side withdraws a waiting request one ``apb_clk`` edge after it answers it, at the
latest at the fifth ``apb_clk`` edge after the fall of ``rst_n``, which lies at most five ``apb_clk`` periods after it
(100 ns at the rated 50 MHz), and the mutant's synchronizer takes nothing before the second ``clk`` edge after the
release (the RTL's, the third). A reset of at least 16 ``clk`` cycles and at least five ``apb_clk`` periods, which the
interface description requires (section Transfer timing), therefore leaves nothing for the mutant to see. In
zero-delay simulation at the rated clocks the APB side sees the fall at the third edge and withdraws the request by
the fourth (80 ns), so resets from about 74 ns on already hide the mutant there.

``make request-compare`` runs the RTL beside a copy with the mutation (``tests/gen_request_mutant.py`` writes it) and
compares every output at every edge of both clocks, while random APB transfers meet core resets of 100 ns to 2 us at
random phases. It runs ``clk`` at 160 MHz and ``apb_clk`` at 50 MHz, where 100 ns is both limits; it runs no slower
``apb_clk``:

.. code-block:: text

   COMPARE: 5000 transfers, 3789 core resets, 2393 core answers
   COMPARE: first synchronizer stages differed in 235187 cycles, requests seen differed in 0
   COMPARE PASS: the outputs of both copies agreed at every edge

With resets of 6 to 100 ns, and of 50 to 75 ns, the same target (``COMPARE_ARGS`` with ``+min_width_ns`` and
``+max_width_ns``) found PREADY different after a reset that the core left while the request was up, and with 75 to
100 ns it found no difference. ``make test-request-compare`` fails, as it must, on a copy whose APB side waits for
the core through a reset. Mutant 20 is therefore equivalent at the outputs for every reset that the interface allows,
as far as these random runs at the rated clocks reach. This is a simulation, not a proof.

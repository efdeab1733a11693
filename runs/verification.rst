Verification results
====================

The figures below are from the whole sign-off of run r07 (commit c9c9c2b) unless stated.

The testbench has ten runs (workload, lookup, meter, gate, timestep, counters, reset_core, reset_apb, config_race,
meter_sweep), about 10 s together in the sign-off's build. The workload run measures 1,000 descriptors per 1,000
cycles and a latency of 10 cycles. Line coverage is 99.45% and branch coverage 98.92%.

The mutation check caught 26 of 30 drawn mutants (three proved equivalent and one set aside by rule) and 18 of 20 in
control logic. The survivors were read against the specification and are not tested, for these reasons:

========== ================================================ ===============================================================
Mutant     Change                                           Reason
========== ================================================ ===============================================================
15         apb_prdata set to a non-zero constant when a     changes only the read data of a transfer answered with PSLVERR
           transfer starts                                  while the core is in reset, whose value is not specified
20         request synchronizer's first flop not reset      at worst a request is seen one cycle early or lands in the
                                                            initialization, where it gets PSLVERR and has no effect
30         one gate ignores the flag of a far change time   shows only after more than 2^30 ns without a time step
32         a meter age written as 2 instead of 3            equivalent: ages 2 and 3 both mean saturated
92         a meter group's unit select ignores the group    needs a configuration write to another meter in the cycle the
                                                            group's clock is enabled for another reason, which the
                                                            specification gives no control over
102        a gate's setup_first flag is not reset           affects only a gate that is not running, and starting a gate
                                                            sets it
========== ================================================ ===============================================================

The four-state reset check (``make xcheck``) passed on seeds 1 to 3 and failed, as it must, on copies of the RTL with
the reset of ``desc_ready`` or of ``apb_pslverr`` removed. The scan shift simulation (``make scan-check``) shifts all
eight chains of the final netlist, and rejects a netlist with a broken chain and a chains file with a wrong length.
The equivalence check (``make equiv``) proved the final netlist of a CI build at commit 4ccb27e equal to the RTL with
``scan_en`` and ``test_mode`` at 0,
and found a netlist with one AND changed to OR different.

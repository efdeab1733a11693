Run r07: whole sign-off
=======================

Two whole sign-off runs were made (``signoff run signoff/psfp.toml --record``, both modes, every corner, 10 jobs),
each in about 28 minutes. The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as a release run
leaves them out above 10,000 cells.

The first ran on the layout of run r06 (flow of commit 4ccb27e). 27 checks passed. sdc and constrained failed, both
on the scan ports in the func mode:

::

    FAIL  constrained  17 of 19 items passed
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...
            fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], ...
    FAIL  sdc          21 of 23 items passed
            fail driver/func: scan_in[0], ...: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
            fail load/func: scan_out[0], ...: no [[timing.port]] gives load_ff (the SDC has 20)

The func SDC gave those ports a driver and a load but no delay. They now carry the descriptor link's 2.5 ns budget in
that mode, with a matching entry in the sign-off configuration. Because the SDC feeds the flow's repairs, the layout
was rebuilt from synthesis (run r07, commit c9c9c2b), and the second run was made on it. 28 checks passed and routing
failed:

::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal1: 2 in routing/violations.txt: clknet_leaf_17__002320_ at 2852.693 1022.398 um,
            clknet_leaf_17__002320_ at 2852.693 1022.462 um
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL psfp (not signed off): 28 passed; failed: routing

The router's own check after detailed routing reported no violation on this layout, and the kit's DRC deck passed the
GDS, so the two markers are a Metal1 spacing fault on one clock leaf net that only the sign-off's fresh check of the
router's rules sees. The item stands in signoff/pending. The fix is an ECO stage on the routed database that reroutes
that net and runs the router's check again, followed by a new sign-off run.

============================= ================== ==================
Figure                        First run (r06)    Second run (r07)
============================= ================== ==================
Setup WNS, func, slow         +0.171 ns          +0.154 ns
Hold WNS, worst corner        +0.071 ns          +0.083 ns
Setup WNS, shift, slow        +3.294 ns          +3.245 ns
Clock latency (mean)          2.248 ns           2.254 ns
Clock skew at registers       0.312 ns           0.278 ns
Clock slew at registers       51.2 ps            51.2 ps
Power, workload               73.5 mW            73.1 mW
Static IR drop                0.070%             0.069%
Placed cells                  136,718            137,658
Router violations             0                  2
DRC and LVS                   pass               pass
Mutants caught (all, control) 26/30, 18/20       26/30, 18/20
Line, branch coverage         99.45%, 98.92%     99.45%, 98.92%
============================= ================== ==================

The static IR drop is measured with the block's 52 TopMetal1 pin shapes of each rail as ideal supplies, which
assumes that the chip's TopMetal2 straps reach every TopMetal1 trunk. A feed at a coarser chip pitch was not run.
``runs/signoff.csv`` holds the recorded figures of the second run.

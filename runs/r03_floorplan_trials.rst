Runs r03 and r04: floorplan and placement trials
===============================================

Run r03 was the first placement, at 64 gates: 233,576 placed instances, 73% utilization, a die of 8.94 mm2, and a
worst setup slack of -1.134 ns (TNS -199.8 ns, 728 failing endpoints) at the slow corner with ideal clocks. Two flow
changes made most of the difference on the way there. Pulling the 864 SRAM capture flops to the memories' output pins
took the worst slack from -4.65 ns to -3.55 ns, because the memories' 5.4 ns clock-to-output leaves the capture flop
almost no time for wire. A 0.75 ns slew limit during repair only (the library allows 2.5 ns) stopped small gates from
driving long wires, and brought it to about -1.1 ns.

Runs r04a to r04n are a series of trials at 20 gates on one snapshot of the RTL (the working copy after commit a485efc,
with the gate and meter edits in progress then), each judged at global route with the layer adjustments 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above. The baseline (60 um channels, macros abutting at their halos, no blockages,
density 0.70, no repair after placement) gave a WNS of -2.34 ns and 14,233 tracks of overflow, mostly vertical, in
the gaps between inner-row macros and in the spine, where every north-south route must pass because the macros block
Metal1 to Metal4. The picture showed pipeline logic spilled into the outer channels.

======= ======== ===== ========================== ======== ========= ========= =========
Trial   Channel  Gap   Blockages                  Density  WNS (ns)  TNS (ns)  Overflow
======= ======== ===== ========================== ======== ========= ========= =========
base    60       0     none                       0.70     -2.340    -23.65    14,233
b3      80       0     none                       0.70     -1.045    -73.51    35,338
b4      60       30    gaps                       0.70     -0.870    -19.15    17,880
b7      60       30    gaps                       0.80     -0.311    -1.51     8,871
b8      60       30    gaps, routability-driven   0.70     -1.245    -28.49    20,888
b10     80       30    gaps                       0.80     -0.532    -4.58     7,927
b12     80       50    gaps, setup repair         0.80     +0.177    0         6,713
b13     80       70    gaps, setup repair         0.80     +0.164    0         9,795
b14     80       50    gaps and spine mouths      0.80     +0.179    0         14,398
======= ======== ===== ========================== ======== ========= ========= =========

A wider channel alone made things worse, because the placer moved more of the pipeline into the channels, and each
such cell routes back through a gap. The denser target (0.80) kept the pipeline in the band and helped most. Setup
repair after placement closed placed timing in every trial: before it, the failing paths were buffer chains on the
meter's age counters, the CAM compare and the gate timers' time fan-out, not logic. Density caps on the channels made
the legalizer move cells by up to 387 um and were dropped. Blocking the spine where it crosses the channels raised
the overflow. The chosen floorplan is b12's: 80 um channels, 50 um between the halos of neighbouring macros, soft
blockages over every gap in the rows, density 0.80 and setup repair after placement.

The spread between placement seeds is large. On the RTL of commit b91d90d three seeds of the chosen floorplan gave
7,949, 8,531 and 14,324 tracks of overflow, against 11,437, 12,660 and 9,972 with the old one, so the gain on that
RTL lies inside the spread. What remains is vertical and sits in the gaps beside u_mst1 and u_mcfg0 and beside
u_filt0 and u_way0_w64, and their south twins: meter and gate-timer logic that the placer still puts in the outer
channels. Detailed routing needs zero overflow, so this is the next floorplan work.

Not checked in these runs: the clock tree, hold with real clocks, detailed routing, and shift-mode timing after
placement (hold -0.47 ns with ideal clocks).

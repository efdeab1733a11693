Run r06: first routed layout
============================

Run r06 is the first build through scan stitching, the clock tree, routing, fill and the GDS, on the RTL of commit
5a72eb0 with the flow as committed in 4ccb27e (``make gds clock-report``, 8 threads, about 4 minutes). It came out of a
series of trials that were each judged at global route.

Overflow
--------

On the placed design of run r05 the global route left 8,240 tracks of overflow, vertical, in the gaps of the inner
macro rows. Two causes were found. The heavy Metal2 derate (0.65) was applied in the gaps and halos of the macro rows,
where no cell stands and Metal2 only carries the north-south routes that must cross the rows. It is now applied only
where cells stand (0.4), with 0.1 elsewhere, Metal3 at 0.2 and Metal4 and Metal5 at 0.1. The remaining overflow sat in
the gap between u_filt0 and u_way0_w64 and between u_mst1 and u_mcfg0, and the nets there were the gate refill's reads
of the gate timers' schedules, since the refill sits by u_glist0 in the north channel and the timers in the band.
Widening those gaps by 60 um and the gaps west of the 16-bit way memories by 40 um cleared them.

================================================ ========= ============
Trial                                            Overflow  Setup at GR
================================================ ========= ============
committed placement, stock derates               8,240
tree built, Metal2 derated by area               1,919     +0.114 ns
and 60 um wider gaps, Metal3 0.35                729       +0.164 ns
and lighter derates (r06)                        16        +0.192 ns
================================================ ========= ============

The 16 tracks are over the derated capacity only. The router reports that every such edge still has free tracks, and
detailed routing finished with no violation. Routability-driven placement gave the same placement as without it, and
a region adjustment, which can only lower capacity, made overflow worse.

Timing
------

A partial sign-off on an earlier build showed that sign-off read 0.2 to 0.35 ns less slack than the flow's own
extraction on long, wire-heavy paths, because it extracts the slow corner with about 11% more resistance and
capacitance. The filter memories' address inputs missed by -0.069 ns and a read-group select by -0.135 ns there. The
clock tree and global route stages now scale the platform's wire values by 1.11 at the slow corner and 0.89 at the
fast one, so that repair sees what sign-off sees, and the memory clock lead was set back to 0.35 ns.

============================ =============== ===============
Figure                       Slow corner     Fast corner
============================ =============== ===============
Setup WNS (flow extraction)  +0.228 ns       +1.990 ns
Hold WNS (flow extraction)   +0.208 ns       +0.093 ns
Skew of clk at registers     0.258 ns        0.153 ns
Memory clock lead            0.24 to 0.42 ns
============================ =============== ===============

A partial sign-off (``--only slack``) of the same build passed every slack item in both modes at every corner, with
+0.171 ns of setup and +0.071 ns of hold at the worst corner. The tree's insertion delay is 2.17 to 2.37 ns at the slow
corner. The layout has about 136,700 cells and macros without fill, 74% of the core, of which about 6,000 are hold
buffers.

Scan
----

Eight chains of 2,623 flops (one of 2,622) were stitched by location. The 97 APB-domain flops sit inside chain 2 with
a lockup latch on each side. A first version ended chain 2 on them and missed the shift-mode output budget by 5.9 ns.

Not run in this record: DRC, LVS, power and IR drop, which the whole sign-off covers.

The picture runs/routed.png is drawn by flow/picture_routed.tcl (``make routed-picture``); the committed copy is from run r07.

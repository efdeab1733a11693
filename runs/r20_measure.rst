Run r20: where release 1.1's cells and power go
===============================================

This run measured the layout of run r19 (release 1.1, commit 0633d2b) without changing it: ``make cell-breakdown``
on its databases and ``make power-breakdown`` on its sign-off run. It is the basis of the recovery plan in the
specification (section Area and power recovery).

Cells
-----

The final layout holds 125,855 function cells and 1,805 spare cells and ties, against 95,077 synthesized cells. By
origin, next to run r09 (release 1.0's flow, before the spares):

===================================  ==============  ==============
Origin                               r09             r19
===================================  ==============  ==============
synthesized logic and buffers        67,193          68,675
registers                            20,983          20,983
timing-driven placement buffers      21,070          22,549
setup repair buffers and logic       7,677           2,183
design repair and port buffers       2,563           3,151
clock tree                           6,058           5,831
hold buffers                         1,149           1,865
tie cells                            610             610
lockup latches and antenna diodes    19              8
**placed cells**                     **127,322**     **125,855**
===================================  ==============  ==============

The buffer trees behind the block's drivers hold 33,439 buffers, where trees of the library's fanout of 8 need 11,145
(counted from the final netlist by collapsing every chain of buffers and inverters onto its driver). 15,994 of them
stand on nets with eight loads or fewer, where the fanout needs none, and over 80% of all buffers have 1 ns or more
of setup slack at their output. Three nets that do not switch in mission mode hold 8,722:

==============================  =========  =========  ====================
Net                             Pins       Buffers    Trees of eight need
==============================  =========  =========  ====================
scan enable                     21,204     4,558      3,050
core reset                      10,821     2,122      1,548
tie-high of unreset registers   10,298     2,042      1,288 tie cells
==============================  =========  =========  ====================

Of the 1,182 hold cells on scan data inputs, 1,116 serve a shift path between two flops behind different clock gates
(traced through the final netlist from each hold chain's driver and load to the clock gate behind each flop's clock).
The clock tree's leaves drive 4.8 registers on average (4,377 leaf buffers for 21,023 sinks, 14 levels), and the tree
builder's log gives the leaf slew aim that bounds them: 84 ps, against sign-off's limit of 150 ps at the typical corner
at which the tree reached 60 ps.

Power
-----

From ``make power-breakdown`` on run r19's sign-off (73.133 mW on the workload at the typical corner; the instances
sum to the same figure):

===================  =======  ========  ======
Class                Cells    mW        Share
===================  =======  ========  ======
clock tree             6,052    23.648   32.3%
registers             20,985    40.781   55.8%
combinational logic   98,202     4.093    5.6%
memories                  22     3.673    5.0%
spare cells            1,805     0.938    1.3%
===================  =======  ========  ======

5,855 registers are clocked every cycle and draw 40.07 mW, about 6.8 uW each; the other 15,130 sit behind clock gates
that are mostly closed and draw 0.71 mW. 1,267 of the registers clocked every cycle have an enable in the RTL. The
largest of them load at most a few ten thousand times a second:

==================================  ====  =====  ======  ==================
Register group                      Bits  mW     Enable  Q toggles a second
==================================  ====  =====  ======  ==================
``u_meter.cfg_rdata``                128  0.881  yes     0
``u_counters.cfg_rdata``             128  0.875  yes     21,000
``u_counters.hold_wdata``            128  0.874  yes     10,000
``u_gate_array.u_refill.base``        64  0.412  yes     31,000
``u_meter.state_hold``                49  0.338  yes     0
==================================  ====  =====  ======  ==================

The largest groups without an enable (``u_meter.s8_terms``, 338 bits, 2.35 mW, and the pipeline stages) load every
cycle of the workload, which carries a descriptor in every slot, so a clock gate would not save power on them. The
memories draw 5% and read every cycle, so no memory enable is gated.

Revision B on the same layout draws 73.146 mW, 0.013 mW more, in the spare cells that carry the charge logic and in
the clock buffers.

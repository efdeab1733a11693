Run r21: recovery trials at placement and global route
======================================================

Each trial changed the flow of release 1.1 (commit 709f047, run r19's sources) in one or more ways and was taken
to placement, the clock tree or global route, at 4 threads, from release 1.1's synthesis unless the RTL changed.
Cells are placed function cells without spares; setup and hold are the flow's worst slacks at the slow and fast
corners at the end of the stage, on estimated or global-route parasitics. Power is the flow's estimate at the
typical corner with the workload's activity from run r19's sign-off, read with the same tools as sign-off's power
check (on run r19's final layout it gives 73.4 mW against sign-off's 73.1 mW).

Single measures
---------------

=====  ===========================================  ======  ========  =======  ======  ===================
Trial  Change                                       Stage   Cells     Setup    Hold    Note
=====  ===========================================  ======  ========  =======  ======  ===================
r19    release 1.1                                  place   119,280   0.18
                                                    cts     124,547   0.277    0.100   5,777 clock buffers
                                                    groute  125,851   0.180    0.056   93 gcells over
v1     setup repair may spend slack on area         place   119,226   0.19             dropped
v2     placement keeps none of its own buffers      cts     124,497   0.142    0.100   groute read -0.149
                                                                                       before its repair
v3     power recovery after the tree's repair       cts     124,548   0.277    0.100   took itself back:
                                                                                       saved nothing
v5     tree leaves aim at 0.18 ns                   cts     -         0.241    0.100   5,556 clock buffers,
                                                                                       24.1 to 20.4 mW of
                                                                                       clock, 73.4 to
                                                                                       69.7 mW in all
v6     design repair slew limit 1.5 ns              place   115,228   0.19
                                                    groute  -         -0.124   0.090   116 gcells over
v7     design repair slew limit 1.2 ns              place   116,162   0.17
                                                    groute  124,278   0.049    0.079   2,186 hold buffers at
                                                                                       groute, 189 gcells
v8     planned static-net leaves and ties           place   116,418   0.18
=====  ===========================================  ======  ========  =======  ======  ===================

The tree's leaves stayed well inside sign-off's clock-pin slew in trial v5: 0.073 ns at the typical corner at the
worst register, against 0.150 ns.

Measures together
-----------------

Trials v10 to v17 add the measures up. From v12 on they include the new RTL with its clock gates.

=====  ===========================================  ======  ========  =======  ======  ===================
Trial  Flow                                         Stage   Cells     Setup    Hold    Note
=====  ===========================================  ======  ========  =======  ======  ===================
v10    static nets, slew 1.5 ns, chains by clock    place   113,808   0.18
       gate, tree aim 0.18 ns                       cts     118,432   0.244    0.100
                                                    groute  120,739   -0.317   0.086   79 gcells over
v11    v10 with slew 1.0 ns                         place   115,845   0.18
                                                    groute  121,311   0.156    0.061   146 gcells over
v12    v10 with the RTL's clock gates and the       place   111,310   0.18             5,645 buffers out
       placement's buffers with 1 ns of slack out   cts     115,732   0.183    0.075
                                                    groute  117,383   0.021    0.060   31 gcells over,
                                                                                       64.2 mW
v13    v10 with the RTL's clock gates, placement    place   113,204   0.12
       keeping none of its own buffers              groute  118,487   -0.209   0.088   587 gcells over
v16    v12 with leaves spanning 150 um at most,     place   112,687   0.18
       tree clusters of 200 um and aim 0.25 ns,     cts     115,980   0.223    0.081   4,731 clock buffers
       hold margin 0.10 ns at groute                groute  119,264   0.167    0.096   43 gcells over
v17    v16 with slew 1.2 ns                         place   113,211   0.18
                                                    groute  120,764   0.296    0.066   55 gcells over
=====  ===========================================  ======  ========  =======  ======  ===================

The committed flow is v16 with a hold margin of 0.08 ns at global route and the hold repair after routing, and with
the charge reserve, the memories' clock taps and the tree aim of 0.15 ns that the working builds then called for (see
the commits after 704253e). It reached 119,951 cells at global route and 122,568 in the final layout of run r22. The slew
limit of 1.5 ns keeps 1,500 cells that 1.2 ns would add and gave the better congestion, and the final stage counts
slew violations on the extracted wires against the library's limit. The cap on a leaf group's span (150 um, below a
macro row's 157 um) costs about 300 cells against v12, and the hold margin of 0.10 ns at global route about 500
more, which is why the committed flow keeps 0.08 ns there and leaves the rest to the repair after routing on the
extracted wires.

What limits the count
---------------------

In trial v12 the synthesized netlist itself holds 87,889 of the 117,383 cells at global route: 58,314 logic cells,
20,983 registers and 8,592 inverters and buffers. The rest are 5,519 clock tree cells, 5,308 cells of the static-net
leaves and ties (trees of eight need 5,300), 606 SRAM tie cells, 7,000 fanout and slew buffers of the design repair,
about 9,000 placement and setup repair buffers, and 730 hold cells. The fanout limit of 8 alone needs about 7,500
buffers on the nets of the synthesized netlist with more than eight loads. Synthesis aimed at 95% of the period in
place of 88% gave 700 fewer cells (93,504) and at 100% 1,500 fewer, with the clock missed by 0.02 ns in synthesis's
estimate; that margin was kept, since the layout adds 0.75 ns to the longest paths.

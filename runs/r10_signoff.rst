Run r10: whole sign-off of the base
===================================

The layout of runs r08 and r09 (Metal2 as the router's bottom layer, the three cell recovery attempts) was built from
an empty build folder with ``make gds clock-report`` at 8 threads and signed off with
``signoff run signoff/psfp.toml --record`` (both modes, every corner, 10 jobs) in 47 minutes. The kit's extra DRC rules
were left out (``[decks] extra_rules = false``), as a release run leaves them out above 10,000 cells.

::

    PASS  slack        39 of 39 items passed, 615 s
    PASS  ir           2 of 2 items passed, 1771 s
    FAIL  routing      6 of 7 items passed, 2080 s
            fail pending/rules/Metal_Spacing/Metal1: nothing fails under the pending row
            psfp:routing:rules/Metal_Spacing/Metal1: remove the row
    PASS  lvs          13 of 13 items passed, 2521 s
    PASS  drc          3 of 3 items passed, 2792 s
    SIGNOFF FAIL psfp (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

Every rule of the routing check passed, so the two Metal1 markers of r07 are gone. The one failure is the pending row
that had listed them, which now covers nothing. The row was removed from ``signoff/pending``, which is now empty, and
the clean-checkout run of release 1.0 (``runs/r13_release.rst``) repeats the whole sign-off without it.

================================ ================== ==================
Figure                           r07 (c9c9c2b)      r10
================================ ================== ==================
Setup, func, slow corner         +0.154 ns          +0.228 ns
Hold, func, fast corner          +0.083 ns          +0.050 ns
Setup, shift, slow corner        +3.245 ns          +3.296 ns
Metal1 spacing markers           2                  0
Router violations, DRC           0, 0               0, 0
Placed cells                     137,658            127,322
Cell area                        2.445 mm2          2.363 mm2
Utilization                      74.2%              72.7%
Power on the workload            73.1 mW            70.9 mW
Static IR drop                   0.069%             0.068%
Mutants caught                   26 of 30, 18 of 20 28 of 30, 19 of 20
================================ ================== ==================

Worst paths
-----------

Setup in func at the slow corner, +0.228 ns (``timing/func/slow_1p08V_125C/setup.rpt``, clock tree lines left out):

::

    Startpoint: u_counters.u_cnt3.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_counters.c13_data[3][1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         2   14.6166    0.0552    0.2596    1.9616 ^ sram_clock_buffer_3/X (sg13g2_buf_4)
                        0.0736    0.0011    1.9627 ^ u_counters.u_cnt3.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
         1    5.0522    0.0686    5.5624    7.5251 ^ u_counters.u_cnt3.u_macro/A_DOUT[1] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                        0.0514    0.0003    7.5253 ^ u_counters.c13_data[3][1]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                        0.0541    0.0008    8.2329 ^ u_counters.c13_data[3][1]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                 -0.1900    8.0429   clock uncertainty
                                  0.0323    8.0752   clock reconvergence pessimism
                                 -0.3222    7.7530   library setup time
                                            0.2277   slack (MET)

It is a counter memory's read: 5.56 ns from clock to output, with the 5% derate, into the capture flop beside the
pin. The memory's clock arrives only 0.02 ns before this flop's. The clock check (``make check-clocks``) read a lead of
0.31 ns for ``u_cnt3``, but it times the tree at the clock tree stage on estimated wires and against the mean of all
the memory's capture flops, so a late one hides. The next step would be to judge the lead flop by flop on the
extracted wires and tap ``u_cnt3``'s clock buffer earlier in the tree, or a capture flop with a shorter setup time
than the scan flop's 0.32 ns.

Hold at the fast corner, +0.050 ns (``timing/func/fast_1p32V_m40C/hold.rpt``):

::

    Startpoint: time_ns[22] (input port clocked by clk)
    Endpoint: u_gate_array.u_time_dist.time_east[22]$_DFF_PP0_
                                  0.0000    0.9216 v input external delay
         1   23.3264    0.0207    0.0114    0.9330 v time_ns[22] (in)
         1   54.9100    0.0641    0.0805    1.0135 v input32849/X (sg13g2_buf_2)
                        0.0678    0.0114    1.0249 v u_gate_array.u_time_dist.time_east[22]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                        0.0279    0.0013    1.0282 ^ u_gate_array.u_time_dist.time_east[22]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0782   clock uncertainty
                                 -0.1033    0.9748   library hold time
                                            0.0501   slack (MET)

The time bus enters with a least input delay of zero from the mean clock arrival, and its first register is clocked
0.1 ns later than that mean. The global route repair padded such ends to exactly its 0.05 ns margin, and sign-off
reads the same 0.050 ns. The next step would be a hold margin of its own for the port inputs, or a delay cell on the
time bus's port buffers, which cost about 64 cells.

The worst shift-mode setup path is the 6.25 ns bound on the APB request crossing, +3.296 ns
(``timing/shift/slow_1p08V_125C/setup.rpt``, group ``path delay``):

::

    Startpoint: u_apb.request_addr[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by apb_clk)
    Endpoint: u_config.access_select[4]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         3   71.0661    0.2132    0.5372    0.5372 v u_apb.request_addr[7]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
         1   31.1670    0.2050    0.5465    1.0836 v _086096_/X (sg13g2_or4_1)
         1  147.7513    0.2619    0.2760    1.3597 ^ _086097_/Y (sg13g2_inv_4)
         ...
         1    8.6027    0.1588    0.1971    2.5920 ^ _086111_/Y (sg13g2_nor2_1)
                                  6.2500    6.2500   max_delay
                                 -0.3617    5.8883   library setup time
                                            3.2956   slack (MET)

It is the address decode that the core takes on the synchronized request, and it has half of its bound to spare. The
worst path clocked by the shift clocks has 19.3 ns (a flop into the lockup latch of chain 2, half a shift period).
Nothing needs to change for shift. Should the bound ever bind, the address decode could move to the APB side, ahead
of the request.

Not run in this record: the kit's extra DRC rules, and a drop analysis fed at the chip's TopMetal2 pitch (the IR drop
uses the block's TopMetal1 pin shapes as ideal sources).

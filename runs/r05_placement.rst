Run r05: placement at 20 gates on the committed flow
====================================================

Run r05 took commit f187284 from synthesis through placement and a global route trial (``make place report picture
groute``, 8 threads, 45 s in all). Synthesis gave 95,305 cells with 20,983 registers and 3.604 mm2 of cells and
macros. The floorplan sized the core to 4,807.68 x 1,202.04 um (61.9% at synthesis) and the die to 4,827.84 x
1,224.72 um (5.913 mm2). Placement ended with 122,473 standard cells at 71% utilization, about 9,800 of them tie cells
on the scan data pins that stitching will remove.

Placed timing at the slow corner with ideal clocks, scan flops, 5% derates and 0.19 ns uncertainty:

::

    worst slack max 0.177
    tns max 0.000
    failing endpoints 0

The five worst paths are memory reads into their capture flops (u_filt0 and u_filt1 into s4_filt0 and s4_filt1,
u_mst0 into s6_state0), with +0.177 to +0.187 ns and no logic between the memory output and the flop. They depend on
the clock tree giving each memory its clock early, as the specification plans. The next group is the reset
synchronizer's recovery to the meter age registers, at +0.82 ns.

The global route trial left 8,240 tracks of overflow (Metal2 6,089, Metal3 616, Metal4 1,339, Metal5 196), mostly
vertical in the gaps of the inner macro rows. Detailed routing needs zero, so the floorplan work goes on.

The synthesized netlist keeps the capture registers of the meter configuration's reserved bit 62 beside both
configuration memories (``u_meter.s6_config0[62]`` and ``u_meter.s6_config1[62]``), and the meter's read-back
register ``u_meter.cfg_rdata[62]``, as the review's DR-11 requires.

Not run: the clock tree, hold, detailed routing, and shift-mode timing.

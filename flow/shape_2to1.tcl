# PSFP 2:1 derivative settings

# Floorplan
# The base's core area in a 2:1 core, 7,105 sites by 451 rows
set core_aspect 0.5
set core_size {3410.40 1704.78}
# The pipeline runs west to east. Each way and each filter half faces its twin across the central band, and the four
# meter state memories face each other at its east end around the bucket loop. The other memories take the middle
# rows above their logic, and the counters the outer rows.
# The inner rows' gaps west of the filter halves and between the meter state memories carry the middle rows' data to
# the band, so they are wider, and the outer rows' gaps line up with them. Each 16-bit way stands over the gap west of
# its filter half, so that its data crosses the inner row there rather than around the way's west end.
set macro_extra_gap {
    u_cnt1 40 u_cnt5 40 u_cnt3 40 u_cnt7 40 u_filt0 60 u_filt1 60 u_mst1 40 u_mst3 40 u_way0_w16 65 u_way1_w16 65
}
# The channels take 10 um more than the base's. Channels of 70 and 60 um, which gave the band 100 um more, gained
# little routing room and lost 0.31 ns of setup at global route.
set macro_channel 90.0
# The counters' and configuration memories' routes reach the south rows through the spine.
set spine_width 190.0
set macro_rows {
    N1 R0 {u_cnt0 u_cnt1} {u_cnt2 u_cnt3}
    N2 R0 {u_glist0 u_way0_w16} {u_mcfg0}
    N3 R0 {u_way0_w64 u_filt0} {u_mst0 u_mst1}
    S3 MX {u_way1_w64 u_filt1} {u_mst2 u_mst3}
    S2 MX {u_glist1 u_way1_w16} {u_mcfg1}
    S1 MX {u_cnt4 u_cnt5} {u_cnt6 u_cnt7}
}
# The parser abuts the west edge, the queue manager the east edge and another block the south edge.
set pin_edges {
    left {band_bottom band_top} {desc_*}
    right {band_bottom band_top} {vd_*}
    top {spine_left spine_right} {clk rst_n time_ns*}
    top {rows_east_end core_right} {apb_* scan_* test_mode}
}

# Placement
# The middle rows with their halos are 139 um tall, so a static net's leaf group must stay below that to keep from
# reaching across one.
set static_leaf_span 130.0
# The CAM's entry registers stay in a box at the west end of the central band, where the stream identification's
# pipeline runs. Left to the placer, most of them went north of the inner row, and their key and match nets crossing
# back through the row's gap overflowed it.
set register_boxes {u_stream_id.u_cam.* {60 660 560 1070}}

# Spare cells
# Ten groups on each channel line and eleven on each band line, with the six in the east strip, give the base's 68
# groups on the same logic area.
set spare_group_pitch 341.0
set spare_band_group_pitch 310.0

# Clock tree and global route
# The repair after routing times hold as sign-off does, so the earlier hold repairs on estimated wires need less
# margin than the base's. Lowering them from 0.1 and 0.08 ns took 2,411 cells off the layout.
set hold_margin 0.06
set groute_hold_margin 0.05

# Repair after detailed route
# The extraction takes the kit's cut resistances, which sign-off uses. The flow's extracted hold at the fast corner
# then exceeds sign-off's by at most 0.01 ns at 99.5% of release 1.2's endpoints, so the margin keeps 0.005 ns above
# the target of +0.05 ns.
set extraction_cut_resistance kit
set route_hold_margin 0.055
# A repair buffer on a detour round the west end of an inner row came out 0.02 pF over its load limit.
set route_repair_design 1

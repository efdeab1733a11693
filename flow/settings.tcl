# PSFP flow settings

# Kit views
# The cells come from the flow platform, which is also what sign-off reads. The SRAMs come from the kit, which has
# all four sizes.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_setup $platform_dir/setRC.tcl
# Sign-off's extraction reads about 11% above nominal at the slow corner and 11% below at the fast one.
set slow_rc_scale 1.11
set fast_rc_scale 0.89
set site CoreSite
set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { file join $sram_dir lef $master.lef }]
set slow_macro_libs [lmap master $macro_masters { file join $sram_dir lib ${master}_slow_1p08V_125C.lib }]
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_macro_libs [lmap master $macro_masters { file join $sram_dir lib ${master}_fast_1p32V_m55C.lib }]

# Synthesis
# The platform bars the plain clock gate, the hold cell and the double-drive flop. The scan flops and
# sg13g2_slgcp_1 stay usable, because the scan swap and the clock gate wrapper need them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set core_utilization 0.62
set core_aspect 0.25
set core_margin 10.0
# Core fixed at RTL freeze, sized then from the synthesized area at the utilization and aspect above
set core_size {4822.56 1205.82}
set macro_halo 10.0
set spine_width 150.0
# Rows that face each other across a channel need room for the outer row's pins to escape sideways.
set macro_channel 80.0
# Channels that differ, by the row on whose inner side they lie
set macro_row_channels {}
# Macros block Metal1 to Metal4, so every north-south route passes a gap between two macros of a row.
set macro_gap 50.0
# Gaps up to this width between two macros of a row are kept free of logic. A wider one is room for logic.
set macro_gap_block_width 400.0
# Extra room west of these macros, in the gaps that carry the most north-south routes. The gate refill by u_glist0
# and u_glist1 reads the gate timers in the band through the gaps west of the ways, and the meter logic crosses west
# of the meter configurations.
set macro_extra_gap {u_mcfg0 60 u_mcfg1 60 u_way0_w64 60 u_way1_w64 60 u_way0_w16 40 u_way1_w16 40}
set macro_rows {
    N1 R0 {u_cnt0 u_cnt1 u_cnt2} {u_cnt3 u_glist0}
    N2 R0 {u_mst0 u_mst1 u_mcfg0} {u_filt0 u_way0_w64 u_way0_w16}
    S2 MX {u_mst2 u_mst3 u_mcfg1} {u_filt1 u_way1_w64 u_way1_w16}
    S1 MX {u_cnt4 u_cnt5 u_cnt6} {u_cnt7 u_glist1}
}
# Rows stack from the north and south edges in the order of their number, and the central band lies between the
# last of each.
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# Pins by edge and stretch, in the order of placement
# A stretch runs between two of the floorplan's marks: the spine's sides, the east end of the macro rows, the core's
# sides and the central band's bottom and top. An empty stretch takes the whole edge.
set pin_edges {
    top {rows_east_end core_right} {desc_*}
    top {spine_left spine_right} {clk rst_n}
    bottom {spine_left spine_right} {vd_*}
    right {} {apb_* time_ns* scan_* test_mode}
}

# Scan swap
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_enable_pin SCE
set scan_data_pin SCD
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
set tie_fanout 8

# Scan stitching
set scan_chain_count 8
set scan_in_port scan_in
set scan_out_port scan_out
# The first clock takes most flops. Flops of the others join one chain, with a lockup latch at each change of clock.
set scan_clock_order {clk apb_clk}
set scan_lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI
# Rows of about this height make up the serpentine within each chain's band.
set scan_row_height 40.0
# Within each stretch of this length along a row, the chain takes the flops of one clock gate after another.
set scan_gate_stretch 150.0
# Name fragments of each synchronizer's first stage and of its second stage
set synchronizer_stages {sync.meta[ sync.q[ reset_sync.stages[0] reset_sync.stages[1]}

# Power grid
set rail_width 0.44
set grid_strap_layer Metal5
set grid_strap_width 2.0
set grid_strap_pitch 20.0
set grid_trunk_layer TopMetal1
set grid_trunk_width 5.0
set grid_trunk_pitch 100.0

# Placement
set test_control_ports {scan_en test_mode}
set port_buffer_cell sg13g2_buf_4
# A port needs one of these between it and the logic. The repair after routing buffers any port that has none.
set port_isolation_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
# A denser target keeps the pipeline in the central band, so that fewer cells spill into the outer channels and
# route back through the gaps.
set place_density 0.80
# At 0.75 ns the repair strung buffers on 8,000 nets of eight loads or fewer that had over 1 ns of slack. The
# library's limit is 2.5 ns, and the final stage counts violations of it on the extracted wires.
set repair_max_slew 1.5
set repair_max_fanout 8
# Each leaf of the scan enable and the core reset drives a cluster of up to eight neighbouring pins.
set static_leaf_buffer sg13g2_buf_2
set static_leaf_span 150.0
# Buffers that timing-driven placement put in and that keep this much setup slack are taken out after it.
set placement_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set buffer_removal_slack 1.0
set min_routing_layer Metal2
set max_routing_layer Metal5

# Spare cells
# A group serves a general late fix. The meter cluster holds 1.6 to 3 times what the on-wire charge of revision B
# needs when mapped onto these masters, in one place beside the stage-6 length registers. A strong buffer and a
# diode stand beside each far register that the charge selects on.
set spare_group_cells {
    sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xnor2_1 1
    sg13g2_mux2_2 2 sg13g2_buf_8 1 sg13g2_dlygate4sd1_1 1 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 2
    sg13g2_antennanp 2
}
set spare_cluster_cells {
    sg13g2_inv_2 32 sg13g2_nand2_2 40 sg13g2_nor2_2 16 sg13g2_a21oi_1 32 sg13g2_o21ai_1 20 sg13g2_xnor2_1 10
    sg13g2_mux2_2 4 sg13g2_buf_8 8 sg13g2_dlygate4sd3_1 4 sg13g2_antennanp 8
}
set spare_cluster_anchor u_meter.s6_length
set spare_select_cells {sg13g2_buf_8 1 sg13g2_antennanp 1}
set spare_select_anchors {u_meter.s6_config0[62] u_meter.s6_config1[62] u_meter.s6_desc}
# A change built on spares is synthesized onto the logic masters of the groups and the cluster alone.
set spare_logic_masters {
    sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_2 sg13g2_buf_8
}
# Revision B takes its logic from the meter cluster alone.
set spare_eco_prefix spare_m0_
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_diode_cell sg13g2_antennanp
# Spare tie cells take six inputs, below the fanout limit of 8, so that a fix finds a free constant in every group.
set spare_tie_fanout 6
set spare_group_pitch 300.0
# Pitch of the two lines in a band that is tall enough for two
set spare_band_group_pitch 300.0
set spare_group_width 30.0
set spare_min_band 40.0
set spare_double_line_band 200.0

# Clock tree
set core_clock_net clk
set sram_clock_pin_names {A_CLK B_CLK}
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The library allows a fanout of 8, and the tree is held to it like every other net.
set cts_cluster_size 8
# At 60 um most leaf clusters held two to four registers. Twice that cuts the tree by a third and its skew too.
# Clusters of 200 um with a leaf slew aim of 0.25 ns saved a sixth of the tree, but spread the memories' capture
# flops so that a memory's clock could lead its earliest one by only 0.186 ns, below the clock check's 0.20 ns.
set cts_cluster_diameter 120
# Each SRAM's clock arrives this much ahead of its earliest capture flop, within the tolerance. A buffer of its own
# taps a tree net within reach of its clock pins. Routing moved a memory's lead by -0.13 to +0.15 ns from the tree
# stage's estimate, so the aim keeps the earliest flop's lead above the check's 0.20 ns after a fall of 0.15 ns.
set sram_clock_advance 0.40
set sram_clock_tolerance 0.05
# The latest capture flop's lead is held to this at the tree stage. A counter memory's 32 capture flops spread over
# 0.31 ns, so a lower bound would hold its earliest flop's lead under the aim: with 0.62 ns that lead was 0.309 ns at
# the tree stage and fell to 0.197 ns after routing, below the check's lower bound of 0.20 ns.
set sram_clock_max_lead 0.72
set sram_clock_buffer sg13g2_buf_4
# After routing, a memory whose lead leaves these bounds at a corner is tried on other taps until its slow-corner
# leads lie within the accepted range, which leaves room for the fast corner's smaller leads.
set sram_lead_bounds {slow {0.20 0.75} fast {0.05 0.75}}
set sram_lead_accept {0.28 0.70}
set sram_lead_attempts 5
set sram_lead_rounds 2
set sram_stage_delay 0.12
set sram_wire_delay 0.0003
# Leaves that drive eight registers leave few tree nets with room for a tap. Within 500 um a counter memory's clock
# could lead its earliest capture flop by only 0.164 ns; within 900 um every memory found a tap for 0.267 ns or more.
set sram_tap_reach 900.0
set sram_tap_attempts 12
set cts_setup_margin 0.2
# Hold into the SRAMs needs margin beyond the clock uncertainty
set hold_margin 0.1

# Global route
# Metal2 carries the cells' pin access, so it is derated most where cells stand, and only lightly in the gaps of the
# macro rows, which hold no cells.
set route_layer_adjustments {Metal2 0.1 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set cell_metal2_adjustment 0.4
set groute_setup_margin 0.3
# Hold slack fell by 0.025 ns from the global routes to the extracted wires at the fast corner, and sign-off read
# up to 0.024 ns less than the flow's extraction. The repair after routing mends what this margin leaves short.
set groute_hold_margin 0.08

# Repair after detailed route
# Paths below this setup slack on the extracted wires are repaired a few cells at a time, and only their nets are
# routed again. It keeps 0.05 ns above the target of +0.10 ns at sign-off.
set route_setup_margin 0.15
# Sign-off reads hold on shift paths about 0.022 ns below the flow's extracted figure (0.036 against 0.060 ns at
# release 1.1, and 0.039 against 0.060 ns on a build with a margin of 0.06 ns), so the margin keeps the target of
# +0.05 ns at sign-off.
set route_hold_margin 0.075
set route_repair_rounds 3

# Port budgets
# The constraints count every port budget from one reference register, the one whose clock arrival lies nearest the
# mean at both corners, and choose it as they are read. A stage reads them before it estimates or extracts any wire,
# so the choice is made on bare clock nets. In the final databases, that register clocks 0.016 ns (fast) and
# 0.026 ns (slow) after the mean of the extracted wires in the base, and 0.12 and 0.11 ns after it in the derivative,
# whose flow then read the descriptor inputs' hold 0.12 ns above sign-off, which chooses the register on its own
# extraction. The stages named here (cts, groute, repair, final) read the constraints again once their wires are
# timed. The final stage does, after it has written the layout, and then reads the derivative's descriptor inputs
# within 0.002 ns of sign-off. The repairs keep the choice on bare nets. On the derivative, choosing on the extracted
# wires in the repair after routing found no input below its hold margin, but its hold repair inserted 2,892 cells
# against 2,613 for one endpoint fewer; choosing so in the tree and global route stages as well put hold cells on the
# descriptor inputs, which sign-off reads at +0.066 ns without any, and ended with 314 more hold cells.
set port_reference_stages {final}

# Antennas
set antenna_diode_cell sg13g2_antennanp
set antenna_ratio_margin 10

# Detailed route and fill
# Signal wires start on Metal2, and Metal1 keeps only the cells' own shapes. A Metal1 jog that the router laid 25 nm
# off a clock buffer's output pin left a notch that its own check accepts and the technology's spacing rule does not.
set detail_bottom_layer Metal2
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set extraction_rules $platform_dir/rcx_patterns.rules
# Cut resistances of the extraction: the platform's, as the base's release was built, or the kit's, as sign-off
# extracts. With the platform's, the flow read hold at the fast corner up to 0.078 ns above sign-off on paths between
# gated branches of the tree, because the tree's many vias came out ten times too light.
set extraction_cut_resistance platform
# Sign-off reads the extraction rules as nominal and times the slow corner with their capacitance times 1.12 and the
# fast corner with 0.88, which adds about 0.25 ns to a path of long wires at the slow corner.
set extracted_cap_scale {slow 1.12 fast 0.88}
set layer_map $platform_dir/sg13g2.map
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { file join $sram_dir gds $master.gds }]

# Static IR drop
# The chip's TopMetal2 straps are taken to run east-west over the trunks, each supply at this pitch and the two
# alternating, as in the flow platform's own top grid.
set ir_strap_pitch 75.6
set ir_strap_width 2.2
# Centre of the lowest VDD strap above the block's south edge, with VSS half a pitch higher
set ir_strap_offset 13.6
# Typical corner of sign-off's power and IR checks
set ir_supply_voltage 1.2
set ir_drop_limit 3.0

# Reports
set picture_width 1000
set picture_density_bin 30

# Derivative shapes
# FLOW_SHAPE names a file flow/shape_NAME.tcl whose settings replace the base's for another outline.
if {[info exists ::env(FLOW_SHAPE)] && $::env(FLOW_SHAPE) ne ""} {
    source [file join [file dirname [file normalize [info script]]] shape_$::env(FLOW_SHAPE).tcl]
}

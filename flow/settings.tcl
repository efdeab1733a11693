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
set site CoreSite
set macro_masters {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters { file join $sram_dir lef $master.lef }]
set slow_macro_libs [lmap master $macro_masters { file join $sram_dir lib ${master}_slow_1p08V_125C.lib }]

# Synthesis
# The platform bars the plain clock gate, the hold cell and the double-drive flop. The scan flops and
# sg13g2_slgcp_1 stay usable, because the scan swap and the clock gate wrapper need them.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set core_utilization 0.62
set core_aspect 0.25
set core_margin 10.0
set macro_halo 10.0
set spine_width 150.0
# Rows that face each other across a channel need room for the outer row's pins to escape sideways.
set macro_channel 80.0
# Macros block Metal1 to Metal4, so every north-south route passes a gap between two macros of a row.
set macro_gap 50.0
set macro_rows {
    N1 R0 {u_cnt0 u_cnt1 u_cnt2} {u_cnt3 u_glist0}
    N2 R0 {u_mst0 u_mst1 u_mcfg0} {u_filt0 u_way0_w64 u_way0_w16}
    S2 MX {u_mst2 u_mst3 u_mcfg1} {u_filt1 u_way1_w64 u_way1_w16}
    S1 MX {u_cnt4 u_cnt5 u_cnt6} {u_cnt7 u_glist1}
}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_north_east {desc_*}
set pins_north_spine {clk rst_n}
set pins_south_spine {vd_*}
set pins_east {apb_* time_ns* scan_* test_mode}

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
# A denser target keeps the pipeline in the central band, so that fewer cells spill into the outer channels and
# route back through the gaps.
set place_density 0.80
set repair_max_slew 0.75
set repair_max_fanout 8
set min_routing_layer Metal2
set max_routing_layer Metal5

# Global route
# Metal2 and Metal3 carry the cells' pin access and the rail vias, so they are derated most.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Reports
set picture_width 1000
set picture_density_bin 30

${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/psfp_sync.sv
rtl/psfp_reset_sync.sv
rtl/psfp_clock_gate.sv
rtl/psfp_sram_sp256x64.sv
rtl/psfp_sram_sp256x16.sv
rtl/psfp_sram_sp256x48.sv
rtl/psfp_sram_tp256x32.sv
rtl/psfp_apb.sv
rtl/psfp_config.sv
rtl/psfp_ingress.sv
rtl/psfp_hash.sv
rtl/psfp_cam.sv
rtl/psfp_stream_id.sv
rtl/psfp_filter.sv
rtl/psfp_time_dist.sv
rtl/psfp_gate_timer.sv
rtl/psfp_gate_refill.sv
rtl/psfp_gate_decision.sv
rtl/psfp_gate_array.sv
rtl/psfp_meter.sv
rtl/psfp_verdict.sv
rtl/psfp_counters.sv
rtl/psfp.sv
tests/xcheck_tb.sv

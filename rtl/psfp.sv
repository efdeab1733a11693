// Per-stream filtering and policing

module psfp #(
    parameter int NUM_GATES = 20
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         desc_valid,
    input  logic [135:0] desc_data,
    output logic         desc_ready,

    output logic         vd_valid,
    output logic [2:0]   vd_reason,
    output logic [2:0]   vd_ipv,
    output logic         vd_dei,
    output logic [8:0]   vd_filter,

    input  logic [63:0]  time_ns,

    input  logic         apb_clk,
    input  logic         apb_rst_n,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [15:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    input  logic [3:0]   apb_pstrb,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         test_mode,
    // The scan chains are stitched after placement, which connects these
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    assign scan_out = 8'h00;

    // Resets
    logic core_rst_n;
    logic apb_core_rst_n;

    psfp_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    psfp_reset_sync u_apb_reset_sync (
        .clk       (apb_clk),
        .rst_n     (apb_rst_n),
        .test_mode (test_mode),
        .rst_n_out (apb_core_rst_n)
    );

    // APB crossing
    logic        apb_request;
    logic        apb_request_tag;
    logic [15:2] apb_request_addr;
    logic [31:0] apb_request_wdata;
    logic [3:0]  apb_request_strb;
    logic        apb_request_write;
    logic        core_ack;
    logic        core_ack_tag;
    logic [31:0] core_ack_rdata;
    logic        core_ack_err;
    logic        core_running;

    psfp_apb u_apb (
        .apb_clk       (apb_clk),
        .apb_rst_n     (apb_core_rst_n),
        .scan_en       (scan_en),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .request       (apb_request),
        .request_tag   (apb_request_tag),
        .request_addr  (apb_request_addr),
        .request_wdata (apb_request_wdata),
        .request_strb  (apb_request_strb),
        .request_write (apb_request_write),
        .ack           (core_ack),
        .ack_tag       (core_ack_tag),
        .ack_rdata     (core_ack_rdata),
        .ack_err       (core_ack_err),
        .core_running  (core_running)
    );

    // Configuration
    logic         init_active;
    logic [7:0]   init_addr;
    logic         init_last;
    logic         slot_request;
    logic         s0_valid;
    logic         s0_cfg;
    logic         cfg_write;
    logic [3:0]   cfg_table;
    logic [8:0]   cfg_index;
    logic [127:0] cfg_wdata;
    logic         stream_done;
    logic [79:0]  stream_rdata;
    logic         filter_done;
    logic [47:0]  filter_rdata;
    logic         meter_done;
    logic [127:0] meter_rdata;
    logic         counter_done;
    logic [127:0] counter_rdata;
    logic         gcfg_req;
    logic         gcfg_done;
    logic [127:0] gcfg_rdata;
    logic [27:0]  key_mode;
    logic         gate_late;
    logic         gate_late_clear;
    logic         resync_busy;
    logic [15:0]  step_count;

    psfp_config #(
        .NUM_GATES (NUM_GATES)
    ) u_config (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .apb_request     (apb_request),
        .apb_request_tag (apb_request_tag),
        .apb_addr        (apb_request_addr),
        .apb_wdata       (apb_request_wdata),
        .apb_strb        (apb_request_strb),
        .apb_write       (apb_request_write),
        .ack             (core_ack),
        .ack_tag         (core_ack_tag),
        .ack_rdata       (core_ack_rdata),
        .ack_err         (core_ack_err),
        .core_running    (core_running),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .init_last       (init_last),
        .slot_request    (slot_request),
        .s0_cfg          (s0_cfg),
        .cfg_write       (cfg_write),
        .cfg_table       (cfg_table),
        .cfg_index       (cfg_index),
        .cfg_wdata       (cfg_wdata),
        .stream_done     (stream_done),
        .stream_rdata    (stream_rdata),
        .filter_done     (filter_done),
        .filter_rdata    (filter_rdata),
        .meter_done      (meter_done),
        .meter_rdata     (meter_rdata),
        .counter_done    (counter_done),
        .counter_rdata   (counter_rdata),
        .gate_request    (gcfg_req),
        .gate_done       (gcfg_done),
        .gate_rdata      (gcfg_rdata),
        .key_mode        (key_mode),
        .gate_late       (gate_late),
        .gate_late_clear (gate_late_clear),
        .resync_busy     (resync_busy),
        .step_count      (step_count)
    );

    // Stage 0
    psfp_ingress u_ingress (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .desc_valid   (desc_valid),
        .desc_ready   (desc_ready),
        .init_last    (init_last),
        .slot_request (slot_request),
        .s0_valid     (s0_valid),
        .s0_cfg       (s0_cfg)
    );

    // Stages 0 to 3
    logic        s2_valid;
    logic        s2_cfg;
    logic [8:0]  lookup_handle;
    logic        s3_valid;
    logic        s3_cfg;
    logic [8:0]  s3_handle;
    logic        s3_port_invalid;
    logic [15:0] s3_length;
    logic        s3_dei;
    logic [2:0]  s3_pcp;

    psfp_stream_id u_stream_id (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .key_mode        (key_mode),
        .desc_data       (desc_data),
        .s0_valid        (s0_valid),
        .s0_cfg          (s0_cfg),
        .cfg_write       (cfg_write),
        .cfg_table       (cfg_table),
        .cfg_index       (cfg_index[7:0]),
        .cfg_wdata       (cfg_wdata[79:0]),
        .cfg_done        (stream_done),
        .cfg_rdata       (stream_rdata),
        .s2_valid        (s2_valid),
        .s2_cfg          (s2_cfg),
        .lookup_handle   (lookup_handle),
        .s3_valid        (s3_valid),
        .s3_cfg          (s3_cfg),
        .s3_handle       (s3_handle),
        .s3_port_invalid (s3_port_invalid),
        .s3_length       (s3_length),
        .s3_dei          (s3_dei),
        .s3_pcp          (s3_pcp)
    );

    // Stages 3 to 5
    logic        s4_valid;
    logic        s4_cfg_valid;
    logic [8:0]  s4_handle;
    logic        s4_port_invalid;
    logic        s4_blocked;
    logic [15:0] s4_length;
    logic        s4_dei;
    logic [2:0]  s4_pcp;
    logic        s4_gate_en;
    logic [6:0]  s4_gate_id;
    logic        s4_meter_en;
    logic [8:0]  s4_meter_id;
    logic        s5_sdu_drop;
    logic        s5_charge;

    psfp_filter #(
        .NUM_GATES (NUM_GATES)
    ) u_filter (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .init_active     (init_active),
        .init_addr       (init_addr),
        .s2_valid        (s2_valid),
        .s2_cfg          (s2_cfg),
        .lookup_handle   (lookup_handle),
        .s3_valid        (s3_valid),
        .s3_cfg          (s3_cfg),
        .s3_handle       (s3_handle),
        .s3_port_invalid (s3_port_invalid),
        .s3_length       (s3_length),
        .s3_dei          (s3_dei),
        .s3_pcp          (s3_pcp),
        .cfg_write       (cfg_write),
        .cfg_table       (cfg_table),
        .cfg_index       (cfg_index),
        .cfg_wdata       (cfg_wdata[47:0]),
        .cfg_done        (filter_done),
        .cfg_rdata       (filter_rdata),
        .s4_valid        (s4_valid),
        .s4_cfg_valid    (s4_cfg_valid),
        .s4_handle       (s4_handle),
        .s4_port_invalid (s4_port_invalid),
        .s4_blocked      (s4_blocked),
        .s4_length       (s4_length),
        .s4_dei          (s4_dei),
        .s4_pcp          (s4_pcp),
        .s4_gate_en      (s4_gate_en),
        .s4_gate_id      (s4_gate_id),
        .s4_meter_en     (s4_meter_en),
        .s4_meter_id     (s4_meter_id),
        .s5_sdu_drop     (s5_sdu_drop),
        .s5_charge       (s5_charge)
    );

    // Stream gates
    logic       s7_gate_closed;
    logic       s7_gate_exceeded;
    logic       s7_ipv_valid;
    logic [2:0] s7_ipv;

    psfp_gate_array #(
        .NUM_GATES (NUM_GATES)
    ) u_gate_array (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .time_ns          (time_ns),
        .s4_valid         (s4_valid),
        .s4_gate_en       (s4_gate_en),
        .s4_gate_id       (s4_gate_id),
        .s4_length        (s4_length),
        .s5_charge        (s5_charge),
        .s7_gate_closed   (s7_gate_closed),
        .s7_gate_exceeded (s7_gate_exceeded),
        .s7_ipv_valid     (s7_ipv_valid),
        .s7_ipv           (s7_ipv),
        .gcfg_req         (gcfg_req),
        .gcfg_write       (cfg_write),
        .gcfg_table       (cfg_table),
        .gcfg_index       (cfg_index),
        .gcfg_wdata       (cfg_wdata),
        .gcfg_done        (gcfg_done),
        .gcfg_rdata       (gcfg_rdata),
        .gate_late        (gate_late),
        .gate_late_clear  (gate_late_clear),
        .resync_busy      (resync_busy),
        .step_count       (step_count),
        .init_active      (init_active),
        .init_addr        (init_addr)
    );

    // Flow meters
    logic s7_pre_drop;
    logic s9_metered;
    logic s9_yellow;
    logic s9_red;
    logic s9_drop_yellow;

    // Green is implied by a metered frame that is neither yellow nor red
    /* verilator lint_off PINCONNECTEMPTY */
    psfp_meter u_meter (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .s4_valid       (s4_valid),
        .s4_meter_en    (s4_meter_en),
        .s4_meter_id    (s4_meter_id),
        .s4_length      (s4_length),
        .s4_dei         (s4_dei),
        .s7_pre_drop    (s7_pre_drop),
        .s4_cfg_valid   (s4_cfg_valid),
        .s4_cfg_write   (cfg_write),
        .s4_cfg_table   (cfg_table),
        .s4_cfg_index   (cfg_index),
        .s4_cfg_wdata   (cfg_wdata),
        .cfg_done       (meter_done),
        .cfg_rdata      (meter_rdata),
        .s9_metered     (s9_metered),
        .s9_green       (),
        .s9_yellow      (s9_yellow),
        .s9_red         (s9_red),
        .s9_drop_yellow (s9_drop_yellow),
        .init_active    (init_active),
        .init_addr      (init_addr)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Verdict
    psfp_verdict u_verdict (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .s4_valid         (s4_valid),
        .s4_handle        (s4_handle),
        .s4_port_invalid  (s4_port_invalid),
        .s4_blocked       (s4_blocked),
        .s4_pcp           (s4_pcp),
        .s4_dei           (s4_dei),
        .s5_sdu_drop      (s5_sdu_drop),
        .s7_gate_closed   (s7_gate_closed),
        .s7_gate_exceeded (s7_gate_exceeded),
        .s7_ipv_valid     (s7_ipv_valid),
        .s7_ipv           (s7_ipv),
        .s7_pre_drop      (s7_pre_drop),
        .s9_metered       (s9_metered),
        .s9_yellow        (s9_yellow),
        .s9_red           (s9_red),
        .s9_drop_yellow   (s9_drop_yellow),
        .vd_valid         (vd_valid),
        .vd_reason        (vd_reason),
        .vd_ipv           (vd_ipv),
        .vd_dei           (vd_dei),
        .vd_filter        (vd_filter)
    );

    // Counters
    psfp_counters u_counters (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .vd_valid     (vd_valid),
        .vd_reason    (vd_reason),
        .vd_filter    (vd_filter),
        .s4_cfg_valid (s4_cfg_valid),
        .s4_cfg_write (cfg_write),
        .s4_cfg_table (cfg_table),
        .s4_cfg_index (cfg_index),
        .s4_cfg_wdata (cfg_wdata),
        .cfg_done     (counter_done),
        .cfg_rdata    (counter_rdata),
        .init_active  (init_active),
        .init_addr    (init_addr)
    );

endmodule

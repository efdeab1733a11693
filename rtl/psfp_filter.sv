// Stream filter

module psfp_filter #(
    parameter int NUM_GATES = 64
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        init_active,
    input  logic [7:0]  init_addr,

    // Handle during cycle 3
    input  logic        s2_valid,
    input  logic        s2_cfg,
    input  logic [8:0]  lookup_handle,

    // Stage 3
    input  logic        s3_valid,
    input  logic        s3_cfg,
    input  logic [8:0]  s3_handle,
    input  logic        s3_port_invalid,
    input  logic [15:0] s3_length,
    input  logic        s3_dei,
    input  logic [2:0]  s3_pcp,

    // Configuration operation
    input  logic        cfg_write,
    input  logic [3:0]  cfg_table,
    input  logic [8:0]  cfg_index,
    input  logic [47:0] cfg_wdata,
    output logic        cfg_done,
    output logic [47:0] cfg_rdata,

    // Stage 4
    output logic        s4_valid,
    output logic        s4_cfg_valid,
    output logic [8:0]  s4_handle,
    output logic        s4_port_invalid,
    output logic        s4_blocked,
    output logic [15:0] s4_length,
    output logic        s4_dei,
    output logic [2:0]  s4_pcp,
    output logic        s4_gate_en,
    output logic [6:0]  s4_gate_id,
    output logic        s4_meter_en,
    output logic [8:0]  s4_meter_id,

    // Stage 5
    output logic        s5_sdu_drop,
    output logic        s5_charge
);

    localparam logic [3:0] TABLE_FILTER = 4'd3;

    // Filter access: init, then the slot's operation, else the handle
    // Initialization writes the slot data, which is zero then, because TABLE_DATA resets to zero and no access
    // can write it before initialization ends.
    logic        filter_cfg;
    logic        half_select;
    logic [7:0]  filter_addr;
    logic        filt0_enable;
    logic        filt1_enable;
    logic        filt0_write;
    logic        filt1_write;
    logic [47:0] filt0_rdata;
    logic [47:0] filt1_rdata;

    assign filter_cfg   = s2_cfg && cfg_table == TABLE_FILTER;
    assign half_select  = filter_cfg ? cfg_index[8] : lookup_handle[8];
    assign filter_addr  = init_active ? init_addr : (filter_cfg ? cfg_index[7:0] : lookup_handle[7:0]);
    assign filt0_enable = init_active || ((s2_valid || filter_cfg) && !half_select);
    assign filt1_enable = init_active || ((s2_valid || filter_cfg) && half_select);
    assign filt0_write  = init_active || (filter_cfg && cfg_write && !half_select);
    assign filt1_write  = init_active || (filter_cfg && cfg_write && half_select);

    psfp_sram_sp256x48 u_filt0 (
        .clk    (clk),
        .enable (filt0_enable),
        .write  (filt0_write),
        .addr   (filter_addr),
        .wdata  (cfg_wdata),
        .rdata  (filt0_rdata)
    );

    psfp_sram_sp256x48 u_filt1 (
        .clk    (clk),
        .enable (filt1_enable),
        .write  (filt1_write),
        .addr   (filter_addr),
        .wdata  (cfg_wdata),
        .rdata  (filt1_rdata)
    );

    // Stage 4, both halves straight from the macro pins
    logic [47:0] s4_filt0;
    logic [47:0] s4_filt1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid     <= 1'b0;
            s4_cfg_valid <= 1'b0;
        end else begin
            s4_valid     <= s3_valid;
            s4_cfg_valid <= s3_cfg;
        end
    end

    always_ff @(posedge clk) begin
        s4_filt0        <= filt0_rdata;
        s4_filt1        <= filt1_rdata;
        s4_handle       <= s3_handle;
        s4_port_invalid <= s3_port_invalid;
        s4_length       <= s3_length;
        s4_dei          <= s3_dei;
        s4_pcp          <= s3_pcp;
    end

    // Check the gate number in both halves, ahead of the select
    logic gate_exists0;
    logic gate_exists1;

    assign gate_exists0 = 32'(s4_filt0[6:0]) < NUM_GATES;
    assign gate_exists1 = 32'(s4_filt1[6:0]) < NUM_GATES;

    // Select the entry of the descriptor's half
    logic [34:0] entry;
    logic [15:0] max_sdu;

    assign entry       = s4_handle[8] ? s4_filt1[34:0] : s4_filt0[34:0];
    assign max_sdu     = entry[33:18];
    assign s4_blocked  = entry[34];
    assign s4_gate_id  = entry[6:0];
    assign s4_gate_en  = s4_valid && entry[7] && (s4_handle[8] ? gate_exists1 : gate_exists0);
    assign s4_meter_id = entry[16:8];
    assign s4_meter_en = s4_valid && entry[17];

    // Return the slot's table read
    assign cfg_done  = s4_cfg_valid && cfg_table == TABLE_FILTER;
    assign cfg_rdata = cfg_index[8] ? s4_filt1 : s4_filt0;

    // SDU check
    logic sdu_over;

    assign sdu_over = max_sdu != 16'd0 && s4_length > max_sdu;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_charge <= 1'b0;
        end else begin
            s5_charge <= s4_valid && !s4_port_invalid && !s4_blocked && !sdu_over;
        end
    end

    always_ff @(posedge clk) begin
        s5_sdu_drop <= s4_valid && sdu_over;
    end

endmodule

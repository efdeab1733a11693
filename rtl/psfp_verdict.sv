// Verdict

module psfp_verdict (
    input  logic       clk,
    input  logic       rst_n,

    // Stage 4 descriptor
    input  logic       s4_valid,
    input  logic [8:0] s4_handle,
    input  logic       s4_port_invalid,
    input  logic       s4_blocked,
    input  logic [2:0] s4_pcp,
    input  logic       s4_dei,

    // Stage 5 SDU check
    input  logic       s5_sdu_drop,

    // Stage 7 gate
    input  logic       s7_gate_closed,
    input  logic       s7_gate_exceeded,
    input  logic       s7_ipv_valid,
    input  logic [2:0] s7_ipv,
    output logic       s7_pre_drop,

    // Stage 9 meter
    input  logic       s9_metered,
    input  logic       s9_yellow,
    input  logic       s9_red,
    input  logic       s9_drop_yellow,

    // Verdict
    output logic       vd_valid,
    output logic [2:0] vd_reason,
    output logic [2:0] vd_ipv,
    output logic       vd_dei,
    output logic [8:0] vd_filter
);

    localparam logic [2:0] REASON_PASS         = 3'd0;
    localparam logic [2:0] REASON_BLOCKED      = 3'd1;
    localparam logic [2:0] REASON_SDU          = 3'd2;
    localparam logic [2:0] REASON_GATE_CLOSED  = 3'd3;
    localparam logic [2:0] REASON_GATE_OCTETS  = 3'd4;
    localparam logic [2:0] REASON_METER_RED    = 3'd5;
    localparam logic [2:0] REASON_METER_YELLOW = 3'd6;
    localparam logic [2:0] REASON_PORT_INVALID = 3'd7;

    // Valid chain
    logic s5_valid;
    logic s6_valid;
    logic s7_valid;
    logic s8_valid;
    logic s9_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
            s9_valid <= 1'b0;
            vd_valid <= 1'b0;
        end else begin
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
            s9_valid <= s8_valid;
            vd_valid <= s9_valid;
        end
    end

    // Stages 5 and 6
    logic [8:0] s5_handle;
    logic       s5_port_invalid;
    logic       s5_blocked;
    logic [2:0] s5_pcp;
    logic       s5_dei;
    logic [8:0] s6_handle;
    logic       s6_port_invalid;
    logic       s6_blocked;
    logic       s6_sdu_drop;
    logic [2:0] s6_pcp;
    logic       s6_dei;

    always_ff @(posedge clk) begin
        s5_handle       <= s4_handle;
        s5_port_invalid <= s4_port_invalid;
        s5_blocked      <= s4_blocked;
        s5_pcp          <= s4_pcp;
        s5_dei          <= s4_dei;
        s6_handle       <= s5_handle;
        s6_port_invalid <= s5_port_invalid;
        s6_blocked      <= s5_blocked;
        s6_sdu_drop     <= s5_sdu_drop;
        s6_pcp          <= s5_pcp;
        s6_dei          <= s5_dei;
    end

    // Stage 7: reasons known before the gate
    logic [2:0] early_reason;
    logic [8:0] s7_handle;
    logic [2:0] s7_early_reason;
    logic [2:0] s7_pcp;
    logic       s7_dei;

    always_comb begin
        if (s6_port_invalid) begin
            early_reason = REASON_PORT_INVALID;
        end else if (s6_blocked) begin
            early_reason = REASON_BLOCKED;
        end else if (s6_sdu_drop) begin
            early_reason = REASON_SDU;
        end else begin
            early_reason = REASON_PASS;
        end
    end

    always_ff @(posedge clk) begin
        s7_handle       <= s6_handle;
        s7_early_reason <= early_reason;
        s7_pcp          <= s6_pcp;
        s7_dei          <= s6_dei;
    end

    // Stage 8: add the gate and tell the meter
    logic [2:0] gate_reason;
    logic [8:0] s8_handle;
    logic [2:0] s8_reason;
    logic [2:0] s8_ipv;
    logic       s8_dei;

    assign s7_pre_drop = s7_early_reason != REASON_PASS || s7_gate_closed || s7_gate_exceeded;

    always_comb begin
        if (s7_early_reason != REASON_PASS) begin
            gate_reason = s7_early_reason;
        end else if (s7_gate_closed) begin
            gate_reason = REASON_GATE_CLOSED;
        end else if (s7_gate_exceeded) begin
            gate_reason = REASON_GATE_OCTETS;
        end else begin
            gate_reason = REASON_PASS;
        end
    end

    always_ff @(posedge clk) begin
        s8_handle <= s7_handle;
        s8_reason <= gate_reason;
        s8_ipv    <= s7_ipv_valid ? s7_ipv : s7_pcp;
        s8_dei    <= s7_dei;
    end

    // Stage 9
    logic [8:0] s9_handle;
    logic [2:0] s9_reason;
    logic [2:0] s9_ipv;
    logic       s9_dei;

    always_ff @(posedge clk) begin
        s9_handle <= s8_handle;
        s9_reason <= s8_reason;
        s9_ipv    <= s8_ipv;
        s9_dei    <= s8_dei;
    end

    // Stage 10: add the meter colour
    logic [2:0] final_reason;

    always_comb begin
        if (s9_reason != REASON_PASS) begin
            final_reason = s9_reason;
        end else if (s9_metered && s9_red) begin
            final_reason = REASON_METER_RED;
        end else if (s9_metered && s9_yellow && s9_drop_yellow) begin
            final_reason = REASON_METER_YELLOW;
        end else begin
            final_reason = REASON_PASS;
        end
    end

    always_ff @(posedge clk) begin
        vd_reason <= final_reason;
        vd_ipv    <= s9_ipv;
        vd_dei    <= s9_dei || (s9_metered && s9_yellow);
        vd_filter <= s9_handle;
    end

endmodule

// Gate status select and octet budget

module psfp_gate_decision #(
    parameter int NUM_GATES = 64
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // Descriptor
    input  logic                    s4_valid,
    input  logic                    s4_gate_en,
    input  logic [6:0]              s4_gate_id,
    input  logic [15:0]             s4_length,
    input  logic                    s5_charge,

    // Gate status, budgets and entry changes of every gate
    input  logic [NUM_GATES*23-1:0] gate_status,
    input  logic [NUM_GATES*17-1:0] gate_used,
    input  logic [NUM_GATES-1:0]    changed_now,
    input  logic [NUM_GATES-1:0]    changed_delay1,
    input  logic [NUM_GATES-1:0]    changed_delay2,
    input  logic [NUM_GATES-1:0]    changed_delay3,

    // Budget write
    output logic                    used_write,
    output logic [6:0]              used_gate,
    output logic [16:0]             used_value,

    // Result
    output logic                    s7_gate_closed,
    output logic                    s7_gate_exceeded,
    output logic                    s7_ipv_valid,
    output logic [2:0]              s7_ipv
);

    localparam int GROUPS = (NUM_GATES + 15) / 16;
    localparam int WIDTH  = 44;

    // Pack the view of each gate. The budget registers take a write and an
    // entry-change reset one edge after the loop, at edge 8. The four reset
    // bits tell which resets land at edges 5 to 8, so the loop can rebuild the
    // budget from the view of edge 4.
    logic [WIDTH-1:0] view [GROUPS*16];

    for (genvar g = 0; g < GROUPS * 16; g++) begin : g_view
        if (g < NUM_GATES) begin : g_real
            assign view[g] = {changed_now[g],
                              changed_now[g] | changed_delay1[g],
                              changed_now[g] | changed_delay1[g] | changed_delay2[g],
                              changed_now[g] | changed_delay1[g] | changed_delay2[g] | changed_delay3[g],
                              gate_used[g*17 +: 17],
                              gate_status[g*23 +: 23]};
        end else begin : g_pad
            assign view[g] = '0;
        end
    end

    // Level 1 select within groups of sixteen
    logic [WIDTH-1:0] group_view [GROUPS];
    logic             s5_valid;
    logic [6:0]       s5_gate_id;
    logic [15:0]      s5_length;

    for (genvar j = 0; j < GROUPS; j++) begin : g_level1
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_view[j] <= '0;
            end else begin
                group_view[j] <= view[j*16 + 32'(s4_gate_id[3:0])];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid   <= 1'b0;
            s5_gate_id <= 7'd0;
            s5_length  <= 16'd0;
        end else begin
            s5_valid   <= s4_valid && s4_gate_en;
            s5_gate_id <= s4_gate_id;
            s5_length  <= s4_length;
        end
    end

    // Level 2 select across groups
    logic [WIDTH-1:0] picked;
    logic [2:0]       group_index;

    assign group_index = s5_gate_id[6:4];

    always_comb begin
        picked = '0;
        for (int j = 0; j < GROUPS; j++) begin
            if (32'(group_index) == j) begin
                picked = group_view[j];
            end
        end
    end

    logic        s6_valid;
    logic        s6_charge;
    logic [6:0]  s6_gate_id;
    logic [15:0] s6_length;
    logic        s6_running;
    logic        s6_open;
    logic        s6_ipv_valid;
    logic [2:0]  s6_ipv;
    logic [16:0] s6_limit;
    logic [16:0] s6_used;
    logic        s6_reset_8;
    logic        s6_reset_78;
    logic        s6_reset_678;
    logic        s6_reset_5678;
    logic        s6_same1;
    logic        s6_same2;
    logic        s6_same3;
    logic [17:0] s6_headroom;

    // Write history of the three older descriptors
    logic        write1_valid;
    logic [6:0]  write1_gate;
    logic [16:0] write1_value;
    logic        write2_valid;
    logic [6:0]  write2_gate;
    logic [16:0] write2_value;
    logic [16:0] write3_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid     <= 1'b0;
            s6_charge    <= 1'b0;
            s6_gate_id   <= 7'd0;
            s6_length    <= 16'd0;
            s6_running   <= 1'b0;
            s6_open      <= 1'b0;
            s6_ipv_valid <= 1'b0;
            s6_ipv       <= 3'd0;
            s6_limit     <= 17'd0;
            s6_used      <= 17'd0;
            s6_reset_8    <= 1'b0;
            s6_reset_78   <= 1'b0;
            s6_reset_678  <= 1'b0;
            s6_reset_5678 <= 1'b0;
            s6_same1      <= 1'b0;
            s6_same2      <= 1'b0;
            s6_same3      <= 1'b0;
            s6_headroom   <= 18'd0;
        end else begin
            s6_valid     <= s5_valid;
            s6_charge    <= s5_charge;
            s6_gate_id   <= s5_gate_id;
            s6_length    <= s5_length;
            s6_running   <= picked[0];
            s6_open      <= picked[1];
            s6_ipv_valid <= picked[2];
            s6_ipv       <= picked[5:3];
            s6_limit     <= picked[22:6];
            s6_used      <= picked[39:23];
            s6_reset_5678 <= picked[40];
            s6_reset_678  <= picked[41];
            s6_reset_78   <= picked[42];
            s6_reset_8    <= picked[43];
            s6_same1      <= s6_valid && s6_gate_id == s5_gate_id;
            s6_same2      <= write1_valid && write1_gate == s5_gate_id;
            s6_same3      <= write2_valid && write2_gate == s5_gate_id;
            s6_headroom   <= {1'b0, picked[22:6]} - {2'b0, s5_length};
        end
    end

    // Rebuild the budget from the writes of the three older descriptors. The
    // gate matches are found a cycle early to keep the loop short.
    logic [16:0] used_base;

    always_comb begin
        if (s6_same1) begin
            used_base = s6_reset_8 ? 17'd0 : write1_value;
        end else if (s6_same2) begin
            used_base = s6_reset_78 ? 17'd0 : write2_value;
        end else if (s6_same3) begin
            used_base = s6_reset_678 ? 17'd0 : write3_value;
        end else begin
            used_base = s6_reset_5678 ? 17'd0 : s6_used;
        end
    end

    // Check and charge the budget
    logic [16:0] used_sum;
    logic        limited;
    logic        exceeded;
    logic        charge;

    assign used_sum = used_base + {1'b0, s6_length};
    assign limited  = s6_valid && s6_running && s6_open && s6_limit != 17'd0;
    assign exceeded = limited && (s6_headroom[17] || {1'b0, used_base} > s6_headroom);
    assign charge   = limited && s6_charge && !exceeded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1_valid <= 1'b0;
            write1_gate  <= 7'd0;
            write1_value <= 17'd0;
            write2_valid <= 1'b0;
            write2_gate  <= 7'd0;
            write2_value <= 17'd0;
            write3_value <= 17'd0;
        end else begin
            write1_valid <= s6_valid;
            write1_gate  <= s6_gate_id;
            write1_value <= charge ? used_sum : used_base;
            write2_valid <= write1_valid;
            write2_gate  <= write1_gate;
            write2_value <= write1_value;
            write3_value <= write2_value;
        end
    end

    assign used_write = write1_valid;
    assign used_gate  = write1_gate;
    assign used_value = write1_value;

    // Verdict inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_gate_closed   <= 1'b0;
            s7_gate_exceeded <= 1'b0;
            s7_ipv_valid     <= 1'b0;
            s7_ipv           <= 3'd0;
        end else begin
            s7_gate_closed   <= s6_valid && s6_running && !s6_open;
            s7_gate_exceeded <= exceeded;
            s7_ipv_valid     <= s6_valid && s6_running && s6_ipv_valid;
            s7_ipv           <= (s6_valid && s6_running && s6_ipv_valid) ? s6_ipv : 3'd0;
        end
    end

endmodule

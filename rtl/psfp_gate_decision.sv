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
    logic [WIDTH-1:0] view [NUM_GATES];

    for (genvar g = 0; g < NUM_GATES; g++) begin : g_view
        assign view[g] = {changed_now[g],
                          changed_now[g] | changed_delay1[g],
                          changed_now[g] | changed_delay1[g] | changed_delay2[g],
                          changed_now[g] | changed_delay1[g] | changed_delay2[g] | changed_delay3[g],
                          gate_used[g*17 +: 17],
                          gate_status[g*23 +: 23]};
    end

    // Level 1 select within groups of sixteen
    logic [15:0]       s4_low;
    logic [WIDTH-1:0]  group_view [GROUPS];
    logic              s5_valid;
    logic [6:0]        s5_gate_id;
    logic [GROUPS-1:0] s5_group;
    logic [15:0]       s5_length;

    always_comb begin
        for (int k = 0; k < 16; k++) begin
            s4_low[k] = 32'(s4_gate_id[3:0]) == k;
        end
    end

    for (genvar j = 0; j < GROUPS; j++) begin : g_level1
        logic [WIDTH-1:0] gathered;

        always_comb begin
            gathered = '0;
            for (int k = 0; k < 16; k++) begin
                if (j * 16 + k < NUM_GATES) begin
                    gathered = gathered | ({WIDTH{s4_low[k]}} & view[j*16 + k]);
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_view[j] <= '0;
            end else begin
                group_view[j] <= gathered;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid   <= 1'b0;
            s5_gate_id <= 7'd0;
            s5_group   <= '0;
            s5_length  <= 16'd0;
        end else begin
            s5_valid   <= s4_valid && s4_gate_en;
            s5_gate_id <= s4_gate_id;
            s5_length  <= s4_length;
            for (int j = 0; j < GROUPS; j++) begin
                s5_group[j] <= 32'(s4_gate_id[6:4]) == j;
            end
        end
    end

    // Level 2 select across groups
    logic [WIDTH-1:0] picked;

    always_comb begin
        picked = '0;
        for (int j = 0; j < GROUPS; j++) begin
            picked = picked | ({WIDTH{s5_group[j]}} & group_view[j]);
        end
    end

    // Write history of the three older descriptors
    logic        write1_valid;
    logic [6:0]  write1_gate;
    logic [16:0] write1_value;
    logic        write2_valid;
    logic [6:0]  write2_gate;
    logic [16:0] write2_value;

    // Take the budget of the second or third older descriptor, or of the
    // view, a cycle early. Only the nearest descriptor stays in the loop.
    logic        same2;
    logic        same3;
    logic [16:0] other_base;

    assign same2 = write1_valid && write1_gate == s5_gate_id;
    assign same3 = write2_valid && write2_gate == s5_gate_id;

    always_comb begin
        if (same2) begin
            other_base = picked[42] ? 17'd0 : write1_value;
        end else if (same3) begin
            other_base = picked[41] ? 17'd0 : write2_value;
        end else begin
            other_base = picked[40] ? 17'd0 : picked[39:23];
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
    logic        s6_limited;
    logic        s6_reset;
    logic        s6_same1;
    logic [16:0] s6_other_base;
    logic [17:0] s6_headroom;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid      <= 1'b0;
            s6_charge     <= 1'b0;
            s6_gate_id    <= 7'd0;
            s6_length     <= 16'd0;
            s6_running    <= 1'b0;
            s6_open       <= 1'b0;
            s6_ipv_valid  <= 1'b0;
            s6_ipv        <= 3'd0;
            s6_limited    <= 1'b0;
            s6_reset      <= 1'b0;
            s6_same1      <= 1'b0;
            s6_other_base <= 17'd0;
            s6_headroom   <= 18'd0;
        end else begin
            s6_valid      <= s5_valid;
            s6_charge     <= s5_charge;
            s6_gate_id    <= s5_gate_id;
            s6_length     <= s5_length;
            s6_running    <= picked[0];
            s6_open       <= picked[1];
            s6_ipv_valid  <= picked[2];
            s6_ipv        <= picked[5:3];
            s6_limited    <= s5_valid && picked[0] && picked[1] && picked[22:6] != 17'd0;
            s6_reset      <= picked[43];
            s6_same1      <= s6_valid && s6_gate_id == s5_gate_id;
            s6_other_base <= other_base;
            s6_headroom   <= {1'b0, picked[22:6]} - {2'b0, s5_length};
        end
    end

    // Check and charge the budget
    logic [16:0] near_sum;
    logic        near_exceed;
    logic [16:0] other_sum;
    logic        other_exceed;
    logic [16:0] used_base;
    logic [16:0] used_sum;
    logic        exceed;
    logic        exceeded;
    logic        charge;

    assign near_sum     = write1_value + {1'b0, s6_length};
    assign near_exceed  = write1_value > s6_headroom[16:0];
    assign other_sum    = s6_other_base + {1'b0, s6_length};
    assign other_exceed = s6_other_base > s6_headroom[16:0];

    always_comb begin
        if (s6_same1 && !s6_reset) begin
            used_base = write1_value;
            used_sum  = near_sum;
            exceed    = near_exceed;
        end else if (s6_same1) begin
            used_base = 17'd0;
            used_sum  = {1'b0, s6_length};
            exceed    = 1'b0;
        end else begin
            used_base = s6_other_base;
            used_sum  = other_sum;
            exceed    = other_exceed;
        end
    end

    assign exceeded = s6_limited && (s6_headroom[17] || exceed);
    assign charge   = s6_limited && s6_charge && !exceeded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1_valid <= 1'b0;
            write1_gate  <= 7'd0;
            write1_value <= 17'd0;
            write2_valid <= 1'b0;
            write2_gate  <= 7'd0;
            write2_value <= 17'd0;
        end else begin
            write1_valid <= s6_valid;
            write1_gate  <= s6_gate_id;
            write1_value <= charge ? used_sum : used_base;
            write2_valid <= write1_valid;
            write2_gate  <= write1_gate;
            write2_value <= write1_value;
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

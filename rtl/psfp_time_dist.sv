// Time entry and distribution

module psfp_time_dist #(
    parameter int LEAVES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic [63:0]          time_ns,
    output logic [63:0]          time_full,
    output logic                 step_early,
    output logic [15:0]          step_count,
    output logic [LEAVES*32-1:0] leaf_now,
    output logic [LEAVES-1:0]    leaf_step
);

    localparam int BRANCHES = (LEAVES + 3) / 4;

    // Sample at the east edge
    logic [63:0] time_east;
    logic [63:0] time_prev;
    logic [1:0]  primed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_east <= 64'd0;
            time_prev <= 64'd0;
            primed    <= 2'd0;
        end else begin
            time_east <= time_ns;
            time_prev <= time_east;
            primed    <= {primed[0], 1'b1};
        end
    end

    assign time_full = time_east;

    // Split the advance check at bit 16 to avoid a 64-bit subtract. A
    // normal advance leaves the upper bits equal, or one higher when the
    // lower sixteen bits wrap.
    logic [16:0] low_advance;
    logic        low_normal;
    logic        low_wrap;
    logic        high_same;
    logic        high_next;
    logic        trunk_primed;
    logic [31:0] trunk_now;

    assign low_advance = {1'b0, time_east[15:0]} - {1'b0, time_prev[15:0]};

    // Check that the upper bits went up by one without a carry chain. The
    // bits that differ must run from bit 16 up, and the new value must be
    // zero in that run except at its top.
    logic [48:0] high_differ;
    logic [47:0] high_bit_fits;

    assign high_differ = {1'b0, time_east[63:16] ^ time_prev[63:16]};

    always_comb begin
        for (int i = 0; i < 48; i++) begin
            high_bit_fits[i] = (high_differ[i] || !high_differ[i + 1])
                            && (!high_differ[i] || time_east[16 + i] == !high_differ[i + 1]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trunk_now    <= 32'd0;
            trunk_primed <= 1'b0;
            low_normal   <= 1'b0;
            low_wrap     <= 1'b0;
            high_same    <= 1'b0;
            high_next    <= 1'b0;
        end else begin
            trunk_now    <= time_east[31:0];
            trunk_primed <= primed[1];
            low_normal   <= low_advance[15:4] == 12'd0 && low_advance[3:0] >= 4'd4 && low_advance[3:0] <= 4'd9;
            low_wrap     <= low_advance[16];
            high_same    <= high_differ == 49'd0;
            high_next    <= high_differ[0] && &high_bit_fits;
        end
    end

    logic step_found;

    assign step_found = trunk_primed && !(low_normal && (low_wrap ? high_next : high_same));

    // Count steps
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_early <= 1'b0;
            step_count <= 16'd0;
        end else begin
            step_early <= step_found;
            if (step_early) begin
                step_count <= step_count + 16'd1;
            end
        end
    end

    // Branch copies, where the step flag is finished
    logic [31:0] branch_now [BRANCHES];
    logic        branch_step [BRANCHES];

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                branch_now[b]  <= 32'd0;
                branch_step[b] <= 1'b0;
            end else begin
                branch_now[b]  <= trunk_now;
                branch_step[b] <= step_found;
            end
        end
    end

    // Leaf copies, one per eight gates
    for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                leaf_now[l*32 +: 32] <= 32'd0;
                leaf_step[l]         <= 1'b0;
            end else begin
                leaf_now[l*32 +: 32] <= branch_now[l / 4];
                leaf_step[l]         <= branch_step[l / 4];
            end
        end
    end

endmodule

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

    // Detect steps
    logic [63:0] advance;
    logic        normal_advance;
    logic [31:0] trunk_now;
    logic        trunk_step;

    assign advance        = time_east - time_prev;
    assign normal_advance = advance[63:4] == 60'd0 && advance[3:0] >= 4'd4 && advance[3:0] <= 4'd9;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trunk_now  <= 32'd0;
            trunk_step <= 1'b0;
            step_count <= 16'd0;
        end else begin
            trunk_now  <= time_east[31:0];
            trunk_step <= primed[1] && !normal_advance;
            if (trunk_step) begin
                step_count <= step_count + 16'd1;
            end
        end
    end

    assign step_early = trunk_step;

    // Branch copies
    logic [31:0] branch_now [BRANCHES];
    logic        branch_step [BRANCHES];

    for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                branch_now[b]  <= 32'd0;
                branch_step[b] <= 1'b0;
            end else begin
                branch_now[b]  <= trunk_now;
                branch_step[b] <= trunk_step;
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

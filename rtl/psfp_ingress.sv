// Ingress register

module psfp_ingress (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         desc_valid,
    input  logic [135:0] desc_data,
    output logic         desc_ready,

    // Slot for a configuration operation
    input  logic         core_ready,
    input  logic         slot_request,
    input  logic         slot_force,
    output logic         slot_take,

    // Stage 0
    output logic         s0_valid,
    output logic         s0_cfg,
    output logic [135:0] s0_desc
);

    logic accept;

    // Drop ready for the one forced cycle
    assign desc_ready = core_ready && !slot_force;
    assign accept     = desc_valid && desc_ready;
    assign slot_take  = slot_request && !accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_cfg   <= 1'b0;
        end else begin
            s0_valid <= accept;
            s0_cfg   <= slot_take;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            s0_desc <= desc_data;
        end
    end

endmodule

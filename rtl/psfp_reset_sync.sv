// Reset synchronizer

module psfp_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic [1:0] stages;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= 2'b00;
        end else begin
            stages <= {stages[0], 1'b1};
        end
    end

    // Hold the reset off in test mode
    assign rst_n_out = stages[1] | test_mode;

endmodule

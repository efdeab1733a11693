// Descriptor handshake and slot

module psfp_ingress (
    input  logic clk,
    input  logic rst_n,

    input  logic desc_valid,
    output logic desc_ready,

    // Last initialization cycle, and a slot request held until s0_cfg
    input  logic init_last,
    input  logic slot_request,

    // Stage 0
    output logic s0_valid,
    output logic s0_cfg
);

    // Keep a copy of the core's ready state here, beside the descriptor pins, and count the wait for a slot
    // here too. The configuration registers sit far from the pins, and desc_valid has only a few nanoseconds
    // left after its input delay.
    logic       ready;
    logic       slot_force;
    logic [5:0] slot_wait;
    logic       accept;
    logic       slot_take;
    logic       slot_waiting;

    // Drop ready for the one forced cycle
    assign desc_ready = ready && !slot_force;
    assign accept     = desc_valid && desc_ready;

    // Take one slot for each request. The request is still up in the cycle after the slot, while s0_cfg reaches
    // the configuration.
    assign slot_take    = slot_request && !s0_cfg && !accept;
    assign slot_waiting = slot_request && !s0_cfg && accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            s0_valid   <= 1'b0;
            s0_cfg     <= 1'b0;
            slot_force <= 1'b0;
        end else begin
            ready      <= ready || init_last;
            s0_valid   <= accept;
            s0_cfg     <= slot_take;
            slot_force <= slot_waiting && slot_wait == 6'd63;
        end
    end

    // Force a slot after 64 cycles without one
    always_ff @(posedge clk) begin
        slot_wait <= slot_waiting ? slot_wait + 6'd1 : 6'd0;
    end

endmodule

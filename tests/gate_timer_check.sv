// Gate timer properties

module psfp_gate_timer_check (
    input logic         clk,
    input logic         rst_n,
    input logic         scan_en,
    input logic         step,
    input logic         pend_write,
    input logic         pend_armed,
    input logic         change_valid,
    input logic         change_far,
    input logic         change_reached,
    input logic         sched_request_pend,
    input logic [115:0] oper_schedule,
    input logic         setup_first,
    input logic [21:0]  current,
    input logic [8:0]   index,
    input logic [47:0]  oper_first
);

    logic         started = 1'b0;
    logic         far_due = 1'b0;
    logic         far_wake = 1'b0;
    logic [115:0] oper_before;

    // Start in reset and stay in mission mode, since shifting loads every gated register
    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (!scan_en);
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Sample the far change time of an armed schedule before each edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            far_due  <= 1'b0;
            far_wake <= 1'b0;
        end else begin
            far_due  <= pend_armed && change_valid && change_far && !step && !pend_write;
            far_wake <= pend_armed && change_valid && change_far && !step && !pend_write && change_reached;
        end
    end

    always_ff @(posedge clk) begin
        oper_before <= oper_schedule;
    end

    always_comb begin
        // A far change time never starts the pending schedule, and once reached it asks for the next step
        if (rst_n && far_due) begin
            assert (pend_armed);
            assert (oper_schedule == oper_before);
        end
        if (rst_n && far_wake) begin
            assert (sched_request_pend && !change_valid);
        end

        // The set-up step of a cycle reloads the entry that the gate already shows
        if (setup_first) begin
            assert (current == oper_first[47:26]);
            assert (index == 9'd0);
        end
    end

endmodule

bind psfp_gate_timer psfp_gate_timer_check u_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .step               (step),
    .pend_write         (pend_write),
    .pend_armed         (pend_armed),
    .change_valid       (change_valid),
    .change_far         (change_far),
    .change_reached     (change_reached),
    .sched_request_pend (sched_request_pend),
    .oper_schedule      (oper_schedule),
    .setup_first        (setup_first),
    .current            (current),
    .index              (index),
    .oper_first         (oper_first)
);

// Clock gate cell for the proof, a latch that is open while the clock is low and an AND
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) begin
            enable = GATE || SCE;
        end
    end

    assign GCLK = CLK && enable;

endmodule

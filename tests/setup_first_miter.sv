// Gate timer miter for mutant 102

module psfp_setup_first_miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [31:0]  now,
    input  logic         step,
    input  logic         pend_write,
    input  logic [63:0]  pend_base_in,
    input  logic [31:0]  pend_cycle_in,
    input  logic [8:0]   pend_start_in,
    input  logic [9:0]   pend_length_in,
    input  logic         pend_arm_in,
    input  logic         refill_hit,
    input  logic [8:0]   refill_return_addr,
    input  logic [47:0]  refill_data,
    input  logic         sched_take_oper,
    input  logic         sched_take_pend,
    input  logic         sched_done_oper,
    input  logic         sched_done_pend,
    input  logic [31:0]  sched_time,
    input  logic         sched_far,
    output logic         outputs_equal
);

    // Core reset behind its synchronizer
    logic core_rst_n;

    psfp_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // Both gate timers on the same inputs, the second without the reset of setup_first
    logic [269:0] reference_out;
    logic [269:0] mutant_out;

    psfp_gate_timer u_reference (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .now                (now),
        .step               (step),
        .pend_write         (pend_write),
        .pend_base_in       (pend_base_in),
        .pend_cycle_in      (pend_cycle_in),
        .pend_start_in      (pend_start_in),
        .pend_length_in     (pend_length_in),
        .pend_arm_in        (pend_arm_in),
        .refill_request     (reference_out[0]),
        .refill_addr        (reference_out[9:1]),
        .refill_hit         (refill_hit),
        .refill_return_addr (refill_return_addr),
        .refill_data        (refill_data),
        .sched_request_oper (reference_out[10]),
        .sched_request_pend (reference_out[11]),
        .sched_take_oper    (sched_take_oper),
        .sched_take_pend    (sched_take_pend),
        .sched_done_oper    (sched_done_oper),
        .sched_done_pend    (sched_done_pend),
        .sched_time         (sched_time),
        .sched_far          (sched_far),
        .pend_schedule      (reference_out[127:12]),
        .oper_schedule      (reference_out[243:128]),
        .running            (reference_out[244]),
        .entry_open         (reference_out[245]),
        .entry_ipv_valid    (reference_out[246]),
        .entry_ipv          (reference_out[249:247]),
        .entry_octet_limit  (reference_out[266:250]),
        .entry_changed      (reference_out[267]),
        .late               (reference_out[268]),
        .hold               (reference_out[269])
    );

    psfp_gate_timer_mutant u_mutant (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .now                (now),
        .step               (step),
        .pend_write         (pend_write),
        .pend_base_in       (pend_base_in),
        .pend_cycle_in      (pend_cycle_in),
        .pend_start_in      (pend_start_in),
        .pend_length_in     (pend_length_in),
        .pend_arm_in        (pend_arm_in),
        .refill_request     (mutant_out[0]),
        .refill_addr        (mutant_out[9:1]),
        .refill_hit         (refill_hit),
        .refill_return_addr (refill_return_addr),
        .refill_data        (refill_data),
        .sched_request_oper (mutant_out[10]),
        .sched_request_pend (mutant_out[11]),
        .sched_take_oper    (sched_take_oper),
        .sched_take_pend    (sched_take_pend),
        .sched_done_oper    (sched_done_oper),
        .sched_done_pend    (sched_done_pend),
        .sched_time         (sched_time),
        .sched_far          (sched_far),
        .pend_schedule      (mutant_out[127:12]),
        .oper_schedule      (mutant_out[243:128]),
        .running            (mutant_out[244]),
        .entry_open         (mutant_out[245]),
        .entry_ipv_valid    (mutant_out[246]),
        .entry_ipv          (mutant_out[249:247]),
        .entry_octet_limit  (mutant_out[266:250]),
        .entry_changed      (mutant_out[267]),
        .late               (mutant_out[268]),
        .hold               (mutant_out[269])
    );

    assign outputs_equal = reference_out == mutant_out;

    // Start in reset, in mission mode
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        assume (!scan_en);
        assume (!test_mode);
        if (!started) begin
            assume (!rst_n);
        end
    end

    // Registers of both copies but setup_first and next_change
    logic [484:0] reference_state;
    logic [484:0] mutant_state;

    assign reference_state = {
        u_reference.pend_base, u_reference.pend_cycle, u_reference.pend_start, u_reference.pend_length,
        u_reference.pend_armed, u_reference.change_time, u_reference.change_valid, u_reference.change_far,
        u_reference.oper_base, u_reference.oper_cycle, u_reference.oper_start, u_reference.oper_length,
        u_reference.oper_first, u_reference.pend_first, u_reference.pend_first_valid, u_reference.prefetch,
        u_reference.prefetch_valid, u_reference.current, u_reference.index, u_reference.last, u_reference.cycle_end,
        u_reference.restart_far, u_reference.setup_cycle, u_reference.request_oper, u_reference.busy_oper,
        u_reference.request_pend, u_reference.busy_pend, u_reference.running, u_reference.hold,
        u_reference.entry_changed, u_reference.late
    };
    assign mutant_state = {
        u_mutant.pend_base, u_mutant.pend_cycle, u_mutant.pend_start, u_mutant.pend_length, u_mutant.pend_armed,
        u_mutant.change_time, u_mutant.change_valid, u_mutant.change_far, u_mutant.oper_base, u_mutant.oper_cycle,
        u_mutant.oper_start, u_mutant.oper_length, u_mutant.oper_first, u_mutant.pend_first,
        u_mutant.pend_first_valid, u_mutant.prefetch, u_mutant.prefetch_valid, u_mutant.current, u_mutant.index,
        u_mutant.last, u_mutant.cycle_end, u_mutant.restart_far, u_mutant.setup_cycle, u_mutant.request_oper,
        u_mutant.busy_oper, u_mutant.request_pend, u_mutant.busy_pend, u_mutant.running, u_mutant.hold,
        u_mutant.entry_changed, u_mutant.late
    };

    // Start both copies in the same state
    // Registers without reset and clock gate latches power up alike in both, and the copy's setup_first starts
    // cleared, as a previous reset leaves it.
    always_comb begin
        if (!started) begin
            assume (mutant_state == reference_state);
            assume (u_mutant.setup_first == u_reference.setup_first);
            assume (u_mutant.next_change == u_reference.next_change);
            assume (u_mutant.u_cg_pend.u_cell.enable == u_reference.u_cg_pend.u_cell.enable);
            assume (u_mutant.u_cg_oper.u_cell.enable == u_reference.u_cg_oper.u_cell.enable);
            assume (u_mutant.u_cg_prefetch.u_cell.enable == u_reference.u_cg_prefetch.u_cell.enable);
            assume (u_mutant.u_cg_pend_first.u_cell.enable == u_reference.u_cg_pend_first.u_cell.enable);
            assume (u_mutant.u_cg_entry.u_cell.enable == u_reference.u_cg_entry.u_cell.enable);
            assume (u_mutant.u_cg_cycle.u_cell.enable == u_reference.u_cg_cycle.u_cell.enable);
            assume (u_mutant.u_cg_change.u_cell.enable == u_reference.u_cg_change.u_cell.enable);
        end
    end

    // Every output equal in every cycle
    always_comb begin
        assert (outputs_equal);
    end

    // Keep the internal state equal but for setup_first and next_change
    // The copy's setup_first stays set in a reset that arrives after the gate set it, until the first clock edge.
    // The set-up step at that edge loads next_change, which no gate reads before a schedule start and the set-up
    // step after it. These bounds make the miter provable by induction.
    always_comb begin
        assert (mutant_state == reference_state);
        assert (u_mutant.setup_first == u_reference.setup_first || !core_rst_n && u_mutant.setup_first);
        assert (u_mutant.next_change == u_reference.next_change || !u_reference.running || u_reference.setup_first);
    end

endmodule

bind psfp_gate_timer_mutant psfp_gate_timer_check u_check (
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

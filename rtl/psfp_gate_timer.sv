// Stream gate timer

module psfp_gate_timer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Distributed time
    input  logic [31:0]  now,
    input  logic         step,

    // Pending schedule write
    input  logic         pend_write,
    input  logic [63:0]  pend_base_in,
    input  logic [31:0]  pend_cycle_in,
    input  logic [8:0]   pend_start_in,
    input  logic [9:0]   pend_length_in,
    input  logic         pend_arm_in,

    // Refill
    output logic         refill_request,
    output logic [8:0]   refill_addr,
    input  logic         refill_hit,
    input  logic [8:0]   refill_return_addr,
    input  logic [47:0]  refill_data,

    // Schedule unit
    output logic         sched_request_oper,
    output logic         sched_request_pend,
    input  logic         sched_take_oper,
    input  logic         sched_take_pend,
    input  logic         sched_done_oper,
    input  logic         sched_done_pend,
    input  logic [31:0]  sched_time,
    input  logic         sched_far,

    // Schedule read-back
    input  logic         read_pend,
    output logic [115:0] read_schedule,

    // Status
    output logic         running,
    output logic         entry_open,
    output logic         entry_ipv_valid,
    output logic [2:0]   entry_ipv,
    output logic [16:0]  entry_octet_limit,
    output logic         entry_changed,
    output logic         late,
    output logic         hold
);

    // Pending schedule
    logic [63:0] pend_base;
    logic [31:0] pend_cycle;
    logic [8:0]  pend_start;
    logic [9:0]  pend_length;
    logic        pend_armed;

    // Operating schedule
    logic [63:0] oper_base;
    logic [31:0] oper_cycle;
    logic [8:0]  oper_start;
    logic [9:0]  oper_length;

    // Entries
    logic [47:0] oper_first;
    logic [47:0] pend_first;
    logic        pend_first_valid;
    logic [47:0] prefetch;
    logic        prefetch_valid;
    logic [21:0] current;
    logic [8:0]  index;

    // Time fields
    logic [31:0] next_change;
    logic [31:0] cycle_end;
    logic [31:0] change_time;
    logic        at_cycle_end;
    logic [2:0]  fix;
    logic        silent;
    logic        restart_far;
    logic        change_valid;
    logic        change_far;

    // Schedule unit handshake
    logic        request_oper;
    logic        busy_oper;
    logic        request_pend;
    logic        busy_pend;

    // Compare against the distributed time
    logic [31:0] since_next;
    logic [31:0] since_change;
    logic        next_reached;
    logic        change_reached;

    assign since_next     = now - next_change;
    assign since_change   = now - change_time;
    assign next_reached   = !since_next[31];
    assign change_reached = !since_change[31];

    // Only the sign bits of the differences are used
    logic unused_difference;

    assign unused_difference = ^{since_next[30:0], since_change[30:0], end_gap[30:0]};

    // End times are prepared in registers ahead of use. After a new cycle the
    // fix steps are: 1 add the cycle time, 2 load the cycle end, 3 add the
    // first interval, 4 compare with the cycle end, 5 load the next change.
    // A prefetched entry goes through the add and the compare the same way
    // (end_phase 1 and 2) before it may switch.
    logic [31:0] end_value;
    logic        end_stop;
    logic [1:0]  end_phase;
    logic        fix_busy;

    assign fix_busy = fix != 3'd0;

    // Decide the event of this cycle
    logic pend_due;
    logic pend_wake;
    logic pend_switch;
    logic pend_late;
    logic oper_due;
    logic restart_wake;
    logic new_cycle;
    logic entry_due;
    logic entry_switch;
    logic entry_late;

    assign pend_due     = pend_armed && change_valid && !step && change_reached;
    assign pend_wake    = pend_due && change_far;
    assign pend_switch  = pend_due && !change_far && pend_first_valid;
    assign pend_late    = pend_due && !change_far && !pend_first_valid;
    assign oper_due     = running && !hold && !step && !fix_busy && next_reached
                       && !pend_switch && !pend_late;
    assign restart_wake = oper_due && restart_far;
    assign new_cycle    = oper_due && !restart_far && at_cycle_end;
    assign entry_due    = oper_due && !restart_far && !at_cycle_end;
    assign entry_switch = entry_due && end_phase == 2'd2;
    assign entry_late   = entry_due && end_phase != 2'd2;

    // Shared adder for entry ends and cycle ends
    logic [31:0] operand_time;
    logic [31:0] operand_span;
    logic [31:0] end_sum;
    logic [31:0] end_gap;
    logic        end_before_cycle;
    logic        sum_step;
    logic        stop_step;

    always_comb begin
        if (fix == 3'd1) begin
            operand_time = cycle_end;
            operand_span = oper_cycle;
        end else if (fix == 3'd3) begin
            operand_time = next_change;
            operand_span = {6'd0, oper_first[25:0]};
        end else begin
            operand_time = next_change;
            operand_span = {6'd0, prefetch[25:0]};
        end
    end

    assign end_sum   = operand_time + operand_span;
    assign sum_step  = fix == 3'd1 || fix == 3'd3 || (!fix_busy && prefetch_valid && end_phase == 2'd0);
    assign stop_step = fix == 3'd4 || (!fix_busy && end_phase == 2'd1);

    // Compare the prepared end with the cycle end
    logic [9:0] following_count;
    logic       following_last;

    assign end_gap          = end_value - cycle_end;
    assign end_before_cycle = end_gap[31];
    assign following_count  = {1'b0, index} + (fix == 3'd4 ? 10'd1 : 10'd2);
    assign following_last   = following_count == oper_length;

    // Apply schedule unit results
    logic restart_set;
    logic change_set;
    logic fix_next_step;

    assign restart_set   = sched_done_oper && busy_oper && !step && !pend_switch;
    assign change_set    = sched_done_pend && busy_pend && !step && !pend_write;
    assign fix_next_step = fix == 3'd5 && !step && !pend_switch;

    // Refill requests and returns
    logic       want_prefetch;
    logic       want_pend_first;
    logic [8:0] prefetch_addr;
    logic       prefetch_load;
    logic       pend_first_load;

    assign want_prefetch   = running && !hold && !prefetch_valid && !at_cycle_end && !fix_busy;
    assign want_pend_first = pend_armed && !pend_first_valid;
    assign prefetch_addr   = oper_start + index + 9'd1;
    assign prefetch_load   = refill_hit && want_prefetch && refill_return_addr == prefetch_addr;
    assign pend_first_load = refill_hit && want_pend_first && refill_return_addr == pend_start && !pend_write;

    assign refill_request = want_prefetch || want_pend_first;
    assign refill_addr    = want_prefetch ? prefetch_addr : pend_start;

    // Gated clocks for registers that load rarely
    logic clk_pend;
    logic clk_oper;
    logic clk_prefetch;
    logic clk_pend_first;
    logic clk_current;
    logic clk_next;
    logic clk_cycle;
    logic clk_change;
    logic clk_end;
    logic load_current;
    logic load_next;
    logic load_cycle;

    assign load_current = pend_switch || new_cycle || entry_switch;
    assign load_next    = pend_switch || restart_set || new_cycle || entry_switch || fix_next_step;
    assign load_cycle   = pend_switch || restart_set || fix == 3'd2;

    psfp_clock_gate u_cg_pend (
        .clk         (clk),
        .enable      (pend_write),
        .test_enable (scan_en),
        .gated_clk   (clk_pend)
    );

    psfp_clock_gate u_cg_oper (
        .clk         (clk),
        .enable      (pend_switch),
        .test_enable (scan_en),
        .gated_clk   (clk_oper)
    );

    psfp_clock_gate u_cg_prefetch (
        .clk         (clk),
        .enable      (prefetch_load),
        .test_enable (scan_en),
        .gated_clk   (clk_prefetch)
    );

    psfp_clock_gate u_cg_pend_first (
        .clk         (clk),
        .enable      (pend_first_load),
        .test_enable (scan_en),
        .gated_clk   (clk_pend_first)
    );

    psfp_clock_gate u_cg_current (
        .clk         (clk),
        .enable      (load_current),
        .test_enable (scan_en),
        .gated_clk   (clk_current)
    );

    psfp_clock_gate u_cg_next (
        .clk         (clk),
        .enable      (load_next),
        .test_enable (scan_en),
        .gated_clk   (clk_next)
    );

    psfp_clock_gate u_cg_cycle (
        .clk         (clk),
        .enable      (load_cycle),
        .test_enable (scan_en),
        .gated_clk   (clk_cycle)
    );

    psfp_clock_gate u_cg_change (
        .clk         (clk),
        .enable      (change_set),
        .test_enable (scan_en),
        .gated_clk   (clk_change)
    );

    psfp_clock_gate u_cg_end (
        .clk         (clk),
        .enable      (sum_step),
        .test_enable (scan_en),
        .gated_clk   (clk_end)
    );

    // Pending schedule registers
    always_ff @(posedge clk_pend or negedge rst_n) begin
        if (!rst_n) begin
            pend_base   <= 64'd0;
            pend_cycle  <= 32'd0;
            pend_start  <= 9'd0;
            pend_length <= 10'd0;
        end else begin
            pend_base   <= pend_base_in;
            pend_cycle  <= pend_cycle_in;
            pend_start  <= pend_start_in;
            pend_length <= pend_length_in;
        end
    end

    // Operating schedule takes the pending one
    always_ff @(posedge clk_oper or negedge rst_n) begin
        if (!rst_n) begin
            oper_base   <= 64'd0;
            oper_cycle  <= 32'd0;
            oper_start  <= 9'd0;
            oper_length <= 10'd0;
            oper_first  <= 48'd0;
        end else begin
            oper_base   <= pend_base;
            oper_cycle  <= pend_cycle;
            oper_start  <= pend_start;
            oper_length <= pend_length;
            oper_first  <= pend_first;
        end
    end

    // Refilled entries
    always_ff @(posedge clk_prefetch or negedge rst_n) begin
        if (!rst_n) begin
            prefetch <= 48'd0;
        end else begin
            prefetch <= refill_data;
        end
    end

    always_ff @(posedge clk_pend_first or negedge rst_n) begin
        if (!rst_n) begin
            pend_first <= 48'd0;
        end else begin
            pend_first <= refill_data;
        end
    end

    // Current entry and index
    always_ff @(posedge clk_current or negedge rst_n) begin
        if (!rst_n) begin
            current <= 22'd0;
            index   <= 9'd0;
        end else if (pend_switch) begin
            current <= pend_first[47:26];
            index   <= 9'd0;
        end else if (new_cycle) begin
            current <= oper_first[47:26];
            index   <= 9'd0;
        end else begin
            current <= prefetch[47:26];
            index   <= index + 9'd1;
        end
    end

    // Next change time
    always_ff @(posedge clk_next or negedge rst_n) begin
        if (!rst_n) begin
            next_change <= 32'd0;
        end else if (pend_switch) begin
            next_change <= change_time;
        end else if (restart_set) begin
            next_change <= sched_time;
        end else if (new_cycle) begin
            next_change <= cycle_end;
        end else if (end_stop) begin
            next_change <= cycle_end;
        end else begin
            next_change <= end_value;
        end
    end

    // Cycle end
    always_ff @(posedge clk_cycle or negedge rst_n) begin
        if (!rst_n) begin
            cycle_end <= 32'd0;
        end else if (pend_switch) begin
            cycle_end <= change_time;
        end else if (restart_set) begin
            cycle_end <= sched_time;
        end else begin
            cycle_end <= end_value;
        end
    end

    // Prepared end time
    always_ff @(posedge clk_end or negedge rst_n) begin
        if (!rst_n) begin
            end_value <= 32'd0;
        end else begin
            end_value <= end_sum;
        end
    end

    // Change time from the schedule unit
    always_ff @(posedge clk_change or negedge rst_n) begin
        if (!rst_n) begin
            change_time <= 32'd0;
        end else begin
            change_time <= sched_time;
        end
    end

    // Control flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_armed       <= 1'b0;
            pend_first_valid <= 1'b0;
            prefetch_valid   <= 1'b0;
            running          <= 1'b0;
            hold             <= 1'b0;
            at_cycle_end     <= 1'b0;
            fix              <= 3'd0;
            end_stop         <= 1'b0;
            end_phase        <= 2'd0;
            silent           <= 1'b0;
            restart_far      <= 1'b0;
            change_valid     <= 1'b0;
            change_far       <= 1'b0;
            request_oper     <= 1'b0;
            busy_oper        <= 1'b0;
            request_pend     <= 1'b0;
            busy_pend        <= 1'b0;
            entry_changed    <= 1'b0;
            late             <= 1'b0;
        end else begin
            entry_changed <= pend_switch || (new_cycle && !silent) || entry_switch;
            late          <= pend_late || entry_late;

            if (stop_step) begin
                end_stop <= following_last || !end_before_cycle;
            end

            // Pending side
            if (pend_write) begin
                pend_armed   <= pend_arm_in;
                change_valid <= 1'b0;
                change_far   <= 1'b0;
                request_pend <= pend_arm_in;
                busy_pend    <= 1'b0;
            end else if (step && pend_armed) begin
                change_valid <= 1'b0;
                request_pend <= 1'b1;
                busy_pend    <= 1'b0;
            end else if (pend_switch) begin
                pend_armed   <= 1'b0;
                change_valid <= 1'b0;
            end else if (pend_wake) begin
                change_valid <= 1'b0;
                request_pend <= 1'b1;
            end else if (change_set) begin
                change_valid <= 1'b1;
                change_far   <= sched_far;
                busy_pend    <= 1'b0;
            end else if (sched_take_pend) begin
                request_pend <= 1'b0;
                busy_pend    <= 1'b1;
            end

            if (pend_write || pend_switch) begin
                pend_first_valid <= 1'b0;
            end else if (pend_first_load) begin
                pend_first_valid <= 1'b1;
            end

            // Operating side
            if (pend_switch) begin
                running      <= 1'b1;
                hold         <= 1'b0;
                request_oper <= 1'b0;
                busy_oper    <= 1'b0;
                restart_far  <= 1'b0;
                at_cycle_end <= 1'b1;
                fix          <= 3'd0;
                silent       <= 1'b1;
            end else if (step && running) begin
                hold         <= 1'b1;
                request_oper <= 1'b1;
                busy_oper    <= 1'b0;
                restart_far  <= 1'b0;
                fix          <= 3'd0;
                silent       <= 1'b0;
            end else if (restart_set) begin
                hold         <= 1'b0;
                busy_oper    <= 1'b0;
                restart_far  <= sched_far;
                at_cycle_end <= 1'b1;
                fix          <= 3'd0;
                silent       <= 1'b0;
            end else if (restart_wake) begin
                hold         <= 1'b1;
                request_oper <= 1'b1;
            end else if (new_cycle) begin
                at_cycle_end <= 1'b0;
                fix          <= 3'd1;
                silent       <= 1'b0;
            end else if (fix == 3'd5) begin
                fix          <= 3'd0;
                at_cycle_end <= end_stop;
            end else if (fix_busy) begin
                fix          <= fix + 3'd1;
            end else if (entry_switch) begin
                at_cycle_end <= end_stop;
            end else if (sched_take_oper) begin
                request_oper <= 1'b0;
                busy_oper    <= 1'b1;
            end

            if (pend_switch || new_cycle || entry_switch) begin
                prefetch_valid <= 1'b0;
                end_phase      <= 2'd0;
            end else if (prefetch_load) begin
                prefetch_valid <= 1'b1;
            end else if (!fix_busy && prefetch_valid && end_phase != 2'd2) begin
                end_phase      <= end_phase + 2'd1;
            end
        end
    end

    // Outputs
    assign sched_request_oper = request_oper;
    assign sched_request_pend = request_pend;

    assign read_schedule = read_pend ? {pend_armed, pend_length, pend_start, pend_cycle, pend_base}
                                     : {running, oper_length, oper_start, oper_cycle, oper_base};

    assign entry_open        = current[0];
    assign entry_ipv_valid   = current[1];
    assign entry_ipv         = current[4:2];
    assign entry_octet_limit = current[21:5];

endmodule

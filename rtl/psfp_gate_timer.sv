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
    output logic [115:0] pend_schedule,
    output logic [115:0] oper_schedule,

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
    logic [31:0] change_time;
    logic        change_valid;
    logic        change_far;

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
    logic        last;

    // Times of the running schedule
    logic [31:0] next_change;
    logic [31:0] cycle_end;
    logic        restart_far;

    // Cycle set-up after a new cycle or a list change
    logic        setup_first;
    logic        setup_cycle;

    // Schedule unit handshake
    logic        request_oper;
    logic        busy_oper;
    logic        request_pend;
    logic        busy_pend;

    // Compare with the distributed time
    logic [31:0] since_next;
    logic [31:0] since_cycle;
    logic [31:0] since_change;
    logic        next_reached;
    logic        cycle_reached;
    logic        change_reached;

    assign since_next     = now - next_change;
    assign since_cycle    = now - cycle_end;
    assign since_change   = now - change_time;
    assign next_reached   = !since_next[31];
    assign cycle_reached  = !since_cycle[31];
    assign change_reached = !since_change[31];

    // Only the signs of the differences are read
    logic unused_since;

    assign unused_since = ^{since_next[30:0], since_cycle[30:0], since_change[30:0]};

    // Decide the event of this cycle
    logic setup_busy;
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

    assign setup_busy   = setup_first || setup_cycle;
    assign pend_due     = pend_armed && change_valid && !step && change_reached;
    assign pend_wake    = pend_due && change_far;
    assign pend_switch  = pend_due && !change_far && pend_first_valid;
    assign pend_late    = pend_due && !change_far && !pend_first_valid;
    assign oper_due     = running && !hold && !step && !setup_busy && !pend_switch && !pend_late;
    assign restart_wake = oper_due && cycle_reached && restart_far;
    assign new_cycle    = oper_due && cycle_reached && !restart_far;
    assign entry_due    = oper_due && !cycle_reached && next_reached && !last;
    assign entry_switch = entry_due && prefetch_valid;
    assign entry_late   = entry_due && !prefetch_valid;

    // Apply schedule unit results
    logic restart_set;
    logic change_set;

    assign restart_set = sched_done_oper && busy_oper && !step && !pend_switch;
    assign change_set  = sched_done_pend && busy_pend && !step && !pend_write;

    // Add the next entry's interval to the end of the current one
    logic [31:0] entry_end;

    assign entry_end = next_change + {6'd0, prefetch[25:0]};

    // Add the first interval, then the cycle time, to the cycle end
    logic [31:0] cycle_span;
    logic [31:0] cycle_sum;

    assign cycle_span = setup_cycle ? oper_cycle : {6'd0, oper_first[25:0]};
    assign cycle_sum  = cycle_end + cycle_span;

    // Refill requests and returns
    logic       want_prefetch;
    logic       want_pend_first;
    logic [8:0] prefetch_addr;
    logic       prefetch_load;
    logic       pend_first_load;

    assign want_prefetch   = running && !hold && !setup_busy && !prefetch_valid && !last;
    assign want_pend_first = pend_armed && !pend_first_valid;
    assign prefetch_addr   = oper_start + index + 9'd1;
    assign prefetch_load   = refill_hit && want_prefetch && refill_return_addr == prefetch_addr;
    assign pend_first_load = refill_hit && want_pend_first && refill_return_addr == pend_start && !pend_write;

    assign refill_request = want_prefetch || want_pend_first;
    assign refill_addr    = want_prefetch ? prefetch_addr : pend_start;

    // Gate the clocks of rarely loaded registers. The entry, index and next
    // change share one gate, so the set-up step reloads the first entry,
    // which the gate already shows.
    logic clk_pend;
    logic clk_oper;
    logic clk_prefetch;
    logic clk_pend_first;
    logic clk_entry;
    logic clk_cycle;
    logic clk_change;
    logic load_entry;
    logic load_cycle;

    assign load_entry = pend_switch || new_cycle || entry_switch || setup_first;
    assign load_cycle = pend_switch || restart_set || setup_cycle;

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

    psfp_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (load_entry),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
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
        end else begin
            oper_base   <= pend_base;
            oper_cycle  <= pend_cycle;
            oper_start  <= pend_start;
            oper_length <= pend_length;
        end
    end

    // Leave the entry and time registers without reset. Each is loaded
    // before the gate first reads it.
    always_ff @(posedge clk_oper) begin
        oper_first <= pend_first;
    end

    always_ff @(posedge clk_prefetch) begin
        prefetch <= refill_data;
    end

    always_ff @(posedge clk_pend_first) begin
        pend_first <= refill_data;
    end

    // Current entry, index and next change
    always_ff @(posedge clk_entry) begin
        if (pend_switch) begin
            current <= pend_first[47:26];
            index   <= 9'd0;
        end else if (new_cycle || setup_first) begin
            current <= oper_first[47:26];
            index   <= 9'd0;
        end else begin
            current <= prefetch[47:26];
            index   <= index + 9'd1;
        end
    end

    always_ff @(posedge clk_entry) begin
        if (setup_first) begin
            next_change <= cycle_sum;
        end else begin
            next_change <= entry_end;
        end
    end

    // Cycle end
    always_ff @(posedge clk_cycle) begin
        if (pend_switch) begin
            cycle_end <= change_time;
        end else if (setup_cycle) begin
            cycle_end <= cycle_sum;
        end else begin
            cycle_end <= sched_time;
        end
    end

    // Change time from the schedule unit
    always_ff @(posedge clk_change) begin
        change_time <= sched_time;
    end

    // Control flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_armed       <= 1'b0;
            pend_first_valid <= 1'b0;
            prefetch_valid   <= 1'b0;
            running          <= 1'b0;
            hold             <= 1'b0;
            last             <= 1'b0;
            setup_first      <= 1'b0;
            setup_cycle      <= 1'b0;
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
            entry_changed <= pend_switch || new_cycle || entry_switch;
            late          <= pend_late || entry_late;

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
            end else if (sched_take_pend && request_pend) begin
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
                setup_first  <= 1'b1;
                setup_cycle  <= 1'b0;
            end else if (step && running) begin
                hold         <= 1'b1;
                request_oper <= 1'b1;
                busy_oper    <= 1'b0;
                setup_first  <= 1'b0;
                setup_cycle  <= 1'b0;
            end else if (restart_set) begin
                hold         <= 1'b0;
                busy_oper    <= 1'b0;
                restart_far  <= sched_far;
                last         <= 1'b1;
            end else if (restart_wake) begin
                hold         <= 1'b1;
                request_oper <= 1'b1;
            end else if (new_cycle) begin
                setup_first  <= 1'b1;
            end else if (setup_first) begin
                setup_first  <= 1'b0;
                setup_cycle  <= 1'b1;
                last         <= oper_length == 10'd1;
            end else if (setup_cycle) begin
                setup_cycle  <= 1'b0;
            end else if (entry_switch) begin
                last         <= {1'b0, index} + 10'd2 == oper_length;
            end else if (sched_take_oper && request_oper) begin
                request_oper <= 1'b0;
                busy_oper    <= 1'b1;
            end

            if (pend_switch || new_cycle || entry_switch || restart_set) begin
                prefetch_valid <= 1'b0;
            end else if (prefetch_load) begin
                prefetch_valid <= 1'b1;
            end
        end
    end

    // Outputs
    assign sched_request_oper = request_oper;
    assign sched_request_pend = request_pend;

    assign pend_schedule = {pend_armed, pend_length, pend_start, pend_cycle, pend_base};
    assign oper_schedule = {running, oper_length, oper_start, oper_cycle, oper_base};

    assign entry_open        = current[0];
    assign entry_ipv_valid   = current[1];
    assign entry_ipv         = current[4:2];
    assign entry_octet_limit = current[21:5];

endmodule

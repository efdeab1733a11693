// Gate list refill and schedule unit

module psfp_gate_refill #(
    parameter int NUM_GATES = 64
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic                   init_active,
    input  logic [7:0]             init_addr,

    // Refill requests of every gate
    input  logic [NUM_GATES-1:0]   gate_request,
    input  logic [NUM_GATES*9-1:0] gate_addr,

    // Refill return
    output logic                   return_valid,
    output logic [6:0]             return_gate,
    output logic [8:0]             return_addr,
    output logic [47:0]            return_data,

    // Gate list access from configuration
    input  logic                   list_request,
    input  logic                   list_write,
    input  logic [8:0]             list_index,
    input  logic [47:0]            list_wdata,
    output logic                   list_done,
    output logic [47:0]            list_rdata,

    // Time
    input  logic [63:0]            time_full,
    input  logic                   step_early,

    // Schedule unit requests and results
    input  logic [NUM_GATES-1:0]   sched_request_oper,
    input  logic [NUM_GATES-1:0]   sched_request_pend,
    output logic                   take_valid,
    output logic                   take_pend,
    output logic [6:0]             take_gate,
    output logic                   done_valid,
    output logic                   done_pend,
    output logic [6:0]             done_gate,
    output logic [31:0]            done_time,
    output logic                   done_far,

    // Schedule read port
    output logic                   read_request,
    output logic [6:0]             read_gate,
    output logic                   read_pend,
    input  logic                   read_grant,
    input  logic                   read_valid,
    input  logic [115:0]           read_schedule
);

    localparam int GROUPS = (NUM_GATES + 15) / 16;

    // Visit one gate per cycle
    logic [6:0] pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 7'd0;
        end else if (32'(pointer) == NUM_GATES - 1) begin
            pointer <= 7'd0;
        end else begin
            pointer <= pointer + 7'd1;
        end
    end

    // Select the visited gate in two registered levels. The schedule unit
    // finds its requests in the same visit.
    localparam int VISIT = 12;

    logic [VISIT-1:0] visit_flat [GROUPS*16];

    for (genvar g = 0; g < GROUPS * 16; g++) begin : g_flat
        if (g < NUM_GATES) begin : g_real
            assign visit_flat[g] = {sched_request_pend[g], sched_request_oper[g], gate_request[g], gate_addr[g*9 +: 9]};
        end else begin : g_pad
            assign visit_flat[g] = '0;
        end
    end

    logic [VISIT-1:0] group_visit [GROUPS];
    logic [6:0]       pointer_level1;

    for (genvar j = 0; j < GROUPS; j++) begin : g_level1
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_visit[j] <= '0;
            end else begin
                group_visit[j] <= visit_flat[j*16 + 32'(pointer[3:0])];
            end
        end
    end

    logic [VISIT-1:0] picked_visit;

    always_comb begin
        picked_visit = '0;
        for (int j = 0; j < GROUPS; j++) begin
            if (32'(pointer_level1[6:4]) == j) begin
                picked_visit = group_visit[j];
            end
        end
    end

    logic       visit_request;
    logic [8:0] visit_addr;
    logic [6:0] visit_gate;
    logic       visit_oper;
    logic       visit_pend;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_level1 <= 7'd0;
            visit_request  <= 1'b0;
            visit_addr     <= 9'd0;
            visit_gate     <= 7'd0;
            visit_oper     <= 1'b0;
            visit_pend     <= 1'b0;
        end else begin
            pointer_level1 <= pointer;
            visit_request  <= picked_visit[9];
            visit_addr     <= picked_visit[8:0];
            visit_gate     <= pointer_level1;
            visit_oper     <= picked_visit[10];
            visit_pend     <= picked_visit[11];
        end
    end

    // Hold a configuration access until its memory is free
    logic        list_pending;
    logic        list_write_held;
    logic [8:0]  list_index_held;
    logic [47:0] list_wdata_held;
    logic        list_go;
    logic        list_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_pending <= 1'b0;
        end else if (list_request) begin
            list_pending <= 1'b1;
        end else if (list_go) begin
            list_pending <= 1'b0;
        end
    end

    psfp_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (list_request),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            list_write_held <= 1'b0;
            list_index_held <= 9'd0;
            list_wdata_held <= 48'd0;
        end else begin
            list_write_held <= list_write;
            list_index_held <= list_index;
            list_wdata_held <= list_wdata;
        end
    end

    // Arbitrate each memory: initialization, refill, then configuration
    logic [1:0]  refill_read;
    logic [1:0]  list_access;
    logic [1:0]  memory_enable;
    logic [1:0]  memory_write;
    logic [7:0]  memory_addr [2];
    logic [47:0] memory_wdata [2];
    logic [47:0] memory_rdata [2];

    for (genvar m = 0; m < 2; m++) begin : g_port
        assign refill_read[m]   = !init_active && visit_request && visit_addr[8] == m[0];
        assign list_access[m]   = !init_active && list_pending && list_index_held[8] == m[0] && !refill_read[m];
        assign memory_enable[m] = init_active || refill_read[m] || list_access[m];
        assign memory_write[m]  = init_active || (list_access[m] && list_write_held);
        assign memory_addr[m]   = init_active    ? init_addr
                                : refill_read[m] ? visit_addr[7:0]
                                :                  list_index_held[7:0];
        assign memory_wdata[m]  = init_active ? 48'd0 : list_wdata_held;
    end

    assign list_go = list_access[0] || list_access[1];

    psfp_sram_sp256x48 u_glist0 (
        .clk    (clk),
        .enable (memory_enable[0]),
        .write  (memory_write[0]),
        .addr   (memory_addr[0]),
        .wdata  (memory_wdata[0]),
        .rdata  (memory_rdata[0])
    );

    psfp_sram_sp256x48 u_glist1 (
        .clk    (clk),
        .enable (memory_enable[1]),
        .write  (memory_write[1]),
        .addr   (memory_addr[1]),
        .wdata  (memory_wdata[1]),
        .rdata  (memory_rdata[1])
    );

    // Track the accesses through the memory
    logic        access_refill;
    logic [6:0]  access_gate;
    logic [8:0]  access_addr;
    logic        access_list_read;
    logic        access_list_write;
    logic        access_list_macro;
    logic        capture_refill;
    logic [6:0]  capture_gate;
    logic [8:0]  capture_addr;
    logic        capture_list_read;
    logic        capture_list_macro;
    logic [47:0] capture_data [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_refill      <= 1'b0;
            access_gate        <= 7'd0;
            access_addr        <= 9'd0;
            access_list_read   <= 1'b0;
            access_list_write  <= 1'b0;
            access_list_macro  <= 1'b0;
            capture_refill     <= 1'b0;
            capture_gate       <= 7'd0;
            capture_addr       <= 9'd0;
            capture_list_read  <= 1'b0;
            capture_list_macro <= 1'b0;
        end else begin
            access_refill      <= refill_read[0] || refill_read[1];
            access_gate        <= visit_gate;
            access_addr        <= visit_addr;
            access_list_read   <= list_go && !list_write_held;
            access_list_write  <= list_go && list_write_held;
            access_list_macro  <= list_index_held[8];
            capture_refill     <= access_refill;
            capture_gate       <= access_gate;
            capture_addr       <= access_addr;
            capture_list_read  <= access_list_read;
            capture_list_macro <= access_list_macro;
        end
    end

    // Capture the memory outputs straight into flops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_data[0] <= 48'd0;
            capture_data[1] <= 48'd0;
        end else begin
            capture_data[0] <= memory_rdata[0];
            capture_data[1] <= memory_rdata[1];
        end
    end

    // Return the entry to the gates and to configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= 1'b0;
            return_gate  <= 7'd0;
            return_addr  <= 9'd0;
            return_data  <= 48'd0;
            list_done    <= 1'b0;
            list_rdata   <= 48'd0;
        end else begin
            return_valid <= capture_refill;
            return_gate  <= capture_gate;
            return_addr  <= capture_addr;
            return_data  <= capture_data[capture_addr[8]];
            list_done    <= capture_list_read || access_list_write;
            list_rdata   <= capture_list_read ? capture_data[capture_list_macro] : 48'd0;
        end
    end

    // Schedule unit
    typedef enum logic [3:0] {
        IDLE,
        READ,
        WAIT,
        DIFF_LOW,
        DIFF_HIGH,
        DECIDE,
        DIVIDE,
        CORRECT,
        FINISH
    } sched_state_t;

    // The change time lies at least this far after the sampled time, so it is
    // still ahead when the gate receives it and the first entry of a pending
    // list can arrive before it
    localparam logic [63:0] LEAD_NS = 64'd2048;

    sched_state_t state;
    logic [2:0]   settle;
    logic         kind_pend;
    logic [6:0]   job_gate;
    logic [63:0]  base;
    logic [31:0]  cycle;
    logic [63:0]  sample_lead;
    logic [63:0]  dividend;
    logic         borrow;
    logic [31:0]  remainder;
    logic [5:0]   bit_count;
    logic [31:0]  next_start;

    // Share one adder for the time difference and the result
    logic [31:0] add_a;
    logic [31:0] add_b;
    logic        add_carry_in;
    logic [32:0] add_sum;

    always_comb begin
        add_a        = sample_lead[31:0];
        add_b        = ~base[31:0];
        add_carry_in = 1'b1;
        case (state)
            DIFF_HIGH: begin
                add_a        = sample_lead[63:32];
                add_b        = ~base[63:32];
                add_carry_in = !borrow;
            end
            DECIDE: begin
                add_b        = cycle;
                add_carry_in = 1'b0;
            end
            CORRECT: begin
                add_a        = remainder;
                add_b        = cycle;
                add_carry_in = 1'b0;
            end
            FINISH: begin
                add_a        = next_start;
                add_b        = ~remainder;
            end
            default: begin
            end
        endcase
    end

    assign add_sum = {1'b0, add_a} + {1'b0, add_b} + {32'd0, add_carry_in};

    // Divide one bit per cycle without restoring. The remainder stays between
    // minus and plus the cycle time, so 32 bits hold it.
    logic [31:0] divide_sum;

    assign divide_sum = {remainder[30:0], dividend[63]} + (remainder[31] ? cycle : ~cycle) + {31'd0, !remainder[31]};

    // Classify the base against the sampled time plus the lead. The
    // difference is the sampled time plus the lead minus the base, so a base
    // at least the lead after the sampled time borrows, or leaves zero, which
    // the division then takes to the base itself. A base more than 2^30 ns
    // after it leaves the upper bits short of all ones.
    logic base_ahead;
    logic base_far;

    assign base_ahead = borrow;
    assign base_far   = borrow && dividend[63:30] != {34{1'b1}};

    // The unit reads only the base and cycle time of the schedule
    logic unused_bits;

    assign unused_bits = ^{read_schedule[115:96], add_sum[32]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            settle      <= 3'd0;
            kind_pend   <= 1'b0;
            job_gate    <= 7'd0;
            borrow      <= 1'b0;
            bit_count   <= 6'd0;
            take_valid  <= 1'b0;
            take_pend   <= 1'b0;
            take_gate   <= 7'd0;
            done_valid  <= 1'b0;
        end else begin
            take_valid <= 1'b0;
            done_valid <= 1'b0;

            // Start again after a step, once the visits show the requests
            // that the gates raised for it
            if (step_early) begin
                state  <= IDLE;
                settle <= 3'd4;
            end else begin
                case (state)
                    IDLE: begin
                        if (settle != 3'd0) begin
                            settle <= settle - 3'd1;
                        end else if (visit_oper || visit_pend) begin
                            kind_pend  <= !visit_oper;
                            job_gate   <= visit_gate;
                            take_valid <= 1'b1;
                            take_pend  <= !visit_oper;
                            take_gate  <= visit_gate;
                            state      <= READ;
                        end
                    end
                    READ: begin
                        if (read_grant) begin
                            state <= WAIT;
                        end
                    end
                    WAIT: begin
                        if (read_valid) begin
                            state <= DIFF_LOW;
                        end
                    end
                    DIFF_LOW: begin
                        borrow <= !add_sum[32];
                        state  <= DIFF_HIGH;
                    end
                    DIFF_HIGH: begin
                        borrow <= !add_sum[32];
                        state  <= DECIDE;
                    end
                    DECIDE: begin
                        bit_count <= 6'd63;
                        if (base_ahead) begin
                            done_valid <= 1'b1;
                            state      <= IDLE;
                        end else begin
                            state      <= DIVIDE;
                        end
                    end
                    DIVIDE: begin
                        bit_count <= bit_count - 6'd1;
                        if (bit_count == 6'd0) begin
                            state <= CORRECT;
                        end
                    end
                    CORRECT: begin
                        state <= FINISH;
                    end
                    FINISH: begin
                        done_valid <= 1'b1;
                        state      <= IDLE;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // Gate the clocks of the wide operands and results, which load a few times a job
    logic job_load;
    logic dividend_load;
    logic remainder_load;
    logic start_load;
    logic done_load;
    logic job_clk;
    logic dividend_clk;
    logic remainder_clk;
    logic start_clk;
    logic done_clk;

    assign job_load       = !step_early && state == WAIT && read_valid;
    assign dividend_load  = !step_early && (state == DIFF_LOW || state == DIFF_HIGH || state == DIVIDE);
    assign remainder_load = !step_early && (state == DECIDE || state == DIVIDE || (state == CORRECT && remainder[31]));
    assign start_load     = !step_early && state == DECIDE;
    assign done_load      = !step_early && ((state == DECIDE && base_ahead) || state == FINISH);

    psfp_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_load),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    psfp_clock_gate u_dividend_gate (
        .clk         (clk),
        .enable      (dividend_load),
        .test_enable (scan_en),
        .gated_clk   (dividend_clk)
    );

    psfp_clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (remainder_load),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    psfp_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start_load),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    psfp_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (done_load),
        .test_enable (scan_en),
        .gated_clk   (done_clk)
    );

    // Take the schedule and the sampled time
    always_ff @(posedge job_clk or negedge rst_n) begin
        if (!rst_n) begin
            base        <= 64'd0;
            cycle       <= 32'd0;
            sample_lead <= 64'd0;
        end else begin
            base        <= read_schedule[63:0];
            cycle       <= read_schedule[95:64];
            sample_lead <= time_full + LEAD_NS;
        end
    end

    // Difference, low half then high half, then shifted out by the divider
    always_ff @(posedge dividend_clk or negedge rst_n) begin
        if (!rst_n) begin
            dividend <= 64'd0;
        end else if (state == DIFF_LOW) begin
            dividend <= {dividend[63:32], add_sum[31:0]};
        end else if (state == DIFF_HIGH) begin
            dividend <= {add_sum[31:0], dividend[31:0]};
        end else begin
            dividend <= {dividend[62:0], 1'b0};
        end
    end

    // Remainder, cleared, divided, then corrected when negative
    always_ff @(posedge remainder_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 32'd0;
        end else if (state == DECIDE) begin
            remainder <= 32'd0;
        end else if (state == DIVIDE) begin
            remainder <= divide_sum;
        end else begin
            remainder <= add_sum[31:0];
        end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_start <= 32'd0;
        end else begin
            next_start <= add_sum[31:0];
        end
    end

    // Result of the job
    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_pend <= 1'b0;
            done_gate <= 7'd0;
            done_time <= 32'd0;
            done_far  <= 1'b0;
        end else begin
            done_pend <= kind_pend;
            done_gate <= job_gate;
            if (state == DECIDE) begin
                done_time <= base_far ? {sample_lead[31:30] + 2'd1, sample_lead[29:0]} : base[31:0];
                done_far  <= base_far;
            end else begin
                done_time <= remainder == 32'd0 ? sample_lead[31:0] : add_sum[31:0];
                done_far  <= 1'b0;
            end
        end
    end

    assign read_request = state == READ;
    assign read_gate    = job_gate;
    assign read_pend    = kind_pend;

endmodule

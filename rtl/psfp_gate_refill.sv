// Gate list refill and schedule unit

module psfp_gate_refill #(
    parameter int NUM_GATES = 64
) (
    input  logic                   clk,
    input  logic                   rst_n,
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

    // A computed cycle start lies at least this far after the sampled time,
    // so it is still ahead when the gate receives it and the first entry of a
    // pending list can arrive before it
    localparam logic [63:0] LEAD_NS = 64'd2048;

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

    // Select the visited request in two registered levels
    logic       request_flat [GROUPS*16];
    logic [8:0] addr_flat [GROUPS*16];

    for (genvar g = 0; g < GROUPS * 16; g++) begin : g_flat
        if (g < NUM_GATES) begin : g_real
            assign request_flat[g] = gate_request[g];
            assign addr_flat[g]    = gate_addr[g*9 +: 9];
        end else begin : g_pad
            assign request_flat[g] = 1'b0;
            assign addr_flat[g]    = 9'd0;
        end
    end

    logic       group_request [GROUPS];
    logic [8:0] group_addr [GROUPS];
    logic [6:0] pointer_level1;

    for (genvar j = 0; j < GROUPS; j++) begin : g_level1
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_request[j] <= 1'b0;
                group_addr[j]    <= 9'd0;
            end else begin
                group_request[j] <= request_flat[j*16 + 32'(pointer[3:0])];
                group_addr[j]    <= addr_flat[j*16 + 32'(pointer[3:0])];
            end
        end
    end

    logic       picked_request;
    logic [8:0] picked_addr;

    always_comb begin
        picked_request = 1'b0;
        picked_addr    = 9'd0;
        for (int j = 0; j < GROUPS; j++) begin
            if (32'(pointer_level1[6:4]) == j) begin
                picked_request = group_request[j];
                picked_addr    = group_addr[j];
            end
        end
    end

    logic       visit_request;
    logic [8:0] visit_addr;
    logic [6:0] visit_gate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_level1 <= 7'd0;
            visit_request  <= 1'b0;
            visit_addr     <= 9'd0;
            visit_gate     <= 7'd0;
        end else begin
            pointer_level1 <= pointer;
            visit_request  <= picked_request;
            visit_addr     <= picked_addr;
            visit_gate     <= pointer_level1;
        end
    end

    // Hold a configuration access until its memory is free
    logic        list_pending;
    logic        list_write_held;
    logic [8:0]  list_index_held;
    logic [47:0] list_wdata_held;
    logic        list_go;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_pending    <= 1'b0;
            list_write_held <= 1'b0;
            list_index_held <= 9'd0;
            list_wdata_held <= 48'd0;
        end else if (list_request) begin
            list_pending    <= 1'b1;
            list_write_held <= list_write;
            list_index_held <= list_index;
            list_wdata_held <= list_wdata;
        end else if (list_go) begin
            list_pending    <= 1'b0;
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
    typedef enum logic [2:0] {
        SCAN,
        READ,
        WAIT,
        CHECK,
        DIVIDE,
        OFFSET,
        RESULT
    } sched_state_t;

    sched_state_t state;
    logic [6:0]   scan_gate;
    logic [2:0]   settle;
    logic         kind_pend;
    logic [63:0]  base;
    logic [31:0]  cycle;
    logic [63:0]  sample;
    logic [63:0]  dividend;
    logic [31:0]  remainder;
    logic [5:0]   bit_count;
    logic [31:0]  offset;

    logic         scan_oper;
    logic         scan_pend;

    always_comb begin
        scan_oper = 1'b0;
        scan_pend = 1'b0;
        for (int g = 0; g < NUM_GATES; g++) begin
            if (32'(scan_gate) == g) begin
                scan_oper = sched_request_oper[g];
                scan_pend = sched_request_pend[g];
            end
        end
    end

    // Compare the base with the sampled time
    logic [64:0] ahead;
    logic        base_ahead;
    logic        base_far;
    logic [32:0] shifted;
    logic [33:0] trial;

    assign ahead      = {1'b0, base} - {1'b0, sample};
    assign base_ahead = !ahead[64];
    assign base_far   = ahead[63:30] != 34'd0;
    assign shifted    = {remainder, dividend[63]};
    assign trial      = {1'b0, shifted} - {2'b0, cycle};

    // The unit reads only the base and cycle time of the schedule
    logic unused_bits;

    assign unused_bits = ^{read_schedule[115:96], ahead[29:0], trial[32]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= SCAN;
            scan_gate  <= 7'd0;
            settle     <= 3'd0;
            kind_pend  <= 1'b0;
            base       <= 64'd0;
            cycle      <= 32'd0;
            sample     <= 64'd0;
            dividend   <= 64'd0;
            remainder  <= 32'd0;
            bit_count  <= 6'd0;
            offset     <= 32'd0;
            take_valid <= 1'b0;
            take_pend  <= 1'b0;
            take_gate  <= 7'd0;
            done_valid <= 1'b0;
            done_pend  <= 1'b0;
            done_gate  <= 7'd0;
            done_time  <= 32'd0;
            done_far   <= 1'b0;
        end else begin
            take_valid <= 1'b0;
            done_valid <= 1'b0;

            // A step restarts the scan once the gates have seen it
            if (step_early) begin
                state     <= SCAN;
                scan_gate <= 7'd0;
                settle    <= 3'd4;
            end else begin
                case (state)
                    SCAN: begin
                        if (settle != 3'd0) begin
                            settle <= settle - 3'd1;
                        end else if (scan_oper || scan_pend) begin
                            kind_pend  <= !scan_oper;
                            take_valid <= 1'b1;
                            take_pend  <= !scan_oper;
                            take_gate  <= scan_gate;
                            state      <= READ;
                        end else if (32'(scan_gate) == NUM_GATES - 1) begin
                            scan_gate <= 7'd0;
                        end else begin
                            scan_gate <= scan_gate + 7'd1;
                        end
                    end
                    READ: begin
                        if (read_grant) begin
                            state <= WAIT;
                        end
                    end
                    WAIT: begin
                        if (read_valid) begin
                            base   <= read_schedule[63:0];
                            cycle  <= read_schedule[95:64];
                            sample <= time_full;
                            state  <= CHECK;
                        end
                    end
                    CHECK: begin
                        if (base_ahead) begin
                            done_valid <= 1'b1;
                            done_pend  <= kind_pend;
                            done_gate  <= scan_gate;
                            done_time  <= base_far ? sample[31:0] + 32'h4000_0000 : base[31:0];
                            done_far   <= base_far;
                            state      <= SCAN;
                        end else begin
                            dividend  <= sample + LEAD_NS - base;
                            remainder <= 32'd0;
                            bit_count <= 6'd63;
                            state     <= DIVIDE;
                        end
                    end
                    DIVIDE: begin
                        remainder <= trial[33] ? shifted[31:0] : trial[31:0];
                        dividend  <= {dividend[62:0], 1'b0};
                        bit_count <= bit_count - 6'd1;
                        if (bit_count == 6'd0) begin
                            state <= OFFSET;
                        end
                    end
                    OFFSET: begin
                        offset <= remainder == 32'd0 ? 32'd0 : cycle - remainder;
                        state  <= RESULT;
                    end
                    RESULT: begin
                        done_valid <= 1'b1;
                        done_pend  <= kind_pend;
                        done_gate  <= scan_gate;
                        done_time  <= sample[31:0] + LEAD_NS[31:0] + offset;
                        done_far   <= 1'b0;
                        state      <= SCAN;
                    end
                    default: begin
                        state <= SCAN;
                    end
                endcase
            end
        end
    end

    assign read_request = state == READ;
    assign read_gate    = scan_gate;
    assign read_pend    = kind_pend;

endmodule

// Stream gates

module psfp_gate_array #(
    parameter int NUM_GATES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic [63:0]  time_ns,

    // Descriptor
    input  logic         s4_valid,
    input  logic         s4_gate_en,
    input  logic [6:0]   s4_gate_id,
    input  logic [15:0]  s4_length,
    input  logic         s5_charge,
    output logic         s7_gate_closed,
    output logic         s7_gate_exceeded,
    output logic         s7_ipv_valid,
    output logic [2:0]   s7_ipv,

    // Table access
    input  logic         gcfg_req,
    input  logic         gcfg_write,
    input  logic [3:0]   gcfg_table,
    input  logic [8:0]   gcfg_index,
    input  logic [127:0] gcfg_wdata,
    output logic         gcfg_done,
    output logic [127:0] gcfg_rdata,

    // Status
    output logic         gate_late,
    input  logic         gate_late_clear,
    output logic         resync_busy,
    output logic [15:0]  step_count,

    input  logic         init_active,
    input  logic [7:0]   init_addr
);

    localparam int LEAVES = (NUM_GATES + 7) / 8;
    localparam int GROUPS = (NUM_GATES + 15) / 16;

    // Time entry
    logic [63:0]          time_full;
    logic                 step_early;
    logic [LEAVES*32-1:0] leaf_now;
    logic [LEAVES-1:0]    leaf_step;

    psfp_time_dist #(
        .LEAVES (LEAVES)
    ) u_time_dist (
        .clk               (clk),
        .rst_n             (rst_n),
        .time_ns           (time_ns),
        .time_full         (time_full),
        .step_early        (step_early),
        .step_count        (step_count),
        .leaf_now          (leaf_now),
        .leaf_step         (leaf_step)
    );

    // Configuration decode
    logic         cfg_list;
    logic         cfg_pend_write;
    logic         cfg_read_schedule;
    logic         cfg_ignore;

    assign cfg_list          = gcfg_req && gcfg_table == 4'd7;
    assign cfg_pend_write    = gcfg_req && gcfg_table == 4'd8 && gcfg_write && 32'(gcfg_index) < NUM_GATES;
    assign cfg_read_schedule = gcfg_req && (gcfg_table == 4'd8 || gcfg_table == 4'd9) && !gcfg_write
                            && 32'(gcfg_index) < NUM_GATES;
    assign cfg_ignore        = gcfg_req && !cfg_list && !cfg_pend_write && !cfg_read_schedule;

    // Bits 126 to 115 of a schedule write carry no field
    logic unused_wdata;

    assign unused_wdata = ^gcfg_wdata[126:115];

    // Hold the pending schedule write for the gates
    logic         clk_schedule_write;
    logic         schedule_write;
    logic [6:0]   schedule_write_gate;
    logic [115:0] schedule_write_data;

    psfp_clock_gate u_cg_schedule_write (
        .clk         (clk),
        .enable      (cfg_pend_write),
        .test_enable (scan_en),
        .gated_clk   (clk_schedule_write)
    );

    always_ff @(posedge clk_schedule_write or negedge rst_n) begin
        if (!rst_n) begin
            schedule_write_gate <= 7'd0;
            schedule_write_data <= 116'd0;
        end else begin
            schedule_write_gate <= gcfg_index[6:0];
            schedule_write_data <= {gcfg_wdata[127], gcfg_wdata[114:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            schedule_write <= 1'b0;
        end else begin
            schedule_write <= cfg_pend_write;
        end
    end

    // Schedule read port, shared by table reads and the schedule unit
    logic         unit_read_request;
    logic [6:0]   unit_read_gate;
    logic         unit_read_pend;
    logic         unit_read_grant;
    logic         read_issue;
    logic [6:0]   read_issue_gate;
    logic         read_issue_pend;

    assign unit_read_grant = unit_read_request && !cfg_read_schedule;
    assign read_issue      = cfg_read_schedule || unit_read_request;
    assign read_issue_gate = cfg_read_schedule ? gcfg_index[6:0] : unit_read_gate;
    assign read_issue_pend = cfg_read_schedule ? gcfg_table == 4'd8 : unit_read_pend;

    // Register the selection as one-hot flags for the groups and for the
    // gates within a group
    logic              read_select_valid;
    logic              read_owner_config;
    logic              read_select_pend;
    logic [15:0]       read_select_low;
    logic [GROUPS-1:0] read_select_group;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_valid <= 1'b0;
            read_owner_config <= 1'b0;
            read_select_pend  <= 1'b0;
            read_select_low   <= 16'd0;
            read_select_group <= '0;
        end else begin
            read_select_valid <= read_issue;
            read_owner_config <= cfg_read_schedule;
            read_select_pend  <= read_issue_pend;
            for (int k = 0; k < 16; k++) begin
                read_select_low[k] <= read_issue && 32'(read_issue_gate[3:0]) == k;
            end
            for (int j = 0; j < GROUPS; j++) begin
                read_select_group[j] <= read_issue && 32'(read_issue_gate[6:4]) == j;
            end
        end
    end

    // Gather the selected schedule in each group, then across groups. Every
    // group that is not selected gives zero.
    logic [115:0] pend_schedule [NUM_GATES];
    logic [115:0] oper_schedule [NUM_GATES];
    logic [115:0] read_group [GROUPS];
    logic         read_level1_valid;
    logic         read_level1_config;
    logic         read_valid;
    logic         read_config;
    logic [115:0] read_schedule;

    for (genvar j = 0; j < GROUPS; j++) begin : g_read_group
        logic [115:0] gathered;

        always_comb begin
            gathered = 116'd0;
            for (int k = 0; k < 16; k++) begin
                if (j * 16 + k < NUM_GATES) begin
                    gathered = gathered
                             | ({116{read_select_group[j] && read_select_low[k] && read_select_pend}}
                                & pend_schedule[j*16 + k])
                             | ({116{read_select_group[j] && read_select_low[k] && !read_select_pend}}
                                & oper_schedule[j*16 + k]);
                end
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_group[j] <= 116'd0;
            end else begin
                read_group[j] <= gathered;
            end
        end
    end

    logic [115:0] read_merged;

    always_comb begin
        read_merged = 116'd0;
        for (int j = 0; j < GROUPS; j++) begin
            read_merged = read_merged | read_group[j];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_level1_valid  <= 1'b0;
            read_level1_config <= 1'b0;
            read_valid         <= 1'b0;
            read_config        <= 1'b0;
            read_schedule      <= 116'd0;
        end else begin
            read_level1_valid  <= read_select_valid;
            read_level1_config <= read_owner_config;
            read_valid         <= read_level1_valid;
            read_config        <= read_level1_config;
            read_schedule      <= read_merged;
        end
    end

    // Refill and schedule unit
    logic [NUM_GATES-1:0]   refill_request;
    logic [NUM_GATES*9-1:0] refill_addr;
    logic                   return_valid;
    logic [6:0]             return_gate;
    logic [8:0]             return_addr;
    logic [47:0]            return_data;
    logic                   list_done;
    logic [47:0]            list_rdata;
    logic [NUM_GATES-1:0]   sched_request_oper;
    logic [NUM_GATES-1:0]   sched_request_pend;
    logic                   take_valid;
    logic                   take_pend;
    logic [6:0]             take_gate;
    logic                   done_valid;
    logic                   done_pend;
    logic [6:0]             done_gate;
    logic [31:0]            done_time;
    logic                   done_far;

    psfp_gate_refill #(
        .NUM_GATES (NUM_GATES)
    ) u_refill (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .init_active        (init_active),
        .init_addr          (init_addr),
        .gate_request       (refill_request),
        .gate_addr          (refill_addr),
        .return_valid       (return_valid),
        .return_gate        (return_gate),
        .return_addr        (return_addr),
        .return_data        (return_data),
        .list_request       (cfg_list),
        .list_write         (gcfg_write),
        .list_index         (gcfg_index),
        .list_wdata         (gcfg_wdata[47:0]),
        .list_done          (list_done),
        .list_rdata         (list_rdata),
        .time_full          (time_full),
        .step_early         (step_early),
        .sched_request_oper (sched_request_oper),
        .sched_request_pend (sched_request_pend),
        .take_valid         (take_valid),
        .take_pend          (take_pend),
        .take_gate          (take_gate),
        .done_valid         (done_valid),
        .done_pend          (done_pend),
        .done_gate          (done_gate),
        .done_time          (done_time),
        .done_far           (done_far),
        .read_request       (unit_read_request),
        .read_gate          (unit_read_gate),
        .read_pend          (unit_read_pend),
        .read_grant         (unit_read_grant),
        .read_valid         (read_valid && !read_config),
        .read_schedule      (read_schedule)
    );

    // Timers
    logic [NUM_GATES*23-1:0] gate_status;
    logic [NUM_GATES-1:0]    changed;
    logic [NUM_GATES-1:0]    late;
    logic [NUM_GATES-1:0]    hold;

    for (genvar g = 0; g < NUM_GATES; g++) begin : g_gate
        logic [16:0] octet_limit;
        logic [2:0]  ipv;

        psfp_gate_timer u_timer (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .now                (leaf_now[(g / 8) * 32 +: 32]),
            .step               (leaf_step[g / 8]),
            .pend_write         (schedule_write && 32'(schedule_write_gate) == g),
            .pend_base_in       (schedule_write_data[63:0]),
            .pend_cycle_in      (schedule_write_data[95:64]),
            .pend_start_in      (schedule_write_data[104:96]),
            .pend_length_in     (schedule_write_data[114:105]),
            .pend_arm_in        (schedule_write_data[115]),
            .refill_request     (refill_request[g]),
            .refill_addr        (refill_addr[g*9 +: 9]),
            .refill_hit         (return_valid && 32'(return_gate) == g),
            .refill_return_addr (return_addr),
            .refill_data        (return_data),
            .sched_request_oper (sched_request_oper[g]),
            .sched_request_pend (sched_request_pend[g]),
            .sched_take_oper    (take_valid && !take_pend && 32'(take_gate) == g),
            .sched_take_pend    (take_valid && take_pend && 32'(take_gate) == g),
            .sched_done_oper    (done_valid && !done_pend && 32'(done_gate) == g),
            .sched_done_pend    (done_valid && done_pend && 32'(done_gate) == g),
            .sched_time         (done_time),
            .sched_far          (done_far),
            .pend_schedule      (pend_schedule[g]),
            .oper_schedule      (oper_schedule[g]),
            .running            (gate_status[g*23]),
            .entry_open         (gate_status[g*23+1]),
            .entry_ipv_valid    (gate_status[g*23+2]),
            .entry_ipv          (ipv),
            .entry_octet_limit  (octet_limit),
            .entry_changed      (changed[g]),
            .late               (late[g]),
            .hold               (hold[g])
        );

        assign gate_status[g*23+3 +: 3]  = ipv;
        assign gate_status[g*23+6 +: 17] = octet_limit;
    end

    // Octet budgets, kept as bytes charged in the current entry. An entry
    // change clears the budget four edges later, at the edge where the first
    // descriptor that saw the new entry writes its own charge.
    logic [NUM_GATES*17-1:0] used_flat;
    logic [NUM_GATES-1:0]    changed_delay1;
    logic [NUM_GATES-1:0]    changed_delay2;
    logic [NUM_GATES-1:0]    changed_delay3;
    logic                    used_write;
    logic [6:0]              used_gate;
    logic [16:0]             used_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed_delay1 <= '0;
            changed_delay2 <= '0;
            changed_delay3 <= '0;
        end else begin
            changed_delay1 <= changed;
            changed_delay2 <= changed_delay1;
            changed_delay3 <= changed_delay2;
        end
    end

    for (genvar g = 0; g < NUM_GATES; g++) begin : g_budget
        logic        write_hit;
        logic        clk_used;
        logic [16:0] used;

        assign write_hit = used_write && 32'(used_gate) == g;

        psfp_clock_gate u_cg_used (
            .clk         (clk),
            .enable      (write_hit || changed_delay3[g]),
            .test_enable (scan_en),
            .gated_clk   (clk_used)
        );

        always_ff @(posedge clk_used or negedge rst_n) begin
            if (!rst_n) begin
                used <= 17'd0;
            end else begin
                used <= write_hit ? used_value : 17'd0;
            end
        end

        assign used_flat[g*17 +: 17] = used;
    end

    // Gate select and budget loop
    psfp_gate_decision #(
        .NUM_GATES (NUM_GATES)
    ) u_decision (
        .clk              (clk),
        .rst_n            (rst_n),
        .s4_valid         (s4_valid),
        .s4_gate_en       (s4_gate_en),
        .s4_gate_id       (s4_gate_id),
        .s4_length        (s4_length),
        .s5_charge        (s5_charge),
        .gate_status      (gate_status),
        .gate_used        (used_flat),
        .changed_now      (changed),
        .changed_delay1   (changed_delay1),
        .changed_delay2   (changed_delay2),
        .changed_delay3   (changed_delay3),
        .used_write       (used_write),
        .used_gate        (used_gate),
        .used_value       (used_value),
        .s7_gate_closed   (s7_gate_closed),
        .s7_gate_exceeded (s7_gate_exceeded),
        .s7_ipv_valid     (s7_ipv_valid),
        .s7_ipv           (s7_ipv)
    );

    // Sticky and summary status. The step pulse is stretched to cover the
    // cycles before the gates raise their hold flags.
    logic [2:0] step_recent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_recent <= 3'd0;
            gate_late   <= 1'b0;
            resync_busy <= 1'b0;
        end else begin
            step_recent <= {step_recent[1:0], step_early};
            gate_late   <= (gate_late && !gate_late_clear) || |late;
            resync_busy <= |hold || step_early || |step_recent;
        end
    end

    // Complete table operations
    logic ignore_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ignore_done <= 1'b0;
            gcfg_done   <= 1'b0;
            gcfg_rdata  <= 128'd0;
        end else begin
            ignore_done <= cfg_ignore;
            gcfg_done   <= list_done || schedule_write || ignore_done || (read_valid && read_config);
            if (list_done) begin
                gcfg_rdata <= {80'd0, list_rdata};
            end else if (read_valid && read_config) begin
                gcfg_rdata <= {read_schedule[115], 12'd0, read_schedule[114:0]};
            end else begin
                gcfg_rdata <= 128'd0;
            end
        end
    end

endmodule

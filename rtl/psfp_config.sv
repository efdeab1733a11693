// Configuration registers and table access

module psfp_config #(
    parameter int NUM_GATES = 64
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Held transfer from the APB side
    input  logic         apb_request,
    input  logic         apb_request_tag,
    input  logic [15:2]  apb_addr,
    input  logic [31:0]  apb_wdata,
    input  logic [3:0]   apb_strb,
    input  logic         apb_write,
    output logic         ack,
    output logic         ack_tag,
    output logic [31:0]  ack_rdata,
    output logic         ack_err,
    output logic         core_running,

    // Memory initialization
    output logic         init_active,
    output logic [7:0]   init_addr,
    output logic         init_last,

    // Pipeline slot, requested until the slot is in stage 0
    output logic         slot_request,
    input  logic         s0_cfg,

    // Table operation, held until done
    output logic         cfg_write,
    output logic [3:0]   cfg_table,
    output logic [8:0]   cfg_index,
    output logic [127:0] cfg_wdata,
    input  logic         stream_done,
    input  logic [79:0]  stream_rdata,
    input  logic         filter_done,
    input  logic [47:0]  filter_rdata,
    input  logic         meter_done,
    input  logic [127:0] meter_rdata,
    input  logic         counter_done,
    input  logic [127:0] counter_rdata,
    output logic         gate_request,
    input  logic         gate_done,
    input  logic [127:0] gate_rdata,

    // Status and control
    output logic [27:0]  key_mode,
    input  logic         gate_late,
    output logic         gate_late_clear,
    input  logic         resync_busy,
    input  logic [15:0]  step_count
);

    localparam logic [15:0] ADDR_ID           = 16'h0000;
    localparam logic [15:0] ADDR_STATUS       = 16'h0004;
    localparam logic [15:0] ADDR_STATUS_CLEAR = 16'h0008;
    localparam logic [15:0] ADDR_KEY_MODE     = 16'h000C;
    localparam logic [15:0] ADDR_STEP_COUNT   = 16'h0010;
    localparam logic [15:0] ADDR_NUM_GATES    = 16'h0014;
    localparam logic [15:0] ADDR_TABLE_INDEX  = 16'h0020;
    localparam logic [15:0] ADDR_TABLE_CMD    = 16'h0024;
    localparam logic [15:0] ADDR_TABLE_DATA0  = 16'h0030;
    localparam logic [15:0] ADDR_TABLE_DATA1  = 16'h0034;
    localparam logic [15:0] ADDR_TABLE_DATA2  = 16'h0038;
    localparam logic [15:0] ADDR_TABLE_DATA3  = 16'h003C;
    localparam logic [15:0] ADDR_SDU_PASSING  = 16'h0040;
    localparam logic [15:0] ADDR_GATE_PASSING = 16'h0044;

    localparam logic [31:0] ID_VALUE = 32'h5053_4631;

    // Register numbers, each a bit of the decoded address
    localparam int REG_ID           = 0;
    localparam int REG_STATUS       = 1;
    localparam int REG_STATUS_CLEAR = 2;
    localparam int REG_KEY_MODE     = 3;
    localparam int REG_STEP_COUNT   = 4;
    localparam int REG_NUM_GATES    = 5;
    localparam int REG_TABLE_INDEX  = 6;
    localparam int REG_TABLE_CMD    = 7;
    localparam int REG_TABLE_DATA0  = 8;
    localparam int REG_SDU_PASSING  = 12;
    localparam int REG_GATE_PASSING = 13;
    localparam int REGISTERS        = 14;

    localparam logic [REGISTERS-1:0][15:0] REGISTER_ADDRESSES = {
        ADDR_GATE_PASSING, ADDR_SDU_PASSING, ADDR_TABLE_DATA3, ADDR_TABLE_DATA2, ADDR_TABLE_DATA1,
        ADDR_TABLE_DATA0, ADDR_TABLE_CMD, ADDR_TABLE_INDEX, ADDR_NUM_GATES, ADDR_STEP_COUNT, ADDR_KEY_MODE,
        ADDR_STATUS_CLEAR, ADDR_STATUS, ADDR_ID
    };

    localparam logic [3:0] TABLE_FILTER       = 4'd3;
    localparam logic [3:0] TABLE_METER_CONFIG = 4'd4;
    localparam logic [3:0] TABLE_METER_STATE  = 4'd5;
    localparam logic [3:0] TABLE_COUNTERS     = 4'd6;

    typedef enum logic [2:0] {
        IDLE,
        ACCESS,
        SLOT,
        TABLE,
        PASSING_SDU,
        PASSING_GATE,
        RESPOND
    } state_t;

    state_t state;

    // Out of reset, for the APB side
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    // Initialization sequencer
    logic core_ready;

    assign init_last = init_active && init_addr == 8'hFF;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_active <= 1'b1;
            init_addr   <= 8'd0;
            core_ready  <= 1'b0;
        end else if (init_active) begin
            init_addr <= init_addr + 8'd1;
            if (init_last) begin
                init_active <= 1'b0;
                core_ready  <= 1'b1;
            end
        end
    end

    // Synchronize the request
    logic request_seen;
    logic request_tag_seen;

    psfp_sync #(
        .WIDTH (2)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({apb_request, apb_request_tag}),
        .q     ({request_seen, request_tag_seen})
    );

    // Capture the held transfer once the request is seen
    logic                 capture;
    logic                 capture_clk;
    logic [REGISTERS-1:0] address_select;
    logic [REGISTERS-1:0] access_select;
    logic [31:0]          access_wdata;
    logic [3:0]           access_strb;
    logic                 access_write;

    assign capture = state == IDLE && request_seen;

    psfp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Decode the address on its way in. The APB side holds it through the whole transfer, so the decode has the
    // crossing's time rather than a core cycle of its own.
    for (genvar r = 0; r < REGISTERS; r++) begin : g_select
        assign address_select[r] = {apb_addr, 2'b00} == REGISTER_ADDRESSES[r];
    end

    always_ff @(posedge capture_clk) begin
        access_select <= address_select;
        access_wdata  <= apb_wdata;
        access_strb   <= apb_strb;
        access_write  <= apb_write;
    end

    // Registers
    logic [3:0][31:0] table_data;
    logic [8:0]  table_index;
    logic [31:0] sdu_passing;
    logic [31:0] gate_passing;

    // Decode the access
    logic [31:0] byte_mask;
    logic [31:0] read_value;
    logic        listed;

    assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

    assign listed = |access_select;

    always_comb begin
        read_value = 32'd0;
        if (access_select[REG_ID]) begin
            read_value = read_value | ID_VALUE;
        end
        if (access_select[REG_STATUS]) begin
            read_value = read_value | {29'd0, resync_busy, gate_late, core_ready};
        end
        if (access_select[REG_KEY_MODE]) begin
            read_value = read_value | {4'd0, key_mode};
        end
        if (access_select[REG_STEP_COUNT]) begin
            read_value = read_value | {16'd0, step_count};
        end
        if (access_select[REG_NUM_GATES]) begin
            read_value = read_value | 32'(NUM_GATES);
        end
        if (access_select[REG_TABLE_INDEX]) begin
            read_value = read_value | {23'd0, table_index};
        end
        for (int w = 0; w < 4; w++) begin
            if (access_select[REG_TABLE_DATA0 + w]) begin
                read_value = read_value | table_data[w];
            end
        end
        if (access_select[REG_SDU_PASSING]) begin
            read_value = read_value | sdu_passing;
        end
        if (access_select[REG_GATE_PASSING]) begin
            read_value = read_value | gate_passing;
        end
    end

    logic in_access;
    logic write_ok;

    assign in_access = state == ACCESS;
    assign write_ok  = in_access && access_write && listed && core_ready;

    // Check the table command
    logic [3:0] command_table;
    logic       command_write;
    logic       command_given;
    logic       command_ok;

    assign command_table = access_wdata[3:0];
    assign command_write = access_strb[1] && access_wdata[8];
    assign command_given = write_ok && access_select[REG_TABLE_CMD] && access_strb[0];

    always_comb begin
        case (command_table)
            4'd0, 4'd1: command_ok = !table_index[8];
            4'd2:       command_ok = table_index[8:4] == 5'd0;
            4'd3, 4'd4,
            4'd5, 4'd6,
            4'd7:       command_ok = 1'b1;
            4'd8:       command_ok = 32'(table_index) < NUM_GATES;
            4'd9:       command_ok = 32'(table_index) < NUM_GATES && !command_write;
            default:    command_ok = 1'b0;
        endcase
    end

    logic start_table;
    logic access_error;

    assign start_table  = command_given && command_ok;
    assign access_error = !core_ready || !listed || (command_given && !command_ok);

    // Command of the operation in progress
    logic owner_stream;
    logic owner_filter;
    logic owner_meter;
    logic owner_counters;
    logic owner_gate;
    logic hide_reserved;
    logic command_clk;

    psfp_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start_table),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // Decode the table's owner here, so that the result select starts from flops
    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_table      <= 4'd0;
            cfg_write      <= 1'b0;
            owner_stream   <= 1'b0;
            owner_filter   <= 1'b0;
            owner_meter    <= 1'b0;
            owner_counters <= 1'b0;
            owner_gate     <= 1'b0;
            hide_reserved  <= 1'b0;
        end else begin
            cfg_table      <= command_table;
            cfg_write      <= command_write;
            owner_stream   <= command_table < TABLE_FILTER;
            owner_filter   <= command_table == TABLE_FILTER;
            owner_meter    <= command_table == TABLE_METER_CONFIG || command_table == TABLE_METER_STATE;
            owner_counters <= command_table == TABLE_COUNTERS;
            owner_gate     <= command_table > TABLE_COUNTERS;
            hide_reserved  <= command_table == TABLE_METER_CONFIG;
        end
    end

    // The slot carries only a valid bit down the pipeline. Every table owner reads
    // the operation from these registers, which stay still until it is done.
    assign cfg_index = table_index;
    assign cfg_wdata = table_data;

    // Table operation result
    logic         op_done;
    logic [127:0] op_rdata;
    logic [127:0] meter_result;
    logic         result_load;

    assign op_done = stream_done || filter_done || meter_done || counter_done || gate_done;

    // Bits 62 and 63 of a meter configuration are stored and captured but read as zero
    assign meter_result = {meter_rdata[127:64], meter_rdata[63:62] & {2{!hide_reserved}}, meter_rdata[61:0]};

    assign op_rdata = ({128{owner_stream}} & {48'd0, stream_rdata})
                    | ({128{owner_filter}} & {80'd0, filter_rdata})
                    | ({128{owner_meter}} & meter_result)
                    | ({128{owner_counters}} & counter_rdata)
                    | ({128{owner_gate}} & gate_rdata);

    assign result_load = state == TABLE && op_done && !cfg_write;

    // KEY_MODE
    logic key_mode_load;
    logic key_mode_clk;

    assign key_mode_load = write_ok && access_select[REG_KEY_MODE];

    psfp_clock_gate u_key_mode_gate (
        .clk         (clk),
        .enable      (key_mode_load),
        .test_enable (scan_en),
        .gated_clk   (key_mode_clk)
    );

    always_ff @(posedge key_mode_clk or negedge rst_n) begin
        if (!rst_n) begin
            key_mode <= 28'd0;
        end else begin
            key_mode <= (key_mode & ~byte_mask[27:0]) | (access_wdata[27:0] & byte_mask[27:0]);
        end
    end

    // TABLE_INDEX
    logic index_load;
    logic index_clk;

    assign index_load = write_ok && access_select[REG_TABLE_INDEX];

    psfp_clock_gate u_index_gate (
        .clk         (clk),
        .enable      (index_load),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_index <= 9'd0;
        end else begin
            table_index <= (table_index & ~byte_mask[8:0]) | (access_wdata[8:0] & byte_mask[8:0]);
        end
    end

    // TABLE_DATA0 to TABLE_DATA3
    for (genvar w = 0; w < 4; w++) begin : g_data
        logic        data_load;
        logic        data_clk;
        logic [31:0] data;

        assign data_load = result_load || (write_ok && access_select[REG_TABLE_DATA0 + w]);

        psfp_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (data_load),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= 32'd0;
            end else if (in_access) begin
                data <= (data & ~byte_mask) | (access_wdata & byte_mask);
            end else begin
                data <= op_rdata[32 * w +: 32];
            end
        end

        assign table_data[w] = data;
    end

    // Passing counts from a counter read, one subtraction a cycle
    logic sdu_passing_clk;
    logic gate_passing_clk;

    psfp_clock_gate u_sdu_passing_gate (
        .clk         (clk),
        .enable      (state == PASSING_SDU),
        .test_enable (scan_en),
        .gated_clk   (sdu_passing_clk)
    );

    always_ff @(posedge sdu_passing_clk or negedge rst_n) begin
        if (!rst_n) begin
            sdu_passing <= 32'd0;
        end else begin
            sdu_passing <= table_data[0] - table_data[1];
        end
    end

    psfp_clock_gate u_gate_passing_gate (
        .clk         (clk),
        .enable      (state == PASSING_GATE),
        .test_enable (scan_en),
        .gated_clk   (gate_passing_clk)
    );

    always_ff @(posedge gate_passing_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_passing <= 32'd0;
        end else begin
            gate_passing <= sdu_passing - table_data[2];
        end
    end

    // Response to the APB side
    logic respond;
    logic response_clk;

    assign respond = (in_access && !start_table)
                  || (state == TABLE && op_done && !(owner_counters && !cfg_write))
                  || state == PASSING_GATE;

    psfp_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // The acknowledge qualifies these, so they need no reset
    always_ff @(posedge response_clk) begin
        if (in_access) begin
            ack_rdata <= (access_write || access_error) ? 32'd0 : read_value;
            ack_err   <= access_error;
        end else begin
            ack_rdata <= 32'd0;
            ack_err   <= 1'b0;
        end
    end

    // Access sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            ack             <= 1'b0;
            ack_tag         <= 1'b0;
            slot_request    <= 1'b0;
            gate_request    <= 1'b0;
            gate_late_clear <= 1'b0;
        end else begin
            gate_request    <= 1'b0;
            gate_late_clear <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_seen) begin
                        ack_tag <= request_tag_seen;
                        state   <= ACCESS;
                    end
                end
                ACCESS: begin
                    gate_late_clear <= write_ok && access_select[REG_STATUS_CLEAR]
                                    && access_strb[0] && access_wdata[1];
                    if (start_table && command_table <= TABLE_COUNTERS) begin
                        slot_request <= 1'b1;
                        state        <= SLOT;
                    end else if (start_table) begin
                        gate_request <= 1'b1;
                        state        <= TABLE;
                    end else begin
                        ack   <= 1'b1;
                        state <= RESPOND;
                    end
                end
                SLOT: begin
                    if (s0_cfg) begin
                        slot_request <= 1'b0;
                        state        <= TABLE;
                    end
                end
                TABLE: begin
                    if (op_done && owner_counters && !cfg_write) begin
                        state <= PASSING_SDU;
                    end else if (op_done) begin
                        ack   <= 1'b1;
                        state <= RESPOND;
                    end
                end
                PASSING_SDU: begin
                    state <= PASSING_GATE;
                end
                PASSING_GATE: begin
                    ack   <= 1'b1;
                    state <= RESPOND;
                end
                default: begin
                    // Drop the acknowledge when the request falls or a request with a new tag is up
                    if (!request_seen || request_tag_seen != ack_tag) begin
                        ack   <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule

// Per-filter counters

module psfp_counters (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         init_active,
    input  logic [7:0]   init_addr,

    // Verdict register
    input  logic         vd_valid,
    input  logic [2:0]   vd_reason,
    input  logic [8:0]   vd_filter,

    // Configuration slot
    input  logic         s4_cfg_valid,
    input  logic         s4_cfg_write,
    input  logic [3:0]   s4_cfg_table,
    input  logic [8:0]   s4_cfg_index,
    input  logic [127:0] s4_cfg_wdata,
    output logic         cfg_done,
    output logic [127:0] cfg_rdata
);

    localparam logic [3:0] TABLE_COUNTERS = 4'd6;

    // Hold the operation; one is in flight at a time
    logic         slot_op;
    logic         hold_write;
    logic [8:0]   hold_index;
    logic [127:0] hold_wdata;
    logic         hold_clk;

    assign slot_op = s4_cfg_valid && s4_cfg_table == TABLE_COUNTERS;

    psfp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (slot_op),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_write <= s4_cfg_write;
        hold_index <= s4_cfg_index;
        hold_wdata <= s4_cfg_wdata;
    end

    // Carry the slot to stage 10, where it meets the verdicts in order
    logic [10:5] op_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_stage <= '0;
        end else begin
            op_stage <= {op_stage[9:5], slot_op};
        end
    end

    // Stage 11: merge and decode the increments
    logic       c11_count;
    logic       c11_read;
    logic       c11_write;
    logic [8:0] c11_filter;
    logic [3:0] c11_increment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c11_count <= 1'b0;
            c11_read  <= 1'b0;
            c11_write <= 1'b0;
        end else begin
            c11_count <= vd_valid;
            c11_read  <= op_stage[10] && !hold_write;
            c11_write <= op_stage[10] && hold_write;
        end
    end

    always_ff @(posedge clk) begin
        c11_filter       <= op_stage[10] ? hold_index : vd_filter;
        c11_increment[0] <= 1'b1;
        c11_increment[1] <= vd_reason == 3'd1 || vd_reason == 3'd2 || vd_reason == 3'd7;
        c11_increment[2] <= vd_reason == 3'd3 || vd_reason == 3'd4;
        c11_increment[3] <= vd_reason == 3'd5 || vd_reason == 3'd6;
    end

    // Read late, in cycle 12, so only the two younger writes need forwarding
    logic       read_enable;
    logic       c12_count;
    logic       c12_read;
    logic       c12_write;
    logic [8:0] c12_filter;
    logic [3:0] c12_increment;

    assign read_enable = c11_count || c11_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c12_count <= 1'b0;
            c12_read  <= 1'b0;
            c12_write <= 1'b0;
        end else begin
            c12_count <= c11_count;
            c12_read  <= c11_read;
            c12_write <= c11_write;
        end
    end

    always_ff @(posedge clk) begin
        c12_filter    <= c11_filter;
        c12_increment <= c11_increment;
    end

    // Counter macros; counter k of filter f is in u_cnt{2k + f[8]}
    logic        write_now;
    logic [7:0]  write_addr;
    logic [31:0] next_value [4];
    logic [31:0] write_value [4];
    logic [31:0] read_data [8];
    logic [7:0]  macro_read;
    logic [7:0]  macro_write;
    logic [8:0]  c13_filter;

    assign write_addr = init_active ? init_addr : c13_filter[7:0];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            write_value[k] = init_active ? 32'd0 : next_value[k];
        end
        for (int macro = 0; macro < 8; macro++) begin
            macro_read[macro]  = read_enable && c11_filter[8] == macro[0];
            macro_write[macro] = init_active || (write_now && c13_filter[8] == macro[0]);
        end
    end

    psfp_sram_tp256x32 u_cnt0 (
        .clk          (clk),
        .read_enable  (macro_read[0]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[0]),
        .write_enable (macro_write[0]),
        .write_addr   (write_addr),
        .write_data   (write_value[0])
    );

    psfp_sram_tp256x32 u_cnt1 (
        .clk          (clk),
        .read_enable  (macro_read[1]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[1]),
        .write_enable (macro_write[1]),
        .write_addr   (write_addr),
        .write_data   (write_value[0])
    );

    psfp_sram_tp256x32 u_cnt2 (
        .clk          (clk),
        .read_enable  (macro_read[2]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[2]),
        .write_enable (macro_write[2]),
        .write_addr   (write_addr),
        .write_data   (write_value[1])
    );

    psfp_sram_tp256x32 u_cnt3 (
        .clk          (clk),
        .read_enable  (macro_read[3]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[3]),
        .write_enable (macro_write[3]),
        .write_addr   (write_addr),
        .write_data   (write_value[1])
    );

    psfp_sram_tp256x32 u_cnt4 (
        .clk          (clk),
        .read_enable  (macro_read[4]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[4]),
        .write_enable (macro_write[4]),
        .write_addr   (write_addr),
        .write_data   (write_value[2])
    );

    psfp_sram_tp256x32 u_cnt5 (
        .clk          (clk),
        .read_enable  (macro_read[5]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[5]),
        .write_enable (macro_write[5]),
        .write_addr   (write_addr),
        .write_data   (write_value[2])
    );

    psfp_sram_tp256x32 u_cnt6 (
        .clk          (clk),
        .read_enable  (macro_read[6]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[6]),
        .write_enable (macro_write[6]),
        .write_addr   (write_addr),
        .write_data   (write_value[3])
    );

    psfp_sram_tp256x32 u_cnt7 (
        .clk          (clk),
        .read_enable  (macro_read[7]),
        .read_addr    (c11_filter[7:0]),
        .read_data    (read_data[7]),
        .write_enable (macro_write[7]),
        .write_addr   (write_addr),
        .write_data   (write_value[3])
    );

    // Stage 13: capture every macro
    logic [31:0] c13_data [8];
    logic        c13_count;
    logic        c13_read;
    logic        c13_write;
    logic [3:0]  c13_increment;

    always_ff @(posedge clk) begin
        for (int macro = 0; macro < 8; macro++) begin
            c13_data[macro] <= read_data[macro];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c13_count <= 1'b0;
            c13_read  <= 1'b0;
            c13_write <= 1'b0;
        end else begin
            c13_count <= c12_count;
            c13_read  <= c12_read;
            c13_write <= c12_write;
        end
    end

    always_ff @(posedge clk) begin
        c13_filter    <= c12_filter;
        c13_increment <= c12_increment;
    end

    // Cycle 14: forward, increment and write. The write one cycle back
    // missed the read, and the one two back wrote on the read edge itself
    logic         history1_valid;
    logic [8:0]   history1_filter;
    logic [127:0] history1_data;
    logic         history2_valid;
    logic [8:0]   history2_filter;
    logic [127:0] history2_data;
    logic         hit1;
    logic         hit2;
    logic [31:0]  base [4];

    assign write_now = c13_count || c13_write;
    assign hit1      = history1_valid && history1_filter == c13_filter;
    assign hit2      = history2_valid && history2_filter == c13_filter;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (hit1) begin
                base[k] = history1_data[32 * k +: 32];
            end else if (hit2) begin
                base[k] = history2_data[32 * k +: 32];
            end else begin
                base[k] = c13_data[2 * k + int'(c13_filter[8])];
            end
            if (c13_write) begin
                next_value[k] = hold_wdata[32 * k +: 32];
            end else begin
                next_value[k] = base[k] + {31'd0, c13_increment[k]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history1_valid <= 1'b0;
            history2_valid <= 1'b0;
        end else begin
            history1_valid <= write_now;
            history2_valid <= history1_valid;
        end
    end

    always_ff @(posedge clk) begin
        history1_filter <= c13_filter;
        history1_data   <= {next_value[3], next_value[2], next_value[1], next_value[0]};
        history2_filter <= history1_filter;
        history2_data   <= history1_data;
    end

    // Return the operation's result
    logic result_load;
    logic result_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= c13_read || c13_write;
        end
    end

    assign result_load = c13_read || c13_write;

    psfp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (c13_read) begin
            cfg_rdata <= {base[3], base[2], base[1], base[0]};
        end else begin
            cfg_rdata <= 128'd0;
        end
    end

endmodule

// Two-rate meters

module psfp_meter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         init_active,
    input  logic [7:0]   init_addr,

    // Stage 4 descriptor
    input  logic         s4_valid,
    input  logic         s4_meter_en,
    input  logic [8:0]   s4_meter_id,
    input  logic [15:0]  s4_length,
    input  logic         s4_dei,

    // Stage 7 drop before the meter
    input  logic         s7_pre_drop,

    // Configuration slot
    input  logic         s4_cfg_valid,
    input  logic         s4_cfg_write,
    input  logic [3:0]   s4_cfg_table,
    input  logic [8:0]   s4_cfg_index,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] s4_cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         cfg_done,
    output logic [127:0] cfg_rdata,

    // Stage 9 colour
    output logic         s9_metered,
    output logic         s9_green,
    output logic         s9_yellow,
    output logic         s9_red,
    output logic         s9_drop_yellow
);

    localparam logic [3:0] TABLE_CONFIG = 4'd4;
    localparam logic [3:0] TABLE_STATE  = 4'd5;
    localparam int         NUM_METERS   = 512;
    localparam int         GROUP_SIZE   = 16;
    localparam int         NUM_GROUPS   = NUM_METERS / GROUP_SIZE;
    localparam int         TERM_WIDTH   = 27;

    // Meter state word, the same layout as the state macros
    typedef struct packed {
        logic [14:0] last;
        logic        mark;
        logic [23:0] eb;
        logic [23:0] cb;
    } state_t;

    // Bucket loop operands, all known before the loop
    typedef struct packed {
        logic                  mark_red_en;
        logic                  green_in;
        logic                  cb_fill;
        logic                  eb_fill;
        logic                  cap_enable;
        logic                  overflow_enable;
        logic                  cbs_fits;
        logic                  ebs_fits;
        logic [23:0]           cbs;
        logic [23:0]           ebs;
        logic [23:0]           cbs_less_length;
        logic [23:0]           ebs_less_length;
        logic [TERM_WIDTH-1:0] cb_keep;
        logic [TERM_WIDTH-1:0] cb_draw;
        logic [TERM_WIDTH-1:0] cb_over;
        logic [TERM_WIDTH-1:0] eb_keep;
        logic [TERM_WIDTH-1:0] eb_draw;
        logic [TERM_WIDTH-1:0] eb_over;
        logic [TERM_WIDTH-1:0] joint_keep;
        logic [TERM_WIDTH-1:0] joint_draw;
        logic [TERM_WIDTH-1:0] joint_over;
    } terms_t;

    // Meter time
    // The count is held at 0 until six cycles after initialization. It then reads k in the cycle where a slot accepted
    // k cycles after desc_ready rose reaches stage 6 and samples it.
    logic [5:0]  time_hold;
    logic [29:0] meter_time;
    logic        low_full;

    // Flag a full low part a cycle ahead, so the upper count adds a registered carry
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_hold  <= '1;
            meter_time <= '0;
            low_full   <= 1'b0;
        end else if (time_hold[5]) begin
            time_hold  <= {time_hold[4:0], init_active};
            meter_time <= '0;
            low_full   <= 1'b0;
        end else begin
            time_hold         <= {time_hold[4:0], init_active};
            meter_time[13:0]  <= meter_time[13:0] + 14'd1;
            meter_time[29:14] <= meter_time[29:14] + {15'd0, low_full};
            low_full          <= meter_time[13:0] == 14'h3ffe;
        end
    end

    // Flag the units whose top time bit changes at the coming edge
    logic [15:0] tick;
    logic [3:0]  tick_reach;

    assign tick[0] = low_full;

    for (genvar u = 1; u < 16; u++) begin : g_tick
        assign tick[u] = low_full && &meter_time[u + 13:14];
    end

    // Name the largest unit that ticks; a meter ticks when its unit is not above it
    always_comb begin
        tick_reach = 4'd0;
        for (int u = 1; u < 16; u++) begin
            if (tick[u]) begin
                tick_reach = 4'(u);
            end
        end
    end

    // Slots further down, read by every younger stage
    logic        s6_desc;
    logic        s6_config;
    logic        s6_state;
    logic        s6_write;
    logic        s6_unit_change;
    logic [8:0]  s6_id;
    logic        s7_desc;
    logic        s7_always_writes;
    logic        s7_unit_change;
    logic [8:0]  s7_id;
    logic        s8_write;
    logic        s8_unit_change;
    logic [8:0]  s8_id;
    logic        s9_write;
    logic        s9_saturate;
    logic [8:0]  s9_id;
    logic [3:0]  s9_unit;
    logic        s9_now_top;
    state_t      s9_word;

    // Decode the stage 4 slot
    logic        slot_desc;
    logic        slot_config;
    logic        slot_state;
    logic        slot_config_write;
    logic        slot_state_write;
    logic [8:0]  slot_id;

    assign slot_desc         = s4_valid && s4_meter_en;
    assign slot_config       = s4_cfg_valid && s4_cfg_table == TABLE_CONFIG;
    assign slot_state        = s4_cfg_valid && s4_cfg_table == TABLE_STATE;
    assign slot_config_write = slot_config && s4_cfg_write;
    assign slot_state_write  = slot_state && s4_cfg_write;
    assign slot_id           = s4_cfg_valid ? s4_cfg_index : s4_meter_id;

    // Configuration macros
    logic        config_access;
    logic        config_write;
    logic [7:0]  config_addr;
    logic [63:0] config_wdata;
    logic        mcfg0_enable;
    logic        mcfg1_enable;
    logic [63:0] mcfg0_rdata;
    logic [63:0] mcfg1_rdata;

    assign config_access = slot_desc || slot_config;
    assign config_write  = init_active || slot_config_write;
    assign config_addr   = init_active ? init_addr : slot_id[7:0];
    assign config_wdata  = init_active ? 64'd0 : s4_cfg_wdata[63:0];
    assign mcfg0_enable  = init_active || (config_access && !slot_id[8]);
    assign mcfg1_enable  = init_active || (config_access && slot_id[8]);

    psfp_sram_sp256x64 u_mcfg0 (
        .clk    (clk),
        .enable (mcfg0_enable),
        .write  (config_write),
        .addr   (config_addr),
        .wdata  (config_wdata),
        .rdata  (mcfg0_rdata)
    );

    psfp_sram_sp256x64 u_mcfg1 (
        .clk    (clk),
        .enable (mcfg1_enable),
        .write  (config_write),
        .addr   (config_addr),
        .wdata  (config_wdata),
        .rdata  (mcfg1_rdata)
    );

    // State macros, read in cycle 5 and written from stage 9
    logic        state_read;
    logic        state_write0;
    logic        state_write1;
    logic [7:0]  state_write_addr;
    logic [63:0] state_wdata;
    logic [31:0] mst0_rdata;
    logic [31:0] mst1_rdata;
    logic [31:0] mst2_rdata;
    logic [31:0] mst3_rdata;

    assign state_read       = slot_desc || slot_state || slot_config_write;
    assign state_write0     = init_active || (s9_write && !s9_id[8]);
    assign state_write1     = init_active || (s9_write && s9_id[8]);
    assign state_write_addr = init_active ? init_addr : s9_id[7:0];
    assign state_wdata      = init_active ? 64'd0 : s9_word;

    psfp_sram_tp256x32 u_mst0 (
        .clk          (clk),
        .read_enable  (state_read && !slot_id[8]),
        .read_addr    (slot_id[7:0]),
        .read_data    (mst0_rdata),
        .write_enable (state_write0),
        .write_addr   (state_write_addr),
        .write_data   (state_wdata[31:0])
    );

    psfp_sram_tp256x32 u_mst1 (
        .clk          (clk),
        .read_enable  (state_read && !slot_id[8]),
        .read_addr    (slot_id[7:0]),
        .read_data    (mst1_rdata),
        .write_enable (state_write0),
        .write_addr   (state_write_addr),
        .write_data   (state_wdata[63:32])
    );

    psfp_sram_tp256x32 u_mst2 (
        .clk          (clk),
        .read_enable  (state_read && slot_id[8]),
        .read_addr    (slot_id[7:0]),
        .read_data    (mst2_rdata),
        .write_enable (state_write1),
        .write_addr   (state_write_addr),
        .write_data   (state_wdata[31:0])
    );

    psfp_sram_tp256x32 u_mst3 (
        .clk          (clk),
        .read_enable  (state_read && slot_id[8]),
        .read_addr    (slot_id[7:0]),
        .read_data    (mst3_rdata),
        .write_enable (state_write1),
        .write_addr   (state_write_addr),
        .write_data   (state_wdata[63:32])
    );

    // Stage 5: capture the writer at distance 5, which writes on the read edge
    logic        s5_desc;
    logic        s5_config;
    logic        s5_state;
    logic        s5_write;
    logic [8:0]  s5_id;
    logic [15:0] s5_length;
    logic        s5_dei;
    logic [3:0]  s5_new_unit;
    logic        s5_forward;
    logic        s5_forward_saturate;
    state_t      s5_forward_word;
    logic [48:0] state_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_desc   <= 1'b0;
            s5_config <= 1'b0;
            s5_state  <= 1'b0;
        end else begin
            s5_desc   <= slot_desc;
            s5_config <= slot_config;
            s5_state  <= slot_state;
        end
    end

    always_ff @(posedge clk) begin
        s5_write            <= s4_cfg_write;
        s5_id               <= slot_id;
        s5_length           <= slot_desc ? s4_length : 16'd0;
        s5_dei              <= s4_dei;
        s5_new_unit         <= s4_cfg_wdata[57:54];
        s5_forward          <= s9_write && s9_id == slot_id;
        s5_forward_saturate <= s9_saturate;
        s5_forward_word     <= s9_word;
    end

    // Hold the state write operand; one operation is in flight at a time
    logic state_hold_clk;

    psfp_clock_gate u_state_hold_gate (
        .clk         (clk),
        .enable      (slot_state_write),
        .test_enable (scan_en),
        .gated_clk   (state_hold_clk)
    );

    always_ff @(posedge state_hold_clk) begin
        state_hold <= s4_cfg_wdata[48:0];
    end

    // Unit copies and ages, one clock gate for each group of meters
    logic [NUM_METERS-1:0][3:0] unit_copy;
    logic [NUM_METERS-1:0][1:0] age;
    logic                       unit_load;
    logic [3:0]                 unit_next;
    logic                       age_write_value;

    assign unit_load = init_active || slot_config_write;
    assign unit_next = init_active ? 4'd0 : s4_cfg_wdata[57:54];

    // The age written back counts the ticks since the writer sampled its time,
    // so a tick between the sample and the write is not lost
    assign age_write_value = meter_time[5'd14 + {1'b0, s9_unit}] ^ tick[s9_unit] ^ s9_now_top;

    // Every unit ticks together with unit 0, so tick[0] opens all groups
    for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
        logic group_enable;
        logic group_clk;

        assign group_enable = init_active || tick[0] || (unit_load && slot_id[8:4] == 5'(g))
                              || (s9_write && s9_id[8:4] == 5'(g));

        psfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (group_enable),
            .test_enable (scan_en),
            .gated_clk   (group_clk)
        );

        for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_meter
            logic       unit_select;
            logic       age_select;
            logic       age_tick;
            logic [3:0] unit;
            logic [1:0] count;

            assign unit_select = init_active || (unit_load && slot_id[3:0] == 4'(i) && slot_id[8:4] == 5'(g));
            assign age_select  = s9_write && s9_id[3:0] == 4'(i) && s9_id[8:4] == 5'(g);
            assign age_tick    = tick[0] && unit <= tick_reach;

            always_ff @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    unit <= 4'd0;
                end else if (unit_select) begin
                    unit <= unit_next;
                end
            end

            always_ff @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 2'd3;
                end else if (init_active) begin
                    count <= 2'd3;
                end else if (age_select) begin
                    count <= s9_saturate ? 2'd3 : {1'b0, age_write_value};
                end else if (age_tick && count != 2'd3) begin
                    count <= count + 2'd1;
                end
            end

            assign unit_copy[GROUP_SIZE * g + i] = unit;
            assign age[GROUP_SIZE * g + i]       = count;
        end
    end

    // Read the unit and the age in two steps, the group of the slot at edge 5 and the meter at edge 6
    // A configuration write still reads its old unit. The age taken at edge 5 misses a tick at that edge, so the
    // tick flags are taken with it and added at edge 6.
    logic [GROUP_SIZE-1:0][3:0] s5_group_unit;
    logic [GROUP_SIZE-1:0][1:0] s5_group_age;
    logic                       s5_tick;
    logic [3:0]                 s5_tick_reach;
    logic [3:0]                 s5_unit;
    logic [1:0]                 s5_age;
    logic                       s5_late_tick;

    always_ff @(posedge clk) begin
        for (int i = 0; i < GROUP_SIZE; i++) begin
            s5_group_unit[i] <= unit_copy[{slot_id[8:4], 4'(i)}];
            s5_group_age[i]  <= age[{slot_id[8:4], 4'(i)}];
        end
        s5_tick       <= tick[0];
        s5_tick_reach <= tick_reach;
    end

    assign s5_unit      = s5_group_unit[s5_id[3:0]];
    assign s5_age       = s5_group_age[s5_id[3:0]];
    assign s5_late_tick = s5_tick && s5_unit <= s5_tick_reach;

    // Stage 6: capture the macros, sample the time, find the writers in flight
    // Three copies of the bank select split its load, as the elapsed time starts at the last-update field
    logic        s6_config_bank;
    logic        s6_state_bank;
    logic        s6_last_bank;
    logic [63:0] s6_config0;
    logic [63:0] s6_config1;
    state_t      s6_state0;
    state_t      s6_state1;
    logic [15:0] s6_length;
    logic        s6_dei;
    logic [14:0] s6_now;
    logic [3:0]  s6_unit;
    logic        s6_aged;
    logic        s6_near1;
    logic        s6_near2;
    logic        s6_near3;
    logic        s6_forward;
    logic        s6_forward_saturate;
    state_t      s6_forward_word;
    logic        s5_hit4;
    logic        s7_writes;

    assign s5_hit4   = s9_write && s9_id == s5_id;
    assign s7_writes = s7_always_writes || (s7_desc && !s7_pre_drop);

    always_ff @(posedge clk) begin
        s6_config0 <= mcfg0_rdata;
        s6_config1 <= mcfg1_rdata;
        s6_state0  <= {mst1_rdata, mst0_rdata};
        s6_state1  <= {mst3_rdata, mst2_rdata};
    end

    // A write that changes the unit passes the state on and saturates the age, because the last-update time is
    // kept in the old unit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_desc        <= 1'b0;
            s6_config      <= 1'b0;
            s6_state       <= 1'b0;
            s6_unit_change <= 1'b0;
        end else begin
            s6_desc        <= s5_desc;
            s6_config      <= s5_config;
            s6_state       <= s5_state;
            s6_unit_change <= s5_config && s5_write && s5_unit != s5_new_unit;
        end
    end

    // Distance 1 waits for its drop flag, which comes in the next cycle
    always_ff @(posedge clk) begin
        s6_write            <= s5_write;
        s6_id               <= s5_id;
        s6_config_bank      <= s5_id[8];
        s6_state_bank       <= s5_id[8];
        s6_last_bank        <= s5_id[8];
        s6_length           <= s5_length;
        s6_dei              <= s5_dei;
        s6_now              <= meter_time[{1'b0, s5_unit} +: 15];
        s6_unit             <= s5_unit;
        s6_aged             <= s5_age[1] || (s5_age[0] && s5_late_tick);
        s6_near1            <= (s6_desc || (s6_state && s6_write) || s6_unit_change) && s6_id == s5_id;
        s6_near2            <= s7_writes && s7_id == s5_id;
        s6_near3            <= s8_write && s8_id == s5_id;
        s6_forward          <= s5_hit4 || s5_forward;
        s6_forward_saturate <= s5_hit4 ? s9_saturate : s5_forward_saturate;
        s6_forward_word     <= s5_hit4 ? s9_word : s5_forward_word;
    end

    // Stage 7: configuration fields
    logic [63:0] config_word;
    logic [11:0] cir_mant;
    logic [11:0] eir_mant;
    logic [18:0] cir_scaled;
    logic [18:0] eir_scaled;
    logic [20:0] cir_triple;
    logic [20:0] eir_triple;
    logic [23:0] cbs;
    logic [23:0] ebs;

    assign config_word = s6_config_bank ? s6_config1 : s6_config0;
    assign cir_mant    = config_word[11:0];
    assign eir_mant    = config_word[26:15];
    assign cir_scaled  = {7'd0, cir_mant} << config_word[14:12];
    assign eir_scaled  = {7'd0, eir_mant} << config_word[29:27];
    assign cir_triple  = ({8'd0, cir_mant, 1'd0} + {9'd0, cir_mant}) << config_word[14:12];
    assign eir_triple  = ({8'd0, eir_mant, 1'd0} + {9'd0, eir_mant}) << config_word[29:27];
    assign cbs         = {16'd0, config_word[37:30]} << config_word[41:38];
    assign ebs         = {16'd0, config_word[49:42]} << config_word[53:50];

    // Stage 7: pick the prior state and the elapsed time
    // A writer in flight is at most five cycles older, so the time since it is below 8 units and three bits of
    // each time give it. Only the memory word needs the full 15-bit difference.
    state_t      memory_word;
    logic        hit1;
    logic        in_flight;
    logic        near_saturate;
    logic [2:0]  near_last;
    logic [2:0]  elapsed_near;
    logic [14:0] elapsed_memory;
    logic        saturated;
    logic        credit_enable;
    logic [14:0] elapsed;
    logic [14:0] s7_now;
    logic [14:0] s8_now;

    assign memory_word.last = s6_last_bank ? s6_state1.last : s6_state0.last;
    assign memory_word.mark = s6_state_bank ? s6_state1.mark : s6_state0.mark;
    assign memory_word.eb   = s6_state_bank ? s6_state1.eb : s6_state0.eb;
    assign memory_word.cb   = s6_state_bank ? s6_state1.cb : s6_state0.cb;

    assign hit1      = s6_near1 && (s7_always_writes || !s7_pre_drop);
    assign in_flight = hit1 || s6_near2 || s6_near3 || s6_forward;

    always_comb begin
        if (hit1) begin
            near_saturate = s7_unit_change;
            near_last     = s7_now[2:0];
        end else if (s6_near2) begin
            near_saturate = s8_unit_change;
            near_last     = s8_now[2:0];
        end else if (s6_near3) begin
            near_saturate = s9_saturate;
            near_last     = s9_word.last[2:0];
        end else begin
            near_saturate = s6_forward_saturate;
            near_last     = s6_forward_word.last[2:0];
        end
    end

    assign elapsed_near   = s6_now[2:0] - near_last;
    assign elapsed_memory = s6_now - memory_word.last;
    assign saturated      = in_flight ? near_saturate : s6_aged;
    assign credit_enable  = s6_desc && !saturated;

    always_comb begin
        if (!credit_enable) begin
            elapsed = 15'd0;
        end else if (in_flight) begin
            elapsed = {12'd0, elapsed_near};
        end else begin
            elapsed = elapsed_memory;
        end
    end

    logic        s7_config;
    logic        s7_state;
    logic        s7_write;
    logic [3:0]  s7_unit;
    logic        s7_take1;
    logic        s7_take2;
    logic        s7_saturated;
    state_t      s7_word;
    logic [101:0] s7_cir_rows;
    logic [101:0] s7_eir_rows;
    logic        s7_cir_set;
    logic        s7_eir_set;
    logic        s7_coupling;
    logic        s7_drop_yellow;
    logic        s7_mark_red_en;
    logic        s7_green_in;
    logic [15:0] s7_length;
    logic [23:0] s7_cbs;
    logic [23:0] s7_ebs;
    logic [23:0] s7_cbs_less_length;
    logic [23:0] s7_ebs_less_length;
    logic [TERM_WIDTH-1:0] s7_minus_length;
    logic [TERM_WIDTH-1:0] s7_minus_cbs_one;
    logic [TERM_WIDTH-1:0] s7_minus_ebs_one;
    logic [TERM_WIDTH-1:0] s7_minus_cbs;
    logic [TERM_WIDTH-1:0] s7_minus_cbs_length;
    logic [TERM_WIDTH-1:0] s7_minus_cbs_ebs_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_desc          <= 1'b0;
            s7_config        <= 1'b0;
            s7_state         <= 1'b0;
            s7_always_writes <= 1'b0;
            s7_unit_change   <= 1'b0;
        end else begin
            s7_desc          <= s6_desc;
            s7_config        <= s6_config;
            s7_state         <= s6_state;
            s7_always_writes <= (s6_state && s6_write) || s6_unit_change;
            s7_unit_change   <= s6_unit_change;
        end
    end

    always_ff @(posedge clk) begin
        s7_write       <= s6_write;
        s7_id          <= s6_id;
        s7_now         <= s6_now;
        s7_unit        <= s6_unit;
        s7_take1       <= hit1;
        s7_take2       <= s6_near2 && !hit1;
        s7_saturated   <= s6_desc && saturated;
        s7_word        <= s6_near3 ? s9_word : (s6_forward ? s6_forward_word : memory_word);
        s7_cir_rows    <= product_rows(cir_scaled, cir_triple, elapsed);
        s7_eir_rows    <= product_rows(eir_scaled, eir_triple, elapsed);
        s7_cir_set     <= cir_mant != 12'd0;
        s7_eir_set     <= eir_mant != 12'd0;
        s7_coupling    <= config_word[59];
        s7_drop_yellow <= config_word[60];
        s7_mark_red_en <= s6_desc && config_word[61];
        s7_green_in    <= s6_desc && !(config_word[58] && s6_dei);
        s7_length      <= s6_length;
        s7_cbs         <= cbs;
        s7_ebs         <= ebs;
    end

    // Fold the constant parts of every loop operand
    always_ff @(posedge clk) begin
        s7_cbs_less_length   <= cbs - 24'(s6_length);
        s7_ebs_less_length   <= ebs - 24'(s6_length);
        s7_minus_length      <= -TERM_WIDTH'(s6_length);
        s7_minus_cbs_one     <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(1);
        s7_minus_ebs_one     <= -TERM_WIDTH'(ebs) - TERM_WIDTH'(1);
        s7_minus_cbs         <= -TERM_WIDTH'(cbs);
        s7_minus_cbs_length  <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(s6_length);
        s7_minus_cbs_ebs_one <= -TERM_WIDTH'(cbs) - TERM_WIDTH'(ebs) - TERM_WIDTH'(1);
    end

    // Stage 8: finish the credits and every loop operand
    logic [67:0] cir_rows;
    logic [67:0] eir_rows;
    logic        cir_fraction_carry;
    logic        eir_fraction_carry;
    logic [TERM_WIDTH-1:0] cir_high0;
    logic [TERM_WIDTH-1:0] cir_high1;
    logic [TERM_WIDTH-1:0] eir_high0;
    logic [TERM_WIDTH-1:0] eir_high1;
    logic [67:0] joint_rows1;
    logic [67:0] joint_rows2;
    logic [TERM_WIDTH-1:0] joint_sum;
    logic [TERM_WIDTH-1:0] joint_carry;
    state_t      own_prior;

    // Keep each credit as two rows and the carry out of its dropped fraction
    // The loop operands then need one carry-propagate add each, not a second one behind the credit.
    assign cir_rows           = add3(s7_cir_rows[33:0], s7_cir_rows[67:34], s7_cir_rows[101:68]);
    assign eir_rows           = add3(s7_eir_rows[33:0], s7_eir_rows[67:34], s7_eir_rows[101:68]);
    assign cir_fraction_carry = fraction_carry(cir_rows[11:0], cir_rows[45:34]);
    assign eir_fraction_carry = fraction_carry(eir_rows[11:0], eir_rows[45:34]);
    assign cir_high0          = TERM_WIDTH'(cir_rows[33:12]);
    assign cir_high1          = TERM_WIDTH'(cir_rows[67:46]);
    assign eir_high0          = TERM_WIDTH'(eir_rows[33:12]);
    assign eir_high1          = TERM_WIDTH'(eir_rows[67:46]);

    // Merge both credits for the coupled operands; the excess carry takes the free low bit
    assign joint_rows1 = add3(34'(cir_high0), 34'(cir_high1), 34'(eir_high0));
    assign joint_rows2 = add3(joint_rows1[33:0], joint_rows1[67:34] | 34'(eir_fraction_carry), 34'(eir_high1));
    assign joint_sum   = TERM_WIDTH'(joint_rows2[33:0]);
    assign joint_carry = TERM_WIDTH'(joint_rows2[67:34]);

    // Take the operand of a state write, else the writer at distance 2
    always_comb begin
        if (s7_state && s7_write) begin
            own_prior = {s7_word.last, state_hold};
        end else if (s7_take2) begin
            own_prior = s9_word;
        end else begin
            own_prior = s7_word;
        end
    end

    logic        s8_config;
    logic        s8_state;
    logic        s8_metered;
    logic        s8_pass;
    logic [2:0]  s8_take1;
    logic [3:0]  s8_unit;
    logic        s8_drop_yellow;
    state_t      s8_word;
    terms_t      s8_terms;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_config      <= 1'b0;
            s8_state       <= 1'b0;
            s8_metered     <= 1'b0;
            s8_write       <= 1'b0;
            s8_unit_change <= 1'b0;
        end else begin
            s8_config      <= s7_config;
            s8_state       <= s7_state;
            s8_metered     <= s7_desc && !s7_pre_drop;
            s8_write       <= s7_writes;
            s8_unit_change <= s7_unit_change;
        end
    end

    // State reads and unit changes pass the prior word on untouched
    always_ff @(posedge clk) begin
        s8_pass                  <= (s7_state && !s7_write) || s7_unit_change;
        s8_take1                 <= {3{s7_take1 && !(s7_state && s7_write)}};
        s8_id                    <= s7_id;
        s8_now                   <= s7_now;
        s8_unit                  <= s7_unit;
        s8_drop_yellow           <= s7_drop_yellow;
        s8_word                  <= own_prior;
        s8_terms.mark_red_en     <= s7_mark_red_en;
        s8_terms.green_in        <= s7_green_in;
        s8_terms.cb_fill         <= s7_saturated && s7_cir_set;
        s8_terms.eb_fill         <= s7_saturated && (s7_eir_set || (s7_coupling && s7_cir_set));
        s8_terms.cap_enable      <= s7_desc && !s7_saturated;
        s8_terms.overflow_enable <= s7_desc && !s7_saturated && s7_coupling;
        s8_terms.cbs_fits        <= 24'(s7_length) <= s7_cbs;
        s8_terms.ebs_fits        <= 24'(s7_length) <= s7_ebs;
        s8_terms.cbs             <= s7_cbs;
        s8_terms.ebs             <= s7_ebs;
        s8_terms.cbs_less_length <= s7_cbs_less_length;
        s8_terms.ebs_less_length <= s7_ebs_less_length;
        s8_terms.cb_keep         <= term_add(cir_high0, cir_high1, cir_fraction_carry);
        s8_terms.cb_draw         <= term_sum3(cir_high0, cir_high1, s7_minus_length, cir_fraction_carry);
        s8_terms.cb_over         <= term_sum3(cir_high0, cir_high1, s7_minus_cbs_one, cir_fraction_carry);
        s8_terms.eb_keep         <= term_add(eir_high0, eir_high1, eir_fraction_carry);
        s8_terms.eb_draw         <= term_sum3(eir_high0, eir_high1, s7_minus_length, eir_fraction_carry);
        s8_terms.eb_over         <= term_sum3(eir_high0, eir_high1, s7_minus_ebs_one, eir_fraction_carry);
        s8_terms.joint_keep      <= term_sum3(joint_sum, joint_carry, s7_minus_cbs, cir_fraction_carry);
        s8_terms.joint_draw      <= term_sum3(joint_sum, joint_carry, s7_minus_cbs_length, cir_fraction_carry);
        s8_terms.joint_over      <= term_sum3(joint_sum, joint_carry, s7_minus_cbs_ebs_one, cir_fraction_carry);
    end

    // Stage 9: bucket loop. The writer at distance 1 hands its result straight
    // back through s9_word, so the loop is this one cycle
    state_t      prior;
    logic [51:0] result;

    // Each copy of the select drives one field
    assign prior.last = s8_take1[0] ? s9_word.last : s8_word.last;
    assign prior.mark = s8_take1[0] ? s9_word.mark : s8_word.mark;
    assign prior.eb   = s8_take1[1] ? s9_word.eb : s8_word.eb;
    assign prior.cb   = s8_take1[2] ? s9_word.cb : s8_word.cb;
    assign result     = bucket_update(prior[48:0], s8_terms);

    logic s9_config;
    logic s9_state;
    logic s9_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_config   <= 1'b0;
            s9_state    <= 1'b0;
            s9_write    <= 1'b0;
            s9_metered  <= 1'b0;
            s9_saturate <= 1'b0;
        end else begin
            s9_config   <= s8_config;
            s9_state    <= s8_state;
            s9_write    <= s8_write;
            s9_metered  <= s8_metered;
            s9_saturate <= s8_unit_change;
        end
    end

    always_ff @(posedge clk) begin
        s9_read        <= s8_state && s8_pass;
        s9_id          <= s8_id;
        s9_unit        <= s8_unit;
        s9_now_top     <= s8_now[14];
        s9_word.last   <= s8_pass ? prior.last : s8_now;
        s9_word.mark   <= result[48];
        s9_word.eb     <= result[47:24];
        s9_word.cb     <= result[23:0];
        s9_green       <= result[51];
        s9_yellow      <= result[50];
        s9_red         <= result[49];
        s9_drop_yellow <= s8_drop_yellow;
    end

    // Configuration results, returned at edge 10 for both tables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_done <= 1'b0;
        end else begin
            cfg_done <= s9_config || s9_state;
        end
    end

    // The raw word is returned, bit 62 included, straight from its capture flop
    logic result_load;
    logic result_clk;

    assign result_load = s6_config || s9_state;

    psfp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (s6_config) begin
            cfg_rdata <= {64'd0, s6_write ? 64'd0 : config_word};
        end else begin
            cfg_rdata <= {64'd0, s9_read ? s9_word : 64'd0};
        end
    end

    // Update one bucket pair from its prior state; returns the colour and {mark, eb, cb}
    function automatic logic [51:0] bucket_update(input logic [48:0] start, input terms_t terms);
        logic                  mark;
        logic [TERM_WIDTH-1:0] cb_start;
        logic [TERM_WIDTH-1:0] eb_start;
        logic [23:0]           cb_keep;
        logic [TERM_WIDTH-1:0] cb_draw;
        logic [TERM_WIDTH-1:0] cb_over;
        logic [23:0]           eb_keep;
        logic [TERM_WIDTH-1:0] eb_draw;
        logic [TERM_WIDTH-1:0] eb_over;
        logic [23:0]           joint_keep;
        logic [TERM_WIDTH-1:0] joint_draw;
        logic [TERM_WIDTH-1:0] joint_over;
        logic                  cb_capped;
        logic                  overflow;
        logic                  eb_capped;
        logic                  green_fits;
        logic                  yellow_fits;
        logic                  forced_red;
        logic                  green;
        logic                  yellow;
        logic                  red;
        logic [23:0]           cb_next;
        logic [23:0]           eb_next;
        logic                  mark_next;

        mark     = start[48];
        eb_start = TERM_WIDTH'(start[47:24]);
        cb_start = TERM_WIDTH'(start[23:0]);

        // Sums and signs; a clear sign bit means the bucket holds enough
        cb_keep    = 24'(term_add(cb_start, terms.cb_keep, 1'b0));
        cb_draw    = term_add(cb_start, terms.cb_draw, 1'b0);
        cb_over    = term_add(cb_start, terms.cb_over, 1'b0);
        eb_keep    = 24'(term_add(eb_start, terms.eb_keep, 1'b0));
        eb_draw    = term_add(eb_start, terms.eb_draw, 1'b0);
        eb_over    = term_add(eb_start, terms.eb_over, 1'b0);
        joint_keep = 24'(term_sum3(cb_start, eb_start, terms.joint_keep, 1'b0));
        joint_draw = term_sum3(cb_start, eb_start, terms.joint_draw, 1'b0);
        joint_over = term_sum3(cb_start, eb_start, terms.joint_over, 1'b0);

        // Colour
        cb_capped   = terms.cb_fill || (terms.cap_enable && !cb_over[TERM_WIDTH-1]);
        overflow    = terms.overflow_enable && !cb_over[TERM_WIDTH-1];
        eb_capped   = terms.eb_fill
                      || (terms.cap_enable && !(overflow ? joint_over[TERM_WIDTH-1] : eb_over[TERM_WIDTH-1]));
        green_fits  = terms.cb_fill ? terms.cbs_fits
                                    : !cb_draw[TERM_WIDTH-1] && (terms.cbs_fits || !terms.cap_enable);
        yellow_fits = terms.eb_fill ? terms.ebs_fits
                                    : (!eb_draw[TERM_WIDTH-1]
                                       || (terms.overflow_enable && !joint_draw[TERM_WIDTH-1]))
                                      && (terms.ebs_fits || !terms.cap_enable);
        forced_red  = terms.mark_red_en && mark;
        green       = !forced_red && terms.green_in && green_fits;
        yellow      = !forced_red && !green && yellow_fits;
        red         = !green && !yellow;

        // New buckets
        if (cb_capped) begin
            cb_next = green ? terms.cbs_less_length : terms.cbs;
        end else begin
            cb_next = green ? cb_draw[23:0] : cb_keep;
        end

        if (eb_capped) begin
            eb_next = yellow ? terms.ebs_less_length : terms.ebs;
        end else if (overflow) begin
            eb_next = yellow ? joint_draw[23:0] : joint_keep;
        end else begin
            eb_next = yellow ? eb_draw[23:0] : eb_keep;
        end

        mark_next = mark || (red && terms.mark_red_en);
        return {green, yellow, red, mark_next, eb_next, cb_next};
    endfunction

    // Multiply in radix 4 and reduce the eight rows to three
    function automatic logic [101:0] product_rows(input logic [18:0] single, input logic [20:0] triple,
                                                  input logic [14:0] multiplier);
        logic [16:0] digits;
        logic [20:0] multiple;
        logic [33:0] row [8];
        logic [33:0] level1 [6];
        logic [33:0] level2 [4];
        logic [33:0] level3 [3];

        digits = {2'd0, multiplier};
        for (int i = 0; i < 8; i++) begin
            case (digits[2 * i +: 2])
                2'd0: multiple = 21'd0;
                2'd1: multiple = {2'd0, single};
                2'd2: multiple = {1'd0, single, 1'd0};
                default: multiple = triple;
            endcase
            row[i] = 34'(multiple) << (2 * i);
        end

        {level1[1], level1[0]} = add3(row[0], row[1], row[2]);
        {level1[3], level1[2]} = add3(row[3], row[4], row[5]);
        level1[4] = row[6];
        level1[5] = row[7];
        {level2[1], level2[0]} = add3(level1[0], level1[1], level1[2]);
        {level2[3], level2[2]} = add3(level1[3], level1[4], level1[5]);
        {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2]);
        level3[2] = level2[3];
        return {level3[2], level3[1], level3[0]};
    endfunction

    // Loop operand sums, two's complement
    function automatic logic [TERM_WIDTH-1:0] term_add(input logic [TERM_WIDTH-1:0] a,
                                                       input logic [TERM_WIDTH-1:0] b,
                                                       input logic              carry_in);
        return a + b + TERM_WIDTH'(carry_in);
    endfunction

    function automatic logic [TERM_WIDTH-1:0] term_sum3(input logic [TERM_WIDTH-1:0] a,
                                                        input logic [TERM_WIDTH-1:0] b,
                                                        input logic [TERM_WIDTH-1:0] c,
                                                        input logic              carry_in);
        logic [67:0] rows;

        rows = add3(34'(a), 34'(b), 34'(c));
        return TERM_WIDTH'(rows[33:0] + rows[67:34] + 34'(carry_in));
    endfunction

    // Carry out of the sum of two 12-bit fractions
    function automatic logic fraction_carry(input logic [11:0] a, input logic [11:0] b);
        return ({1'b0, a} + {1'b0, b}) >> 12 != 13'd0;
    endfunction

    // Every row sums to the product, which is below 2^34, so no carry is lost
    function automatic logic [67:0] add3(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
        logic [33:0] sum;
        logic [33:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

endmodule

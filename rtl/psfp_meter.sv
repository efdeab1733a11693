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

    // Meter state word, the same layout as the state macros
    typedef struct packed {
        logic [14:0] last;
        logic        mark;
        logic [23:0] eb;
        logic [23:0] cb;
    } state_t;

    // Loop terms known before the loop
    typedef struct packed {
        logic        mark_red_en;
        logic        green_in;
        logic        cb_fill;
        logic        eb_fill;
        logic        cap_enable;
        logic        overflow_enable;
        logic [23:0] cbs;
        logic [23:0] ebs;
        logic [23:0] cbs_less_length;
        logic [23:0] ebs_less_length;
        logic        length_fits_cbs;
        logic        length_fits_ebs;
        logic [27:0] cb_credit;
        logic [27:0] cb_draw;
        logic [27:0] cb_over;
        logic [27:0] eb_credit;
        logic [27:0] eb_draw;
        logic [27:0] eb_over;
        logic [27:0] joint_credit;
        logic [27:0] joint_draw;
        logic [27:0] joint_over;
    } terms_t;

    // Meter time and per-unit ticks
    logic [29:0] meter_time;
    logic [15:0] tick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meter_time <= '0;
        end else begin
            meter_time <= meter_time + 30'd1;
        end
    end

    // Flag the units whose top time bit changes at the coming edge
    always_comb begin
        tick[0] = &meter_time[13:0];
        for (int u = 1; u < 16; u++) begin
            tick[u] = tick[u - 1] & meter_time[u + 13];
        end
    end

    // Writers in flight, seen by every younger stage
    logic        s7_desc;
    logic        s7_state;
    logic        s7_write;
    logic [8:0]  s7_id;
    logic [14:0] s7_now;
    logic        s8_write;
    logic [8:0]  s8_id;
    logic [14:0] s8_now;
    logic        s9_write;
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

    assign state_read       = slot_desc || (slot_state && !s4_cfg_write);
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

    // Unit copies and ages
    logic [NUM_METERS-1:0][3:0] unit_copy;
    logic [NUM_METERS-1:0][1:0] age;
    logic [3:0]                 unit_next;
    logic                       age_write_value;

    assign unit_next = init_active ? 4'd0 : s4_cfg_wdata[57:54];

    // The age written back counts the ticks since the writer sampled its time,
    // so a tick between the sample and the write is not lost
    assign age_write_value = meter_time[5'd14 + {1'b0, s9_unit}] ^ tick[s9_unit] ^ s9_now_top;

    for (genvar m = 0; m < NUM_METERS; m++) begin : g_meter
        logic       unit_load;
        logic       unit_clk;
        logic [3:0] unit;
        logic [1:0] count;

        assign unit_load = init_active || (slot_config_write && slot_id == 9'(m));

        psfp_clock_gate u_unit_gate (
            .clk         (clk),
            .enable      (unit_load),
            .test_enable (scan_en),
            .gated_clk   (unit_clk)
        );

        always_ff @(posedge unit_clk or negedge rst_n) begin
            if (!rst_n) begin
                unit <= 4'd0;
            end else begin
                unit <= unit_next;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= 2'd3;
            end else if (init_active) begin
                count <= 2'd3;
            end else if (s9_write && s9_id == 9'(m)) begin
                count <= {1'b0, age_write_value};
            end else if (tick[unit] && count != 2'd3) begin
                count <= count + 2'd1;
            end
        end

        assign unit_copy[m] = unit;
        assign age[m]       = count;
    end

    // Stage 5: check the writer at distance 5, which writes on the read edge
    logic        s5_desc;
    logic        s5_config;
    logic        s5_state;
    logic        s5_write;
    logic [8:0]  s5_id;
    logic [15:0] s5_length;
    logic        s5_dei;
    logic        s5_forward;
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
        s5_write        <= s4_cfg_write;
        s5_id           <= slot_id;
        s5_length       <= slot_desc ? s4_length : 16'd0;
        s5_dei          <= s4_dei;
        s5_forward      <= s9_write && s9_id == slot_id;
        s5_forward_word <= s9_word;
    end

    // Hold the state write operand; one operation is in flight at a time
    always_ff @(posedge clk) begin
        if (slot_state_write) begin
            state_hold <= s4_cfg_wdata[48:0];
        end
    end

    // Stage 6: capture the macros, take the time sample, check distance 4
    logic [63:0] s6_config0;
    logic [63:0] s6_config1;
    state_t      s6_state0;
    state_t      s6_state1;
    logic        s6_desc;
    logic        s6_config;
    logic        s6_state;
    logic        s6_write;
    logic [8:0]  s6_id;
    logic [15:0] s6_length;
    logic        s6_dei;
    logic        s6_forward;
    state_t      s6_forward_word;
    logic [14:0] s6_now;
    logic [3:0]  s6_unit;
    logic        s6_aged;
    logic [3:0]  s5_unit;
    logic        s5_hit;

    assign s5_unit = unit_copy[s5_id];
    assign s5_hit  = s9_write && s9_id == s5_id;

    always_ff @(posedge clk) begin
        s6_config0 <= mcfg0_rdata;
        s6_config1 <= mcfg1_rdata;
        s6_state0  <= {mst1_rdata, mst0_rdata};
        s6_state1  <= {mst3_rdata, mst2_rdata};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_desc   <= 1'b0;
            s6_config <= 1'b0;
            s6_state  <= 1'b0;
        end else begin
            s6_desc   <= s5_desc;
            s6_config <= s5_config;
            s6_state  <= s5_state;
        end
    end

    always_ff @(posedge clk) begin
        s6_write        <= s5_write;
        s6_id           <= s5_id;
        s6_length       <= s5_length;
        s6_dei          <= s5_dei;
        s6_forward      <= s5_hit || s5_forward;
        s6_forward_word <= s5_hit ? s9_word : s5_forward_word;
        s6_now          <= meter_time[{1'b0, s5_unit} +: 15];
        s6_unit         <= s5_unit;
        s6_aged         <= age[s5_id][1];
    end

    // Stage 7: select the older state, elapsed time, partial credits
    logic [63:0] config_word;
    logic [11:0] cir_mant;
    logic [11:0] eir_mant;
    logic [18:0] cir_scaled;
    logic [18:0] eir_scaled;
    logic [23:0] cbs;
    logic [23:0] ebs;
    logic        colour_aware;
    logic        coupling;
    logic        drop_yellow;
    logic        mark_red_en;
    state_t      memory_word;
    state_t      older_word;
    logic        s7_writes;
    logic        hit1;
    logic        hit2;
    logic        hit3;
    logic        in_flight;
    logic [14:0] elapsed_memory0;
    logic [14:0] elapsed_memory1;
    logic [14:0] elapsed_memory;
    logic [14:0] elapsed_flight;
    logic [14:0] elapsed;

    assign config_word  = s6_id[8] ? s6_config1 : s6_config0;
    assign cir_mant     = s6_desc ? config_word[11:0] : 12'd0;
    assign eir_mant     = s6_desc ? config_word[26:15] : 12'd0;
    assign cir_scaled   = {7'd0, cir_mant} << config_word[14:12];
    assign eir_scaled   = {7'd0, eir_mant} << config_word[29:27];
    assign cbs          = {16'd0, config_word[37:30]} << config_word[41:38];
    assign ebs          = {16'd0, config_word[49:42]} << config_word[53:50];
    assign colour_aware = config_word[58];
    assign coupling     = config_word[59];
    assign drop_yellow  = config_word[60];
    assign mark_red_en  = config_word[61];

    assign memory_word = s6_id[8] ? s6_state1 : s6_state0;
    assign older_word  = s6_forward ? s6_forward_word : memory_word;

    // Writers at distances 1 to 3 are still in flight
    assign s7_writes = (s7_desc && !s7_pre_drop) || (s7_state && s7_write);
    assign hit1      = s7_writes && s7_id == s6_id;
    assign hit2      = s8_write && s8_id == s6_id;
    assign hit3      = s9_write && s9_id == s6_id;
    assign in_flight = hit1 || hit2 || hit3 || s6_forward;

    // Subtract before selecting, so only the memory path is long
    assign elapsed_memory0 = s6_now - s6_state0.last;
    assign elapsed_memory1 = s6_now - s6_state1.last;
    assign elapsed_memory  = s6_id[8] ? elapsed_memory1 : elapsed_memory0;

    always_comb begin
        if (hit1) begin
            elapsed_flight = s6_now - s7_now;
        end else if (hit2) begin
            elapsed_flight = s6_now - s8_now;
        end else if (hit3) begin
            elapsed_flight = s6_now - s9_word.last;
        end else begin
            elapsed_flight = s6_now - s6_forward_word.last;
        end
    end

    assign elapsed = in_flight ? elapsed_flight : elapsed_memory;

    logic        s7_config;
    logic        s7_hit1;
    logic        s7_hit2;
    logic        s7_saturated;
    state_t      s7_word;
    logic [3:0]  s7_unit;
    logic [135:0] s7_cir_rows;
    logic [135:0] s7_eir_rows;
    logic        s7_cir_set;
    logic        s7_eir_set;
    logic        s7_coupling;
    logic        s7_drop_yellow;
    logic        s7_mark_red_en;
    logic        s7_green_in;
    logic [23:0] s7_cbs;
    logic [23:0] s7_ebs;
    logic [23:0] s7_cbs_less_length;
    logic [23:0] s7_ebs_less_length;
    logic        s7_length_fits_cbs;
    logic        s7_length_fits_ebs;
    logic [27:0] s7_minus_length;
    logic [27:0] s7_minus_cbs;
    logic [27:0] s7_minus_cbs_one;
    logic [27:0] s7_minus_ebs_one;
    logic [27:0] s7_minus_cbs_length;
    logic [27:0] s7_minus_cbs_ebs_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_desc   <= 1'b0;
            s7_config <= 1'b0;
            s7_state  <= 1'b0;
        end else begin
            s7_desc   <= s6_desc;
            s7_config <= s6_config;
            s7_state  <= s6_state;
        end
    end

    always_ff @(posedge clk) begin
        s7_write             <= s6_write;
        s7_id                <= s6_id;
        s7_now               <= s6_now;
        s7_unit              <= s6_unit;
        s7_hit1              <= hit1;
        s7_hit2              <= hit2;
        s7_saturated         <= s6_aged && !in_flight;
        s7_word              <= hit3 ? s9_word : older_word;
        s7_cir_rows          <= product_rows(cir_scaled, elapsed);
        s7_eir_rows          <= product_rows(eir_scaled, elapsed);
        s7_cir_set           <= cir_mant != 12'd0;
        s7_eir_set           <= eir_mant != 12'd0;
        s7_coupling          <= coupling;
        s7_drop_yellow       <= drop_yellow;
        s7_mark_red_en       <= s6_desc && mark_red_en;
        s7_green_in          <= s6_desc && !(colour_aware && s6_dei);
        s7_cbs               <= cbs;
        s7_ebs               <= ebs;
        s7_cbs_less_length   <= cbs - 24'(s6_length);
        s7_ebs_less_length   <= ebs - 24'(s6_length);
        s7_length_fits_cbs   <= 24'(s6_length) <= cbs;
        s7_length_fits_ebs   <= 24'(s6_length) <= ebs;
        s7_minus_length      <= -28'(s6_length);
        s7_minus_cbs         <= -28'(cbs);
        s7_minus_cbs_one     <= -28'(cbs) - 28'd1;
        s7_minus_ebs_one     <= -28'(ebs) - 28'd1;
        s7_minus_cbs_length  <= -28'(cbs) - 28'(s6_length);
        s7_minus_cbs_ebs_one <= -28'(cbs) - 28'(ebs) - 28'd1;
    end

    // Stage 8: finish the credits and pre-compute every loop term
    logic [27:0] cir_whole [4];
    logic [27:0] eir_whole [4];
    logic [13:0] cir_fraction;
    logic [13:0] eir_fraction;
    logic [27:0] cir_carry;
    logic [27:0] eir_carry;

    // Credits are the rows' upper bits plus the carry out of the dropped
    // fraction, so each loop term needs a single carry-propagate add
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            cir_whole[k] = {6'd0, s7_cir_rows[34 * k + 12 +: 22]};
            eir_whole[k] = {6'd0, s7_eir_rows[34 * k + 12 +: 22]};
        end
    end

    assign cir_fraction = {2'd0, s7_cir_rows[11:0]} + {2'd0, s7_cir_rows[45:34]}
                          + {2'd0, s7_cir_rows[79:68]} + {2'd0, s7_cir_rows[113:102]};
    assign eir_fraction = {2'd0, s7_eir_rows[11:0]} + {2'd0, s7_eir_rows[45:34]}
                          + {2'd0, s7_eir_rows[79:68]} + {2'd0, s7_eir_rows[113:102]};
    assign cir_carry    = {26'd0, cir_fraction[13:12]};
    assign eir_carry    = {26'd0, eir_fraction[13:12]};

    logic [27:0] cir_credit;
    logic [27:0] eir_credit;

    assign cir_credit = cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry;
    assign eir_credit = eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry;

    logic        s8_config;
    logic        s8_state;
    logic        s8_read;
    logic        s8_metered;
    logic [3:0]  s8_unit;
    logic        s8_hit1;
    state_t      s8_word;
    logic [24:0] s8_joint_prior;
    logic        s8_drop_yellow;
    terms_t      s8_terms;
    state_t      own_prior;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_config  <= 1'b0;
            s8_state   <= 1'b0;
            s8_metered <= 1'b0;
            s8_write   <= 1'b0;
        end else begin
            s8_config  <= s7_config;
            s8_state   <= s7_state;
            s8_metered <= s7_desc && !s7_pre_drop;
            s8_write   <= s7_writes;
        end
    end

    // Take the operand of a state write, else the writer at distance 2
    always_comb begin
        if (s7_state && s7_write) begin
            own_prior = {s7_word.last, state_hold};
        end else if (s7_hit2) begin
            own_prior = s9_word;
        end else begin
            own_prior = s7_word;
        end
    end

    always_ff @(posedge clk) begin
        s8_read                    <= s7_state && !s7_write;
        s8_id                      <= s7_id;
        s8_now                     <= s7_now;
        s8_unit                    <= s7_unit;
        s8_hit1                    <= s7_hit1 && !(s7_state && s7_write);
        s8_word                    <= own_prior;
        s8_joint_prior             <= {1'b0, own_prior.cb} + {1'b0, own_prior.eb};
        s8_drop_yellow             <= s7_drop_yellow;
        s8_terms.mark_red_en       <= s7_mark_red_en;
        s8_terms.green_in          <= s7_green_in;
        s8_terms.cb_fill           <= s7_saturated && s7_cir_set;
        s8_terms.eb_fill           <= s7_saturated && (s7_eir_set || (s7_coupling && s7_cir_set));
        s8_terms.cap_enable        <= s7_desc && !s7_saturated;
        s8_terms.overflow_enable   <= s7_desc && !s7_saturated && s7_coupling;
        s8_terms.cbs               <= s7_cbs;
        s8_terms.ebs               <= s7_ebs;
        s8_terms.cbs_less_length   <= s7_cbs_less_length;
        s8_terms.ebs_less_length   <= s7_ebs_less_length;
        s8_terms.length_fits_cbs   <= s7_length_fits_cbs;
        s8_terms.length_fits_ebs   <= s7_length_fits_ebs;
        s8_terms.cb_credit         <= cir_credit;
        s8_terms.cb_draw           <= cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry
                                      + s7_minus_length;
        s8_terms.cb_over           <= cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry
                                      + s7_minus_cbs_one;
        s8_terms.eb_credit         <= eir_credit;
        s8_terms.eb_draw           <= eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry
                                      + s7_minus_length;
        s8_terms.eb_over           <= eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry
                                      + s7_minus_ebs_one;
        s8_terms.joint_credit      <= cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry
                                      + eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry
                                      + s7_minus_cbs;
        s8_terms.joint_draw        <= cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry
                                      + eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry
                                      + s7_minus_cbs_length;
        s8_terms.joint_over        <= cir_whole[0] + cir_whole[1] + cir_whole[2] + cir_whole[3] + cir_carry
                                      + eir_whole[0] + eir_whole[1] + eir_whole[2] + eir_whole[3] + eir_carry
                                      + s7_minus_cbs_ebs_one;
    end

    // Stage 9: bucket loop. Both candidates are updated in parallel and the
    // writer at distance 1 picks one at the end, which keeps the loop short
    logic [73:0] own_result;
    logic [73:0] loop_result;
    logic [73:0] result;
    logic [24:0] loop_joint;

    assign loop_joint  = {1'b0, s9_word.cb} + {1'b0, s9_word.eb};
    assign own_result  = bucket_update(s8_word, s8_joint_prior, s8_terms);
    assign loop_result = bucket_update(s9_word, loop_joint, s8_terms);
    assign result      = s8_hit1 ? loop_result : own_result;

    logic s9_config;
    logic s9_state;
    logic s9_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_config  <= 1'b0;
            s9_state   <= 1'b0;
            s9_write   <= 1'b0;
            s9_metered <= 1'b0;
        end else begin
            s9_config  <= s8_config;
            s9_state   <= s8_state;
            s9_write   <= s8_write;
            s9_metered <= s8_metered;
        end
    end

    // A state read returns the last time as found, every writer its own sample
    always_ff @(posedge clk) begin
        s9_read         <= s8_read;
        s9_id           <= s8_id;
        s9_unit         <= s8_unit;
        s9_now_top      <= s8_now[14];
        s9_word.last    <= s8_read ? (s8_hit1 ? s9_word.last : s8_word.last) : s8_now;
        s9_word.mark    <= result[48];
        s9_word.eb      <= result[47:24];
        s9_word.cb      <= result[23:0];
        s9_green        <= result[73];
        s9_yellow       <= result[72];
        s9_red          <= result[71];
        s9_drop_yellow  <= s8_drop_yellow;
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
    always_ff @(posedge clk) begin
        if (s6_config) begin
            cfg_rdata <= {64'd0, s6_write ? 64'd0 : config_word};
        end else if (s9_state) begin
            cfg_rdata <= {64'd0, s9_read ? s9_word : 64'd0};
        end
    end

    // Update one bucket pair from its prior state; returns colour, unused
    // bits and the new {mark, eb, cb}
    function automatic logic [73:0] bucket_update(input state_t prior, input logic [24:0] joint_prior,
                                                  input terms_t terms);
        logic [27:0] cb_start;
        logic [27:0] eb_start;
        logic [27:0] joint_start;
        logic [27:0] cb_keep;
        logic [27:0] cb_draw;
        logic [27:0] cb_over;
        logic [27:0] eb_keep;
        logic [27:0] eb_draw;
        logic [27:0] eb_over;
        logic [27:0] joint_keep;
        logic [27:0] joint_draw;
        logic [27:0] joint_over;
        logic        cb_capped;
        logic        overflow;
        logic        eb_capped;
        logic        green_fits;
        logic        yellow_fits;
        logic        forced_red;
        logic        green;
        logic        yellow;
        logic        red;
        logic [23:0] cb_next;
        logic [23:0] eb_next;
        logic        mark_next;

        cb_start    = {4'd0, prior.cb};
        eb_start    = {4'd0, prior.eb};
        joint_start = {3'd0, joint_prior};

        // Sums and signs; a clear sign bit means the bucket holds enough
        cb_keep    = cb_start + terms.cb_credit;
        cb_draw    = cb_start + terms.cb_draw;
        cb_over    = cb_start + terms.cb_over;
        eb_keep    = eb_start + terms.eb_credit;
        eb_draw    = eb_start + terms.eb_draw;
        eb_over    = eb_start + terms.eb_over;
        joint_keep = joint_start + terms.joint_credit;
        joint_draw = joint_start + terms.joint_draw;
        joint_over = joint_start + terms.joint_over;

        cb_capped   = terms.cb_fill || (terms.cap_enable && !cb_over[27]);
        overflow    = terms.overflow_enable && !cb_over[27];
        eb_capped   = terms.eb_fill || (terms.cap_enable && !(overflow ? joint_over[27] : eb_over[27]));
        green_fits  = cb_capped ? terms.length_fits_cbs : !cb_draw[27];
        yellow_fits = eb_capped ? terms.length_fits_ebs : !(overflow ? joint_draw[27] : eb_draw[27]);
        forced_red  = terms.mark_red_en && prior.mark;
        green       = !forced_red && terms.green_in && green_fits;
        yellow      = !forced_red && !green && yellow_fits;
        red         = !green && !yellow;

        if (green) begin
            cb_next = cb_capped ? terms.cbs_less_length : cb_draw[23:0];
        end else begin
            cb_next = cb_capped ? terms.cbs : cb_keep[23:0];
        end

        if (yellow) begin
            if (eb_capped) begin
                eb_next = terms.ebs_less_length;
            end else begin
                eb_next = overflow ? joint_draw[23:0] : eb_draw[23:0];
            end
        end else begin
            if (eb_capped) begin
                eb_next = terms.ebs;
            end else begin
                eb_next = overflow ? joint_keep[23:0] : eb_keep[23:0];
            end
        end

        mark_next = prior.mark || (red && terms.mark_red_en);
        return {green, yellow, red, 22'd0, mark_next, eb_next, cb_next};
    endfunction

    // Reduce scaled mant x elapsed to four rows, four levels of 3:2 counters
    function automatic logic [135:0] product_rows(input logic [18:0] mant, input logic [14:0] time_units);
        logic [33:0] row [15];
        logic [33:0] level1 [10];
        logic [33:0] level2 [7];
        logic [33:0] level3 [5];
        logic [33:0] level4 [4];
        for (int i = 0; i < 15; i++) begin
            row[i] = time_units[i] ? (34'(mant) << i) : 34'd0;
        end
        for (int g = 0; g < 5; g++) begin
            {level1[2 * g + 1], level1[2 * g]} = add3(row[3 * g], row[3 * g + 1], row[3 * g + 2]);
        end
        for (int g = 0; g < 3; g++) begin
            {level2[2 * g + 1], level2[2 * g]} = add3(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
        end
        level2[6] = level1[9];
        for (int g = 0; g < 2; g++) begin
            {level3[2 * g + 1], level3[2 * g]} = add3(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
        end
        level3[4] = level2[6];
        {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
        level4[2] = level3[3];
        level4[3] = level3[4];
        return {level4[3], level4[2], level4[1], level4[0]};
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

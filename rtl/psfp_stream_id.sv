// Stream identification

module psfp_stream_id (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         init_active,
    input  logic [7:0]   init_addr,
    input  logic [27:0]  key_mode,

    // Descriptor during cycle 0, and the stage-0 slot
    input  logic [135:0] desc_data,
    input  logic         s0_valid,
    input  logic         s0_cfg,

    // Configuration operation
    input  logic         cfg_write,
    input  logic [3:0]   cfg_table,
    input  logic [7:0]   cfg_index,
    input  logic [79:0]  cfg_wdata,
    output logic         cfg_done,
    output logic [79:0]  cfg_rdata,

    // Handle during cycle 3, for the filter address
    output logic         s2_valid,
    output logic         s2_cfg,
    output logic [8:0]   lookup_handle,

    // Stage 3
    output logic         s3_valid,
    output logic         s3_cfg,
    output logic [8:0]   s3_handle,
    output logic         s3_port_invalid,
    output logic [15:0]  s3_length,
    output logic         s3_dei,
    output logic [2:0]   s3_pcp
);

    localparam logic [3:0] TABLE_WAY0 = 4'd0;
    localparam logic [3:0] TABLE_WAY1 = 4'd1;
    localparam logic [3:0] TABLE_CAM  = 4'd2;
    localparam logic [8:0] MISS       = 9'd511;

    // Descriptor fields during cycle 0
    logic [15:0] length;
    logic [11:0] vid;
    logic        dei;
    logic [2:0]  pcp;
    logic [47:0] smac;
    logic [47:0] dmac;
    logic [7:0]  port;

    assign length = desc_data[15:0];
    assign vid    = desc_data[27:16];
    assign dei    = desc_data[28];
    assign pcp    = desc_data[31:29];
    assign smac   = desc_data[79:32];
    assign dmac   = desc_data[127:80];
    assign port   = desc_data[135:128];

    // Hash the key of both modes
    logic [7:0] source_hash0;
    logic [7:0] source_hash1;
    logic [7:0] destination_hash0;
    logic [7:0] destination_hash1;

    psfp_hash #(.POLYNOMIAL(8'h07)) u_hash0 (
        .port             (port[4:0]),
        .vid              (vid),
        .source_mac       (smac),
        .destination_mac  (dmac),
        .source_hash      (source_hash0),
        .destination_hash (destination_hash0)
    );

    psfp_hash #(.POLYNOMIAL(8'h9b)) u_hash1 (
        .port             (port[4:0]),
        .vid              (vid),
        .source_mac       (smac),
        .destination_mac  (dmac),
        .source_hash      (source_hash1),
        .destination_hash (destination_hash1)
    );

    // Stage 0
    // The XOR trees of both modes run ahead of the ingress register, so that cycle 1 holds only the key mode
    // lookup, two selects and the wire to the ways. These registers load on every edge, and s0_valid qualifies
    // them.
    logic [4:0]  s0_port;
    logic        s0_port_invalid;
    logic [47:0] s0_smac;
    logic [47:0] s0_dmac;
    logic [11:0] s0_vid;
    logic [7:0]  s0_source_hash0;
    logic [7:0]  s0_source_hash1;
    logic [7:0]  s0_destination_hash0;
    logic [7:0]  s0_destination_hash1;
    logic [15:0] s0_length;
    logic        s0_dei;
    logic [2:0]  s0_pcp;

    always_ff @(posedge clk) begin
        s0_port              <= port[4:0];
        s0_port_invalid      <= port > 8'd27;
        s0_smac              <= smac;
        s0_dmac              <= dmac;
        s0_vid               <= vid;
        s0_source_hash0      <= source_hash0;
        s0_source_hash1      <= source_hash1;
        s0_destination_hash0 <= destination_hash0;
        s0_destination_hash1 <= destination_hash1;
        s0_length            <= length;
        s0_dei               <= dei;
        s0_pcp               <= pcp;
    end

    // Look up the port's key mode
    logic [31:0] mode_by_port;
    logic        mode;

    assign mode_by_port = {4'b0000, key_mode};
    assign mode         = !s0_port_invalid && mode_by_port[s0_port];

    // Build the key and pick the hashes of its mode
    logic [65:0] key;
    logic [7:0]  hash0;
    logic [7:0]  hash1;

    assign key   = {s0_port, mode, mode ? s0_smac : s0_dmac, s0_vid};
    assign hash0 = mode ? s0_source_hash0 : s0_destination_hash0;
    assign hash1 = mode ? s0_source_hash1 : s0_destination_hash1;

    // Way access: init, then the slot's operation, else the hashes
    // Initialization writes the slot data, which is zero then, because TABLE_DATA resets to zero and no access
    // can write it before initialization ends.
    logic        way0_cfg;
    logic        way1_cfg;
    logic        way0_enable;
    logic        way1_enable;
    logic        way0_write;
    logic        way1_write;
    logic [7:0]  way0_addr;
    logic [7:0]  way1_addr;
    logic [79:0] way0_rdata;
    logic [79:0] way1_rdata;

    assign way0_cfg    = s0_cfg && cfg_table == TABLE_WAY0;
    assign way1_cfg    = s0_cfg && cfg_table == TABLE_WAY1;
    assign way0_enable = init_active || s0_valid || way0_cfg;
    assign way1_enable = init_active || s0_valid || way1_cfg;
    assign way0_write  = init_active || (way0_cfg && cfg_write);
    assign way1_write  = init_active || (way1_cfg && cfg_write);
    assign way0_addr   = init_active ? init_addr : (s0_cfg ? cfg_index : hash0);
    assign way1_addr   = init_active ? init_addr : (s0_cfg ? cfg_index : hash1);

    psfp_sram_sp256x64 u_way0_w64 (
        .clk    (clk),
        .enable (way0_enable),
        .write  (way0_write),
        .addr   (way0_addr),
        .wdata  (cfg_wdata[63:0]),
        .rdata  (way0_rdata[63:0])
    );

    psfp_sram_sp256x16 u_way0_w16 (
        .clk    (clk),
        .enable (way0_enable),
        .write  (way0_write),
        .addr   (way0_addr),
        .wdata  (cfg_wdata[79:64]),
        .rdata  (way0_rdata[79:64])
    );

    psfp_sram_sp256x64 u_way1_w64 (
        .clk    (clk),
        .enable (way1_enable),
        .write  (way1_write),
        .addr   (way1_addr),
        .wdata  (cfg_wdata[63:0]),
        .rdata  (way1_rdata[63:0])
    );

    psfp_sram_sp256x16 u_way1_w16 (
        .clk    (clk),
        .enable (way1_enable),
        .write  (way1_write),
        .addr   (way1_addr),
        .wdata  (cfg_wdata[79:64]),
        .rdata  (way1_rdata[79:64])
    );

    // Stage 1
    logic        s1_valid;
    logic        s1_cfg;
    logic [65:0] s1_key;
    logic        s1_port_invalid;
    logic [15:0] s1_length;
    logic        s1_dei;
    logic [2:0]  s1_pcp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_cfg   <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
            s1_cfg   <= s0_cfg;
        end
    end

    always_ff @(posedge clk) begin
        s1_key          <= key;
        s1_port_invalid <= s0_port_invalid;
        s1_length       <= s0_length;
        s1_dei          <= s0_dei;
        s1_pcp          <= s0_pcp;
    end

    // CAM compare and entry access
    // The compare runs in cycle 2, in two halves of the key, and the choice of entry in cycle 3, so that the key
    // and the match vectors each have a cycle to cross to and from the CAM. The slot writes the CAM from stage 1, at the end of the cycle
    // in which the descriptor ahead of it compares.
    logic        cam_write;
    logic [15:0] cam_match_low;
    logic [15:0] cam_match_high;
    logic [15:0] s2_cam_low;
    logic [15:0] s2_cam_high;
    logic        cam_hit;
    logic [8:0]  cam_handle;
    logic [75:0] cam_entry;

    assign cam_write = s1_cfg && cfg_write && cfg_table == TABLE_CAM;

    psfp_cam u_cam (
        .clk         (clk),
        .scan_en     (scan_en),
        .clear       (init_active),
        .write       (cam_write),
        .write_index (cfg_index[3:0]),
        .write_entry (cfg_wdata[75:0]),
        .lookup_key  (s1_key),
        .match_low   (cam_match_low),
        .match_high  (cam_match_high),
        .hit_low     (s2_cam_low),
        .hit_high    (s2_cam_high),
        .hit         (cam_hit),
        .hit_handle  (cam_handle),
        .read_index  (cfg_index[3:0]),
        .read_entry  (cam_entry)
    );

    // Stage 2, way entries straight from the macro pins
    // A slot carries the CAM entry at the read index in the key register, so that a CAM read reaches the
    // configuration from the same place as a way read, and the CAM has no wires of its own to the configuration.
    logic [79:0] s2_way0;
    logic [79:0] s2_way1;
    logic [65:0] s2_key;
    logic [9:0]  s2_cam_head;
    logic        s2_port_invalid;
    logic [15:0] s2_length;
    logic        s2_dei;
    logic [2:0]  s2_pcp;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_cfg   <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_cfg   <= s1_cfg;
        end
    end

    always_ff @(posedge clk) begin
        s2_way0         <= way0_rdata;
        s2_way1         <= way1_rdata;
        s2_key          <= s1_cfg ? cam_entry[65:0] : s1_key;
        s2_cam_head     <= cam_entry[75:66];
        s2_port_invalid <= s1_port_invalid;
        s2_length       <= s1_length;
        s2_dei          <= s1_dei;
        s2_pcp          <= s1_pcp;
        s2_cam_low      <= cam_match_low;
        s2_cam_high     <= cam_match_high;
    end

    // Compare tags and choose the handle
    logic way0_hit;
    logic way1_hit;

    assign way0_hit = s2_way0[75] && s2_way0[65:0] == s2_key;
    assign way1_hit = s2_way1[75] && s2_way1[65:0] == s2_key;

    always_comb begin
        if (s2_port_invalid) begin
            lookup_handle = MISS;
        end else if (way0_hit) begin
            lookup_handle = s2_way0[74:66];
        end else if (way1_hit) begin
            lookup_handle = s2_way1[74:66];
        end else if (cam_hit) begin
            lookup_handle = cam_handle;
        end else begin
            lookup_handle = MISS;
        end
    end

    // Return the slot's table read
    always_comb begin
        case (cfg_table)
            TABLE_WAY0: cfg_rdata = s2_way0;
            TABLE_WAY1: cfg_rdata = s2_way1;
            default:    cfg_rdata = {4'b0000, s2_cam_head, s2_key};
        endcase
    end

    assign cfg_done = s2_cfg && cfg_table <= TABLE_CAM;

    // Stage 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s3_cfg   <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s3_cfg   <= s2_cfg;
        end
    end

    always_ff @(posedge clk) begin
        s3_handle       <= lookup_handle;
        s3_port_invalid <= s2_port_invalid;
        s3_length       <= s2_length;
        s3_dei          <= s2_dei;
        s3_pcp          <= s2_pcp;
    end

endmodule

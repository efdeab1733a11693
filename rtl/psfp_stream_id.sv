// Stream identification

module psfp_stream_id (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         init_active,
    input  logic [7:0]   init_addr,
    input  logic [27:0]  key_mode,

    // Stage 0 slot
    input  logic         s0_valid,
    input  logic         s0_cfg,
    input  logic [135:0] s0_desc,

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

    // Descriptor fields
    logic [15:0] length;
    logic [11:0] vid;
    logic        dei;
    logic [2:0]  pcp;
    logic [47:0] smac;
    logic [47:0] dmac;
    logic [7:0]  port;

    assign length = s0_desc[15:0];
    assign vid    = s0_desc[27:16];
    assign dei    = s0_desc[28];
    assign pcp    = s0_desc[31:29];
    assign smac   = s0_desc[79:32];
    assign dmac   = s0_desc[127:80];
    assign port   = s0_desc[135:128];

    // Build the key
    logic        port_invalid;
    logic [31:0] mode_by_port;
    logic        mode;
    logic [65:0] key;

    assign port_invalid = port > 8'd27;
    assign mode_by_port = {4'b0000, key_mode};
    assign mode         = !port_invalid && mode_by_port[port[4:0]];
    assign key          = {port[4:0], mode, mode ? smac : dmac, vid};

    logic [7:0] hash0;
    logic [7:0] hash1;

    psfp_hash #(.POLYNOMIAL(8'h07)) u_hash0 (
        .key  (key),
        .hash (hash0)
    );

    psfp_hash #(.POLYNOMIAL(8'h9b)) u_hash1 (
        .key  (key),
        .hash (hash1)
    );

    // CAM compare and entry access
    logic [15:0] cam_match;
    logic [15:0] s1_cam_match;
    logic        cam_hit;
    logic [8:0]  cam_handle;
    logic [75:0] cam_entry;
    logic        cam_write;

    assign cam_write = s0_cfg && cfg_write && cfg_table == TABLE_CAM;

    psfp_cam u_cam (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write       (cam_write),
        .write_index (cfg_index[3:0]),
        .write_entry (cfg_wdata[75:0]),
        .lookup_key  (key),
        .match       (cam_match),
        .hit_vector  (s1_cam_match),
        .hit         (cam_hit),
        .hit_handle  (cam_handle),
        .read_index  (cfg_index[3:0]),
        .read_entry  (cam_entry)
    );

    // Way access: init, then the slot's operation, else the hashes
    logic        way0_cfg;
    logic        way1_cfg;
    logic        way0_enable;
    logic        way1_enable;
    logic        way0_write;
    logic        way1_write;
    logic [7:0]  way0_addr;
    logic [7:0]  way1_addr;
    logic [79:0] way_wdata;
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
    assign way_wdata   = init_active ? 80'd0 : cfg_wdata;

    psfp_sram_sp256x64 u_way0_w64 (
        .clk    (clk),
        .enable (way0_enable),
        .write  (way0_write),
        .addr   (way0_addr),
        .wdata  (way_wdata[63:0]),
        .rdata  (way0_rdata[63:0])
    );

    psfp_sram_sp256x16 u_way0_w16 (
        .clk    (clk),
        .enable (way0_enable),
        .write  (way0_write),
        .addr   (way0_addr),
        .wdata  (way_wdata[79:64]),
        .rdata  (way0_rdata[79:64])
    );

    psfp_sram_sp256x64 u_way1_w64 (
        .clk    (clk),
        .enable (way1_enable),
        .write  (way1_write),
        .addr   (way1_addr),
        .wdata  (way_wdata[63:0]),
        .rdata  (way1_rdata[63:0])
    );

    psfp_sram_sp256x16 u_way1_w16 (
        .clk    (clk),
        .enable (way1_enable),
        .write  (way1_write),
        .addr   (way1_addr),
        .wdata  (way_wdata[79:64]),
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
        s1_port_invalid <= port_invalid;
        s1_length       <= length;
        s1_dei          <= dei;
        s1_pcp          <= pcp;
        s1_cam_match    <= cam_match;
    end

    // Stage 2, way entries straight from the macro pins
    logic [79:0] s2_way0;
    logic [79:0] s2_way1;
    logic [65:0] s2_key;
    logic        s2_port_invalid;
    logic [15:0] s2_length;
    logic        s2_dei;
    logic [2:0]  s2_pcp;
    logic        s2_cam_hit;
    logic [8:0]  s2_cam_handle;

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
        s2_key          <= s1_key;
        s2_port_invalid <= s1_port_invalid;
        s2_length       <= s1_length;
        s2_dei          <= s1_dei;
        s2_pcp          <= s1_pcp;
        s2_cam_hit      <= cam_hit;
        s2_cam_handle   <= cam_handle;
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
        end else if (s2_cam_hit) begin
            lookup_handle = s2_cam_handle;
        end else begin
            lookup_handle = MISS;
        end
    end

    // Return the slot's table read
    always_comb begin
        case (cfg_table)
            TABLE_WAY0: cfg_rdata = s2_way0;
            TABLE_WAY1: cfg_rdata = s2_way1;
            default:    cfg_rdata = {4'b0000, cam_entry};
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

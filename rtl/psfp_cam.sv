// Stream CAM

module psfp_cam (
    input  logic        clk,
    input  logic        scan_en,

    // Clear every entry, during initialization
    input  logic        clear,

    // Entry write, {valid, handle, key}
    input  logic        write,
    input  logic [3:0]  write_index,
    input  logic [75:0] write_entry,

    // Compare both halves of the key against every entry
    input  logic [65:0] lookup_key,
    output logic [15:0] match_low,
    output logic [15:0] match_high,

    // Lowest entry that matched in both halves, from registered compares
    input  logic [15:0] hit_low,
    input  logic [15:0] hit_high,
    output logic        hit,
    output logic [8:0]  hit_handle,

    // Entry read
    input  logic [3:0]  read_index,
    output logic [75:0] read_entry
);

    logic [15:0]       entry_valid;
    logic [15:0][8:0]  entry_handle;
    logic [15:0][65:0] entry_key;

    // Entries, each behind its own clock gate
    // Initialization loads every entry in place of a reset, which keeps the entries off the reset tree. The write
    // data is zero then, because TABLE_DATA resets to zero and no access can write it before initialization ends.
    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic        valid;
        logic [8:0]  handle;
        logic [65:0] key;

        assign entry_load = clear || (write && write_index == 4'(e));

        psfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            valid  <= write_entry[75];
            handle <= write_entry[74:66];
            key    <= write_entry[65:0];
        end

        assign entry_valid[e]  = valid;
        assign entry_handle[e] = handle;
        assign entry_key[e]    = key;
        assign match_low[e]    = valid && key[32:0] == lookup_key[32:0];
        assign match_high[e]   = key[65:33] == lookup_key[65:33];
    end

    // Pick the lowest matching entry by a tree of pairs
    logic [15:0] hit_vector;

    assign hit_vector = hit_low & hit_high;

    always_comb begin
        logic [15:0]      level_hit;
        logic [15:0][8:0] level_handle;

        level_hit    = hit_vector;
        level_handle = entry_handle;
        for (int width = 8; width >= 1; width = width / 2) begin
            for (int i = 0; i < width; i++) begin
                level_handle[i] = level_hit[2 * i] ? level_handle[2 * i] : level_handle[2 * i + 1];
                level_hit[i]    = level_hit[2 * i] || level_hit[2 * i + 1];
            end
        end
        hit        = level_hit[0];
        hit_handle = level_handle[0];
    end

    assign read_entry = {entry_valid[read_index], entry_handle[read_index], entry_key[read_index]};

endmodule

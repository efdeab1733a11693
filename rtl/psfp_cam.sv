// Stream CAM

module psfp_cam (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Entry write, {valid, handle, key}
    input  logic        write,
    input  logic [3:0]  write_index,
    input  logic [75:0] write_entry,

    // Compare against every entry
    input  logic [65:0] lookup_key,
    output logic [15:0] match,

    // Lowest matching entry of a registered match vector
    input  logic [15:0] hit_vector,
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
    for (genvar e = 0; e < 16; e++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic        valid;
        logic [8:0]  handle;
        logic [65:0] key;

        assign entry_load = write && write_index == 4'(e);

        psfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid  <= 1'b0;
                handle <= 9'd0;
                key    <= 66'd0;
            end else begin
                valid  <= write_entry[75];
                handle <= write_entry[74:66];
                key    <= write_entry[65:0];
            end
        end

        assign entry_valid[e]  = valid;
        assign entry_handle[e] = handle;
        assign entry_key[e]    = key;
        assign match[e]        = valid && key == lookup_key;
    end

    // Pick the lowest matching entry
    always_comb begin
        hit        = 1'b0;
        hit_handle = 9'd0;
        for (int e = 15; e >= 0; e--) begin
            if (hit_vector[e]) begin
                hit        = 1'b1;
                hit_handle = entry_handle[e];
            end
        end
    end

    assign read_entry = {entry_valid[read_index], entry_handle[read_index], entry_key[read_index]};

endmodule

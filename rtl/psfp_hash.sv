// CRC-8 key hash

module psfp_hash #(
    parameter logic [7:0] POLYNOMIAL = 8'h07
) (
    input  logic [4:0]  port,
    input  logic [11:0] vid,
    input  logic [47:0] source_mac,
    input  logic [47:0] destination_mac,
    output logic [7:0]  source_hash,
    output logic [7:0]  destination_hash
);

    // Shift a key in from bit 65, zero start, no reflection
    function automatic logic [7:0] crc(input logic [65:0] key);
        logic [7:0] value;
        value = 8'h00;
        for (int i = 65; i >= 0; i--) begin
            value = {value[6:0], 1'b0} ^ ((value[7] ^ key[i]) ? POLYNOMIAL : 8'h00);
        end
        return value;
    endfunction

    // List the key bits that reach each hash bit
    function automatic logic [7:0][65:0] tap_matrix();
        logic [7:0] column;
        for (int j = 0; j < 66; j++) begin
            column = crc(66'd1 << j);
            for (int b = 0; b < 8; b++) begin
                tap_matrix[b][j] = column[b];
            end
        end
    endfunction

    localparam logic [7:0][65:0] TAPS = tap_matrix();

    // Hash the key of both modes. With a zero start the CRC is linear, so every hash bit is one XOR over its taps
    // and the parts that the modes share are built once.
    logic [65:0] fixed_key;
    logic [65:0] source_key;
    logic [65:0] destination_key;

    assign fixed_key       = {port, 1'b0, 48'd0, vid};
    assign source_key      = {5'd0, 1'b1, source_mac, 12'd0};
    assign destination_key = {5'd0, 1'b0, destination_mac, 12'd0};

    for (genvar b = 0; b < 8; b++) begin : g_bit
        logic fixed_part;

        assign fixed_part          = ^(fixed_key & TAPS[b]);
        assign source_hash[b]      = fixed_part ^ (^(source_key & TAPS[b]));
        assign destination_hash[b] = fixed_part ^ (^(destination_key & TAPS[b]));
    end

endmodule

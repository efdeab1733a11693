// CRC-8 key hash

module psfp_hash #(
    parameter logic [7:0] POLYNOMIAL = 8'h07
) (
    input  logic [65:0] key,
    output logic [7:0]  hash
);

    // Shift the key in from bit 65, zero start, no reflection
    always_comb begin
        hash = 8'h00;
        for (int i = 65; i >= 0; i--) begin
            hash = {hash[6:0], 1'b0} ^ ((hash[7] ^ key[i]) ? POLYNOMIAL : 8'h00);
        end
    end

endmodule

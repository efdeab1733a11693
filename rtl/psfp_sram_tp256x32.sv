// Two-port SRAM 256 x 32

module psfp_sram_tp256x32 (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data
);

    // Port B only writes, so its output is left open
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_addr),
        .A_DIN       (32'h0000_0000),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'hffff_ffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'h00),
        .B_BIST_DIN  (32'h0000_0000),
        .B_BIST_BM   (32'h0000_0000)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule

// Tap snapshot memory, 64 words of 64 bits on one port.
module sram_taps_1p (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Bit masks are tied open, BIST is off and the delay pin is tied high as the datasheet asks.
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule

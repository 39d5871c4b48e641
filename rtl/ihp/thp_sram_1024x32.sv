module thp_sram_1024x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [9:0]  address,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,
    output logic [31:0] read_data
);

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (~write_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

endmodule

// NCO table SRAM wrapper
module duc_sram_256x32 (
    input  logic        clk,
    input  logic        memory_enable,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // tie the mask and delay pins high, park the BIST port
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (memory_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule

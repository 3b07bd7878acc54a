// ----------------------------------------------------------------------------
// sram_512x64.sv
// Single-port 512x64 SRAM with bit mask
// ----------------------------------------------------------------------------

module sram_512x64 (
    input  logic        clock,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    // BIST port unused, A_DLY high as the macro's datasheet asks
    RM_IHPSG13_1P_512x64_c2_bm_bist memory (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (enable & write),
        .A_REN       (enable & ~write),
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

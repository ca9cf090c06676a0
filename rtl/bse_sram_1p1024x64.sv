module bse_sram_1p1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // memory is idle while the chains shift
  logic memory_enable;
  assign memory_enable = enable & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule

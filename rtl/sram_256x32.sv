// SRAM wrapper 256x32

module sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_q;
  logic        read_clk;
  logic [31:0] rdata_q;

  // Tie both clock pins to one net so the BIST read is timed like the functional one
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Note a read of either port
  // These two flops have no reset because the wrapper has no reset pin. The
  // enables are low while the core is in reset, so read_q clears on the first edge.
  always_ff @(posedge clk) begin
    read_q <= bist_en ? (bist_men & ~bist_wen) : (men & ~wen);
  end

  // Clock the read data register only in the cycle after a read
  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Register the read data
  always_ff @(posedge read_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata = rdata_q;

endmodule

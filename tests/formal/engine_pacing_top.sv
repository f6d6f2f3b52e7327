// Transform engine under free inputs

module engine_pacing_top (
  input logic         clk,
  input logic         rst_n,
  input logic         test_enable,
  input logic         start,
  input logic [1:0]   start_branch,
  input logic         start_half,
  input logic         cap_gnt,
  input logic [31:0]  cap_rdata,
  input logic         rcp_gnt,
  input logic [31:0]  rcp_rdata,
  input logic [255:0] bank_rdata
);

  reg first_step = 1'b1;

  // Toggle the clock at every solver step and start in reset
  always @($global_clock) begin
    first_step <= 1'b0;
    if (!first_step) begin
      assume (clk != $past(clk));
    end
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  transform_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (start),
    .start_branch (start_branch),
    .start_half   (start_half),
    .busy         (),
    .done         (),
    .done_branch  (),
    .noise_sum    (),
    .cap_req      (),
    .cap_we       (),
    .cap_addr     (),
    .cap_wdata    (),
    .cap_gnt      (cap_gnt),
    .cap_rdata    (cap_rdata),
    .rcp_req      (),
    .rcp_addr     (),
    .rcp_gnt      (rcp_gnt),
    .rcp_rdata    (rcp_rdata),
    .bank_men     (),
    .bank_wen     (),
    .bank_addr    (),
    .bank_wdata   (),
    .bank_rdata   (bank_rdata)
  );

endmodule

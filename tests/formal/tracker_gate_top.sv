// Tracker gate held open under free inputs

module tracker_gate_top (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        branch_msb,
  input logic        half,
  input logic [22:0] noise_sum,
  input logic [7:0]  thr_mult,
  input logic [2:0]  alpha,
  input logic        state_valid,
  input logic        cap_gnt,
  input logic [31:0] cap_rdata,
  input logic        trk_gnt,
  input logic [31:0] trk_rdata
);

  reg first_step = 1'b1;
  wire busy;
  wire done;

  // Toggle the clock at every step, start in reset, and change inputs only at rising edges
  // The sequencer starts a pass only while the tracker is idle and not done,
  // and never on two edges in a row.
  always @($global_clock) begin
    first_step <= 1'b0;
    if (!first_step) begin
      assume (clk != $past(clk));
      if (!clk) begin
        assume (rst_n == $past(rst_n) && start == $past(start) && branch_msb == $past(branch_msb));
        assume (half == $past(half) && noise_sum == $past(noise_sum) && thr_mult == $past(thr_mult));
        assume (alpha == $past(alpha) && state_valid == $past(state_valid));
        assume (cap_gnt == $past(cap_gnt) && cap_rdata == $past(cap_rdata));
        assume (trk_gnt == $past(trk_gnt) && trk_rdata == $past(trk_rdata));
      end
      if (clk && $past(start, 2)) begin
        assume (!start);
      end
    end
  end

  always @* begin
    if (first_step) begin
      assume (!rst_n);
    end
    if (start) begin
      assume (!busy && !done);
    end
  end

  tracker_gate_pair u_pair (
    .clk         (clk),
    .first_step  (first_step),
    .rst_n       (rst_n),
    .start       (start),
    .branch_msb  (branch_msb),
    .half        (half),
    .noise_sum   (noise_sum),
    .thr_mult    (thr_mult),
    .alpha       (alpha),
    .state_valid (state_valid),
    .cap_gnt     (cap_gnt),
    .cap_rdata   (cap_rdata),
    .trk_gnt     (trk_gnt),
    .trk_rdata   (trk_rdata),
    .busy        (busy),
    .done        (done)
  );

endmodule

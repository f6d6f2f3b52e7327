// Reset synchronizer that settles late

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic    stage1_q;
  logic    stage2_q;
  realtime released = -1.0e9;
  realtime last_edge = -1.0e9;
  realtime period = 0.0;
  bit      late = 1'b0;

  initial begin
    late = $test$plusargs("late");
  end

  always @(posedge rst_n_in) begin
    released = $realtime;
  end

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    if (last_edge > 0.0) begin
      period = now - last_edge;
    end
    last_edge = now;
  end

  function automatic bit released_late();
    realtime now;
    now = $realtime;
    return late && period > 0.0 && now - released < 0.97 * period;
  endfunction

  // Keep the first stage low when the release came within the last period
  // A release on the previous edge of this clock is synchronous and resolves.
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= !released_late();
      stage2_q <= stage1_q;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule

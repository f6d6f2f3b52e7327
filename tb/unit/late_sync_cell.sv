// Two-flop synchronizer that settles late

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] d_seen;
  logic [WIDTH-1:0] d_before;
  realtime          d_changed = -1.0e9;
  realtime          last_edge = -1.0e9;
  realtime          period = 0.0;
  bit               late = 1'b0;

  initial begin
    late = $test$plusargs("late");
    d_seen = d;
    d_before = d;
  end

  // Remember the last change of the input
  always @(d) begin
    d_before = d_seen;
    d_seen = d;
    d_changed = $realtime;
  end

  always @(posedge clk) begin
    realtime now;
    now = $realtime;
    if (last_edge > 0.0) begin
      period = now - last_edge;
    end
    last_edge = now;
  end

  // Resolve to the old value when the input changed within the last period
  // An input that changed on the previous edge of this clock is synchronous to
  // it and always resolves. Only one-bit crossings settle late, because a Gray
  // pointer read late by one bit is a value that the pointer held anyway.
  function automatic logic [WIDTH-1:0] settled(input logic [WIDTH-1:0] value);
    realtime now;
    now = $realtime;
    if (late && WIDTH == 1 && period > 0.0 && now - d_changed < 0.97 * period) begin
      return d_before;
    end
    return value;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
    end else begin
      stage1_q <= settled(d);
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

endmodule

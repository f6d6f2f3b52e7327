// Snapshot freshness check

module ring_snapshot_check (
  input logic brd_clk,
  input logic brd_rst_n,
  input logic snapshot_wait_q,
  input logic mirror_fresh_q,
  input logic mirror_take,
  input logic mirror_ack_q,
  input logic handover_pending
);

  logic early_fresh_q;

  // Set the flag without waiting for the request to fall
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      early_fresh_q <= 1'b0;
    end else if (mirror_ack_q && !handover_pending) begin
      early_fresh_q <= 1'b1;
    end
  end

  // Compare both flags wherever a snapshot can be taken
  always_comb begin
    if (snapshot_wait_q && mirror_take) begin
      assert (early_fresh_q == mirror_fresh_q);
    end
    cover (snapshot_wait_q && mirror_take && early_fresh_q && !mirror_fresh_q);
  end

endmodule

bind register_ring ring_snapshot_check u_snapshot_check (.*);

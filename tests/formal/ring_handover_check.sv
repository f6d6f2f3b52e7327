// Hand-over across a core reset check

module ring_handover_check (
  input logic brd_clk,
  input logic core_clk,
  input logic run_rst_n,
  input logic brd_edge_rst_n,
  input logic core_reset_req_q
);

  logic       request_rise;
  logic       stale;
  logic [1:0] later_resets_q = 2'd0;
  logic       taken_after_reset_q = 1'b0;
  logic [1:0] held_edges_q = 2'd0;
  logic       request_before_q = 1'b0;

  // Mark the last request stale while the core is in reset, and fresh when one rises outside it
  // The request that is up at power-up is stale, because the core starts in reset.
  assign request_rise = !u_ring.handover_req_q && (u_ring.send_wait_q[1] || u_ring.send_resend) && !u_ring.core_reset_seen;

  always_ff @(posedge brd_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      stale <= 1'b1;
    end else if (request_rise) begin
      stale <= 1'b0;
    end
  end

  // Count the core resets after power-up
  always_ff @(negedge run_rst_n) begin
    later_resets_q <= later_resets_q == 2'd3 ? 2'd3 : later_resets_q + 2'd1;
  end

  // Never take a request that was up in a core reset
  always_comb begin
    assert (!(u_ring.handover_take && stale));
  end

  // Keep the core's hand-over registers in their own order
  always_comb begin
    assert (u_ring.handover_settle_q != 2'd3);
    assert (!u_ring.handover_armed_q || u_ring.handover_settle_q[1]);
    assert (!u_ring.handover_ack_q || u_ring.handover_armed_q);
  end

  // Show that the core sees only the stale request until it falls
  // The core's synchronizer samples it high from the reset on, so the core
  // cannot arm. Once it has fallen, no sample after a low can be high again.
  always_comb begin
    if (stale) begin
      assert (!u_ring.handover_ack_q && !u_ring.cmd_valid_q);
    end
    if (stale && u_ring.handover_req_q) begin
      assert (!u_ring.handover_armed_q);
      assert (u_ring.handover_settle_q == 2'd0 || u_ring.u_handover_req_sync.stage1_q);
      assert (!u_ring.handover_settle_q[1] || u_ring.handover_req_at_core);
    end
    if (stale && !u_ring.handover_req_q && u_ring.handover_settle_q[1]) begin
      assert (u_ring.handover_req_at_core || !u_ring.u_handover_req_sync.stage1_q);
    end
    if (stale && !u_ring.handover_req_q && u_ring.handover_armed_q) begin
      assert (!u_ring.handover_req_at_core && !u_ring.u_handover_req_sync.stage1_q);
    end
  end

  // Count the board edges that sampled the core's reset request high
  always_ff @(posedge brd_clk) begin
    held_edges_q <= !core_reset_req_q ? 2'd0 : (held_edges_q == 2'd3 ? 2'd3 : held_edges_q + 2'd1);
    request_before_q <= u_ring.handover_req_q;
  end

  // Withdraw the request by the third such edge, in a board reset too
  // The request has no reset, so only this withdrawal clears it at power-up.
  always_comb begin
    if (held_edges_q >= 2'd1) begin
      assert (u_core_reset_req_sync.stage1_q);
    end
    if (held_edges_q >= 2'd2) begin
      assert (u_ring.core_reset_seen);
    end
    if (held_edges_q == 2'd3) begin
      assert (!u_ring.handover_req_q);
    end
  end

  // Reach a take after a core reset, of a request raised after it, and a withdrawal in a board reset
  always_ff @(posedge core_clk) begin
    taken_after_reset_q <= taken_after_reset_q | (u_ring.handover_take & (later_resets_q != 2'd0));
  end

  always_comb begin
    cover (stale && u_ring.handover_req_q && u_ring.handover_settle_q[1]);
    cover (u_ring.cmd_valid_q);
    cover (taken_after_reset_q && u_ring.cmd_valid_q);
    cover (request_before_q && !u_ring.handover_req_q && !brd_edge_rst_n && held_edges_q == 2'd3);
  end

endmodule

bind ring_core_resets ring_handover_check u_handover_check (.*);

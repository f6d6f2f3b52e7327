// Hand-over across a core reset check

module ring_handover_check (
  input logic brd_clk,
  input logic core_clk,
  input logic run_rst_n
);

  logic reset_epoch_q = 1'b0;
  logic request_epoch_q = 1'b0;
  logic request_in_reset_q = 1'b1;
  logic request_rise;
  logic stale;
  logic taken_after_reset_q = 1'b0;

  // Count core resets by their assertion
  always_ff @(negedge run_rst_n) begin
    reset_epoch_q <= ~reset_epoch_q;
  end

  // Note the reset count as each request rises, and whether the core was in reset then
  // The request that is up at power-up counts as raised in reset.
  assign request_rise = !u_ring.handover_req_q && (u_ring.send_ring || u_ring.send_resend) && !u_ring.core_reset_seen;

  always_ff @(posedge brd_clk) begin
    if (request_rise) begin
      request_epoch_q <= reset_epoch_q;
      request_in_reset_q <= !run_rst_n;
    end
  end

  // The last request rose before a core reset or during one
  assign stale = (request_epoch_q != reset_epoch_q) || request_in_reset_q;

  // Never take a request that was up in a core reset
  always_comb begin
    assert (!(u_ring.handover_take && stale));
  end

  // Keep the core's hand-over registers in their own order
  always_comb begin
    assert (!u_ring.handover_settle_q[1] || u_ring.handover_settle_q[0]);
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
      assert (!u_ring.handover_settle_q[0] || u_ring.u_handover_req_sync.stage1_q);
      assert (!u_ring.handover_settle_q[1] || u_ring.handover_req_at_core);
    end
    if (stale && !u_ring.handover_req_q && u_ring.handover_settle_q[1]) begin
      assert (u_ring.handover_req_at_core || !u_ring.u_handover_req_sync.stage1_q);
    end
    if (stale && !u_ring.handover_req_q && u_ring.handover_armed_q) begin
      assert (!u_ring.handover_req_at_core && !u_ring.u_handover_req_sync.stage1_q);
    end
  end

  // Reach a take after a core reset, of a request raised after it
  always_ff @(posedge core_clk) begin
    taken_after_reset_q <= taken_after_reset_q | (u_ring.handover_take & (reset_epoch_q != 1'b0));
  end

  always_comb begin
    cover (stale && u_ring.handover_req_q && u_ring.handover_settle_q[1]);
    cover (u_ring.cmd_valid_q);
    cover (taken_after_reset_q && u_ring.cmd_valid_q);
  end

endmodule

bind ring_core_resets ring_handover_check u_handover_check (.*);

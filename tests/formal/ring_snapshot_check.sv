// Snapshot freshness check

module ring_snapshot_check (
  input logic       brd_clk,
  input logic       brd_edge_rst_n,
  input logic       run_rst_n,
  input logic       core_reset_req_q,
  input logic [3:0] core_reset_hold_q,
  input logic       core_reset_ack_q,
  input logic       core_reset_ack_core
);

  logic       early_fresh_q;
  logic [1:0] request_edges_q;
  logic [1:0] idle_edges_q;
  logic [1:0] board_edges_q;
  logic       held_q;
  logic       core_reset_in_wait_q;
  logic       quiet;
  logic       stale;

  // Set the flag without waiting for the request to fall
  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      early_fresh_q <= 1'b0;
    end else if (u_ring.mirror_ack_q && !u_ring.handover_pending) begin
      early_fresh_q <= 1'b1;
    end
  end

  // Count board edges since the request rose, since it fell and since the board reset
  always_ff @(posedge brd_clk) begin
    request_edges_q <= !u_ring.handover_req_q ? 2'd0 : (request_edges_q == 2'd3 ? 2'd3 : request_edges_q + 2'd1);
    idle_edges_q <= u_ring.handover_req_q ? 2'd0 : (idle_edges_q == 2'd3 ? 2'd3 : idle_edges_q + 2'd1);
  end

  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      board_edges_q <= 2'd0;
    end else begin
      board_edges_q <= board_edges_q == 2'd3 ? 2'd3 : board_edges_q + 2'd1;
    end
  end

  // Mark a request that was up in a core reset, as the hand-over proof does
  always_ff @(posedge brd_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      stale <= 1'b1;
    end else if (!u_ring.handover_req_q && (u_ring.send_wait_q[1] || u_ring.send_resend) && !u_ring.core_reset_seen) begin
      stale <= 1'b0;
    end
  end

  // Note a hand-over held through the wait, and a core reset that cuts it
  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      held_q <= 1'b0;
      core_reset_in_wait_q <= 1'b0;
    end else begin
      held_q <= held_q | (u_ring.snapshot_wait_q & u_ring.handover_req_q);
      core_reset_in_wait_q <= core_reset_in_wait_q | (u_ring.snapshot_wait_q & held_q & u_ring.core_reset_seen);
    end
  end

  // No hand-over is in flight, and none can start without a new request
  assign quiet = !u_ring.handover_req_q && !u_ring.handover_ack_at_brd && !u_ring.u_handover_ack_sync.stage1_q &&
                 !u_ring.handover_ack_q &&
                 (!u_ring.handover_armed_q || (!u_ring.u_handover_req_sync.stage1_q && !u_ring.handover_req_at_core));

  // Compare both flags wherever a snapshot can be taken
  always_comb begin
    if (u_ring.snapshot_wait_q && u_ring.mirror_take) begin
      assert (early_fresh_q == u_ring.mirror_fresh_q);
    end
  end

  // Hold the early flag ahead only within one acknowledge, with nothing in flight
  always_comb begin
    assert (!u_ring.mirror_fresh_q || early_fresh_q);
    if (u_ring.snapshot_wait_q && early_fresh_q && !u_ring.mirror_fresh_q) begin
      assert (u_ring.mirror_ack_q && quiet);
    end
    if (u_ring.snapshot_wait_q && u_ring.mirror_ack_q && !u_ring.handover_req_q && !u_ring.handover_ack_at_brd) begin
      assert (quiet);
    end
  end

  // Keep the synchronizers, the hand-over registers and the reset hold in their own order
  always_comb begin
    assert (!u_bist_reset_sync.stage2_q || u_bist_reset_sync.stage1_q);
    assert (!u_run_reset_sync.stage2_q || u_run_reset_sync.stage1_q);
    assert (!u_brd_reset_sync.stage2_q || u_brd_reset_sync.stage1_q);
    assert (u_ring.handover_settle_q != 2'd3);
    assert (!u_ring.handover_armed_q || u_ring.handover_settle_q[1]);
    assert (!u_ring.handover_ack_q || u_ring.handover_armed_q);
    assert (core_reset_req_q || core_reset_hold_q == 4'd15);
  end

  // Keep a request that was up in a core reset away from the core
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

  // Tie the mirror and the hand-over to the core reset request
  // The core raises no mirror request while it holds its reset request, and
  // the board side clears the hand-over request on the edge at which it
  // acknowledges a core reset. Synchronizers that sample such a pair at the
  // same edge never both carry a 1.
  always_comb begin
    assert (!(core_reset_req_q && (u_ring.mirror_req_q || u_ring.mirror_load_q)));
    assert (!(u_ring.u_mirror_req_sync.stage1_q && u_core_reset_req_sync.stage1_q));
    assert (!(u_ring.u_mirror_req_sync.stage2_q && u_core_reset_req_sync.stage2_q));
    assert (!(u_ring.mirror_ack_q && core_reset_ack_q));
    assert (!(u_ring.u_mirror_ack_sync.stage1_q && u_core_reset_ack_sync.stage1_q));
    assert (!(u_ring.mirror_ack_at_core && core_reset_ack_core));
    assert (!(core_reset_ack_q && u_ring.handover_req_q));
    assert (!(u_core_reset_ack_sync.stage1_q && u_ring.u_handover_req_sync.stage1_q));
    assert (!(core_reset_ack_core && u_ring.handover_req_at_core));
  end

  // Count the board side's synchronizer stages from the board reset
  always_comb begin
    if (u_ring.u_mirror_req_sync.stage1_q || u_ring.u_handover_ack_sync.stage1_q) begin
      assert (board_edges_q >= 2'd1);
    end
    if (u_ring.mirror_req_at_brd || u_ring.handover_ack_at_brd) begin
      assert (board_edges_q >= 2'd2);
    end
    if (u_ring.mirror_ack_q) begin
      assert (board_edges_q == 2'd3);
    end
    if (core_reset_ack_q) begin
      assert (board_edges_q >= 2'd1);
    end
  end

  // Bound the hand-over in board edges
  // These hold only while the core runs at least twice as fast as the board.
  always_comb begin
    if (u_ring.handover_req_q && !stale && request_edges_q >= 2'd1) begin
      assert (u_ring.u_handover_req_sync.stage1_q && u_ring.handover_req_at_core);
    end
    if (!u_ring.handover_req_q && idle_edges_q >= 2'd1) begin
      assert (!u_ring.u_handover_req_sync.stage1_q && !u_ring.handover_req_at_core);
    end
    if (!u_ring.handover_req_q && idle_edges_q >= 2'd2) begin
      assert (!u_ring.handover_ack_q);
    end
    if (!u_ring.handover_req_q && idle_edges_q >= 2'd2 && board_edges_q >= 2'd1) begin
      assert (!u_ring.u_handover_ack_sync.stage1_q);
    end
    if (!u_ring.handover_req_q && idle_edges_q == 2'd3 && board_edges_q >= 2'd2) begin
      assert (!u_ring.handover_ack_at_brd);
    end
  end

  // Keep every request of the wait older than the board reset
  // No ring write waits to be requested while a copy is awaited.
  always_comb begin
    if (u_ring.snapshot_wait_q) begin
      assert (u_ring.send_wait_q == 2'd0);
    end
    if (u_ring.snapshot_wait_q && u_ring.handover_req_q) begin
      assert (request_edges_q >= board_edges_q);
    end
  end

  // Reach a copy taken after a held hand-over, and one after a core reset cut it
  always_comb begin
    cover (u_ring.snapshot_take && held_q);
    cover (u_ring.snapshot_take && core_reset_in_wait_q);
  end

endmodule

bind ring_core_resets ring_snapshot_check u_snapshot_check (.*);

// Status bundle hold check

module ring_mirror_check (
  input logic       core_clk,
  input logic       core_reset_req_q,
  input logic [3:0] core_reset_hold_q,
  input logic       core_reset_ack_q,
  input logic       core_reset_ack_core
);

  // Width of the ring's status bundle, MIRROR_WIDTH there
  localparam int BUNDLE_WIDTH = 100;

  logic                    hold_q = 1'b0;
  logic                    guard_q = 1'b0;
  logic [BUNDLE_WIDTH-1:0] last_q;
  logic                    board_idle;
  logic                    close;

  // The board side can no longer take the bundle
  assign board_idle = !u_ring.mirror_req_q && !u_ring.u_mirror_req_sync.stage1_q &&
                      !u_ring.u_mirror_req_sync.stage2_q && !u_ring.mirror_ack_q;

  // End the hold when the acknowledge has returned to the core
  // A core reset clears the core's side of the handshake, so there the hold
  // ends only once the board side is idle again.
  assign close = u_ring.mirror_ack_at_core || board_idle;

  // Hold from the edge that raises the request, and guard every later edge until it ends
  // The guard and the last value are taken at the same edge, so a change on
  // that edge is compared against the value before it.
  always_ff @(posedge core_clk) begin
    last_q <= u_ring.mirror_bundle_q;
    guard_q <= hold_q & ~close;
    if (u_ring.mirror_load_q) begin
      hold_q <= 1'b1;
    end else if (close) begin
      hold_q <= 1'b0;
    end
  end

  // Keep the bundle on every guarded edge
  always_comb begin
    if (guard_q) begin
      assert (u_ring.mirror_bundle_q == last_q);
    end
  end

  // Keep the reset synchronizers and the reset hold in their own order
  always_comb begin
    assert (!u_bist_reset_sync.stage2_q || u_bist_reset_sync.stage1_q);
    assert (!u_run_reset_sync.stage2_q || u_run_reset_sync.stage1_q);
    assert (!u_brd_reset_sync.stage2_q || u_brd_reset_sync.stage1_q);
    assert (core_reset_req_q || core_reset_hold_q == 4'd15);
  end

  // Tie the mirror handshake to the core reset request on both sides
  // The core raises no mirror request while it holds its reset request, so
  // both synchronizers never carry a 1 sampled at the same edge.
  always_comb begin
    assert (!(core_reset_req_q && (u_ring.mirror_req_q || u_ring.mirror_load_q)));
    assert (!(u_ring.u_mirror_req_sync.stage1_q && u_core_reset_req_sync.stage1_q));
    assert (!(u_ring.u_mirror_req_sync.stage2_q && u_core_reset_req_sync.stage2_q));
    assert (!(u_ring.mirror_ack_q && core_reset_ack_q));
    assert (!(u_ring.u_mirror_ack_sync.stage1_q && u_core_reset_ack_sync.stage1_q));
    assert (!(u_ring.mirror_ack_at_core && core_reset_ack_core));
  end

  // Reach a hold that a core reset cut while the board side still has the request
  always_comb begin
    cover (hold_q && !u_ring.mirror_req_q && u_ring.u_mirror_req_sync.stage2_q && !u_ring.mirror_ack_q);
  end

endmodule

bind ring_core_resets ring_mirror_check u_mirror_check (.*);

// Board-side reset window check

module board_reset_window_check (
  input logic brd_clk,
  input logic brd_edge_rst_n,
  input logic core_running_q,
  input logic core_reset_req_q,
  input logic core_ready_brd,
  input logic core_reset_req_brd,
  input logic output_empty,
  input logic test_mode
);

  logic       window;
  logic       board_reset_seen_q = 1'b0;
  logic [1:0] board_edges_q;
  logic       request_flush_q;

  // The running flag and the reset request disagree here
  assign window = !core_ready_brd && !core_reset_req_brd;

  // Check the board side only once its first reset has arrived
  // The edge reset synchronizer has no reset, so the board registers start
  // from any state and take the pad reset two board edges late.
  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      board_reset_seen_q <= 1'b1;
    end else begin
      board_reset_seen_q <= board_reset_seen_q;
    end
  end

  // Count board edges since the board side's reset
  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      board_edges_q <= 2'd0;
    end else if (board_edges_q != 2'd3) begin
      board_edges_q <= board_edges_q + 2'd1;
    end
  end

  // Follow the port's flush flag as the reset request alone would set it
  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      request_flush_q <= 1'b0;
    end else begin
      request_flush_q <= core_reset_req_brd | (request_flush_q & ~output_empty);
    end
  end

  // Require every reader of core_in_reset_brd to ignore it in the window
  // The window lies within the first two board edges after the board reset,
  // and there every reader is still at its reset state, whatever the reset
  // request's synchronizer, which has no reset, carries.
  always_comb begin
    if (board_reset_seen_q && window) begin
      assert (board_edges_q <= 2'd1);
    end
    if (board_reset_seen_q && board_edges_q <= 2'd1) begin
      assert (output_empty);
      assert (!u_output_port.in_response_q);
      assert (u_ring.snapshot_wait_q);
      assert (!u_ring.mirror_take);
      assert (!(u_ring.execute && u_ring.cmd_address == 7'h05));
      assert (!u_ring.locked_q && u_ring.table_state_q == '0 && u_ring.table_words_q == '0);
      assert (u_ring.lock_losses_q == '0 && u_ring.dropped_count_q == '0);
      assert (u_ring.skipped_count_q == '0 && u_ring.frames_q == '0);
    end
  end

  // Allow the two flush flags to differ only while the FIFO is still empty
  always_comb begin
    if (board_reset_seen_q && u_output_port.flush_q != request_flush_q) begin
      assert (output_empty);
      assert (board_edges_q <= 2'd2);
    end
  end

  // Hold the reset request whenever the core is not running
  always_comb begin
    assert (core_running_q || core_reset_req_q);
  end

  // Relate both synchronizers to the board edges since the reset
  always_comb begin
    if (board_reset_seen_q && board_edges_q == 2'd0) begin
      assert (!u_core_ready_sync.stage1_q && !u_core_ready_sync.stage2_q);
    end
    if (board_reset_seen_q && board_edges_q != 2'd0) begin
      assert (u_core_ready_sync.stage1_q || u_core_reset_req_sync.stage1_q);
    end
    if (board_reset_seen_q && board_edges_q == 2'd1) begin
      assert (!u_core_ready_sync.stage2_q);
    end
    if (board_reset_seen_q && board_edges_q >= 2'd2) begin
      assert (!window);
    end
  end

  // Keep the ring and the output FIFO's read side at their reset state
  // The write pointer takes three board edges to reach the read side.
  always_comb begin
    if (board_reset_seen_q && board_edges_q == 2'd0) begin
      assert (!u_ring.shifted_q && u_ring.shift_q == '0);
      assert (!u_ring.u_mirror_req_sync.stage1_q);
      assert (u_output_fifo.u_wr_gray_sync.stage1_q == '0);
    end
    if (board_reset_seen_q && board_edges_q <= 2'd1) begin
      assert (u_ring.shift_q[39:1] == '0);
      assert (!u_ring.u_mirror_req_sync.stage2_q);
      assert (!u_ring.mirror_ack_q);
      assert (u_output_fifo.u_wr_gray_sync.stage2_q == '0);
    end
    if (board_reset_seen_q && board_edges_q <= 2'd2) begin
      assert (u_output_fifo.late_gray_q == '0);
      assert (u_output_fifo.rd_gray_q == '0);
    end
  end

  // Reach the second window cycle with the core running
  always_comb begin
    cover (board_reset_seen_q && window && board_edges_q == 2'd1 && !test_mode && core_running_q && u_ring.execute);
    cover (board_reset_seen_q && window && board_edges_q == 2'd1 && test_mode && brd_edge_rst_n);
  end

endmodule

bind estimator_core board_reset_window_check u_window_check (.*);

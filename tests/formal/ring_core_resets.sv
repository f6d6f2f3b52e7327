// Register ring in the core's resets

module ring_core_resets (
  input  logic        brd_clk,
  input  logic        core_clk,
  input  logic        brd_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        brd_edge_rst_n,
  input  logic        ring_in,
  input  logic        ring_en,
  input  logic        status_locked,
  input  logic [1:0]  status_table_state,
  input  logic [8:0]  status_table_words,
  input  logic [15:0] status_lock_losses,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_skipped,
  input  logic [15:0] status_frames,
  input  logic [11:0] status_body_len,
  input  logic        status_enable,
  input  logic [7:0]  status_thr_mult,
  input  logic [2:0]  status_alpha,
  input  logic [15:0] padded_count
);

  logic       bist_rst_n;
  logic       run_rst_n;
  logic       brd_sync_rst_n;
  logic       brd_edge_sync_n;
  logic       core_running_q;
  logic       core_ready_brd;
  logic       core_reset_req_q;
  logic [3:0] core_reset_hold_q;
  logic       core_reset_req_brd;
  logic       core_reset_ack_q;
  logic       core_reset_ack_core;
  logic       core_in_reset_brd;

  // Derive the resets and the reset crossing as estimator_core does
  // BIST is left out. Its hold only keeps the core in reset longer, as a
  // longer core_rst_n pulse does.
  reset_sync u_bist_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bist_rst_n)
  );

  reset_sync u_run_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (bist_rst_n),
    .test_mode (test_mode),
    .rst_n_out (run_rst_n)
  );

  reset_sync u_brd_reset_sync (
    .clk       (brd_clk),
    .rst_n_in  (brd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (brd_sync_rst_n)
  );

  sync_cell u_brd_edge_reset_sync (
    .clk   (brd_clk),
    .rst_n (1'b1),
    .d     (brd_sync_rst_n),
    .q     (brd_edge_sync_n)
  );

  assign brd_edge_rst_n = test_mode ? brd_rst_n : brd_edge_sync_n;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  sync_cell u_core_ready_sync (
    .clk   (brd_clk),
    .rst_n (brd_edge_rst_n),
    .d     (core_running_q),
    .q     (core_ready_brd)
  );

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_reset_req_q <= 1'b1;
      core_reset_hold_q <= 4'd0;
    end else begin
      if (core_reset_hold_q != 4'd15) begin
        core_reset_hold_q <= core_reset_hold_q + 4'd1;
      end
      if (core_reset_hold_q == 4'd15 && core_reset_ack_core) begin
        core_reset_req_q <= 1'b0;
      end
    end
  end

  sync_cell u_core_reset_req_sync (
    .clk   (brd_clk),
    .rst_n (1'b1),
    .d     (core_reset_req_q),
    .q     (core_reset_req_brd)
  );

  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      core_reset_ack_q <= 1'b0;
    end else begin
      core_reset_ack_q <= core_reset_req_brd;
    end
  end

  sync_cell u_core_reset_ack_sync (
    .clk   (core_clk),
    .rst_n (run_rst_n),
    .d     (core_reset_ack_q),
    .q     (core_reset_ack_core)
  );

  assign core_in_reset_brd = !core_ready_brd || core_reset_req_brd;

  register_ring u_ring (
    .brd_clk            (brd_clk),
    .brd_rst_n          (brd_edge_rst_n),
    .test_enable        (1'b0),
    .ring_in            (ring_in),
    .ring_en            (ring_en),
    .ring_out           (),
    .core_clk           (core_clk),
    .core_rst_n         (run_rst_n),
    .core_in_reset_brd  (core_in_reset_brd),
    .core_reset_seen    (core_reset_req_brd),
    .core_reset_held    (core_reset_req_q),
    .cmd_valid          (),
    .cmd_kind           (),
    .cmd_data           (),
    .status_locked      (status_locked),
    .status_table_state (status_table_state),
    .status_table_words (status_table_words),
    .status_lock_losses (status_lock_losses),
    .status_dropped     (status_dropped),
    .status_skipped     (status_skipped),
    .status_frames      (status_frames),
    .status_body_len    (status_body_len),
    .status_enable      (status_enable),
    .status_thr_mult    (status_thr_mult),
    .status_alpha       (status_alpha),
    .padded_count       (padded_count)
  );

endmodule

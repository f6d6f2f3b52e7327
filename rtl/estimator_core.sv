// Estimator core

module estimator_core #(
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        smp_clk,
  input  logic        brd_clk,
  input  logic        core_rst_n,
  input  logic        brd_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,

  input  logic        smp_frame,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic        out_ready,
  output logic        out_valid,
  output logic        out_start,
  output logic [1:0]  out_branch,
  output logic [11:0] out_i,
  output logic [11:0] out_q,

  input  logic        ring_in,
  input  logic        ring_en,
  output logic        ring_out,

  input  logic        bist_mode,
  output logic        bist_done,
  output logic        bist_fail
);

  // Tie scan outputs until the chains are stitched after placement
  (* keep *) logic [5:0] scan_tie;

  assign scan_tie = 6'd0;
  assign scan_out = scan_tie;

  // Resets
  logic bist_rst_n;
  logic bist_hold;
  logic run_request_n;
  logic run_rst_n;
  logic smp_rst_n;
  logic brd_sync_rst_n;
  logic brd_edge_rst_n;
  logic brd_edge_sync_n;
  logic brd_live_q;
  logic board_ready;
  logic core_ready_brd;
  logic core_in_reset_brd;
  logic board_clear_n;

  reset_sync u_bist_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bist_rst_n)
  );

  // Hold the core in reset through BIST
  // Both terms are flop outputs, and the second synchronizer gives the core a
  // clean release. In scan the pad alone controls the reset.
  assign run_request_n = bist_rst_n && (!bist_hold || test_mode);

  reset_sync u_run_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (run_request_n),
    .test_mode (test_mode),
    .rst_n_out (run_rst_n)
  );

  reset_sync u_smp_reset_sync (
    .clk       (smp_clk),
    .rst_n_in  (run_rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  reset_sync u_brd_reset_sync (
    .clk       (brd_clk),
    .rst_n_in  (brd_rst_n),
    .test_mode (test_mode),
    .rst_n_out (brd_sync_rst_n)
  );

  // Assert the board reset on brd_clk edges
  // The hand-over registers keep their state through a board reset and read
  // the ring's registers, so those must change only on edges. A second
  // synchronizer gives every brd_clk register a reset that is asserted and
  // released on an edge. Only the output gate below sees the pad at once.
  sync_cell u_brd_edge_reset_sync (
    .clk   (brd_clk),
    .rst_n (1'b1),
    .d     (brd_sync_rst_n),
    .q     (brd_edge_sync_n)
  );

  assign brd_edge_rst_n = test_mode ? brd_rst_n : brd_edge_sync_n;

  // Quiet the output port at once
  // The flag falls with the pad and rises one edge after the port registers
  // have left their reset.
  always_ff @(posedge brd_clk or negedge brd_sync_rst_n) begin
    if (!brd_sync_rst_n) begin
      brd_live_q <= 1'b0;
    end else begin
      brd_live_q <= brd_edge_rst_n;
    end
  end

  // Cross each side's reset state to the other
  // A flop of its own in the source domain starts each crossing, so that no
  // reset net and no scan bypass mux drives a synchronizer input.
  logic core_running_q;
  logic board_running_q;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  always_ff @(posedge brd_clk or negedge brd_edge_rst_n) begin
    if (!brd_edge_rst_n) begin
      board_running_q <= 1'b0;
    end else begin
      board_running_q <= 1'b1;
    end
  end

  sync_cell u_board_ready_sync (
    .clk   (core_clk),
    .rst_n (run_rst_n),
    .d     (board_running_q),
    .q     (board_ready)
  );

  sync_cell u_core_ready_sync (
    .clk   (brd_clk),
    .rst_n (brd_edge_rst_n),
    .d     (core_running_q),
    .q     (core_ready_brd)
  );

  // Hold every core reset until the board side has seen it
  // The request is set by the reset itself, however short, and falls only
  // after the board side has acknowledged it and the core has run for 16
  // cycles. A second reset right after an acknowledge then still reaches the
  // board side.
  logic       core_reset_req_q;
  logic [3:0] core_reset_hold_q;
  logic       core_reset_ack_q;
  logic       core_reset_req_brd;
  logic       core_reset_ack_core;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_reset_req_q <= 1'b1;
      core_reset_hold_q <= '0;
    end else begin
      if (core_reset_hold_q != 4'd15) begin
        core_reset_hold_q <= core_reset_hold_q + 4'd1;
      end
      if (core_reset_hold_q == 4'd15 && core_reset_ack_core) begin
        core_reset_req_q <= 1'b0;
      end
    end
  end

  // This synchronizer has no reset, so that it also withdraws the hand-over
  // request, which has no reset either, during the board reset of power-up.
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

  // Clear the output FIFO's write side after a board reset
  // Its read side has the board side's reset. A core reset leaves both sides
  // alone, so that the words that the port may still be taking never change
  // between brd_clk edges, and the port discards them instead. This
  // synchronizer has no reset, so that a core reset cannot start a clear.
  sync_cell u_board_clear_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (board_running_q),
    .q     (board_clear_n)
  );

  // Capture
  logic        capture_write;

  // The core pops up to twice as fast as beats arrive, so the capture FIFO
  // never fills and its full flag is left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        capture_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] capture_write_data;
  logic        capture_empty;
  logic [24:0] capture_read_data;
  logic        capture_pop;

  logic        beat_valid;
  logic [1:0]  beat_branch;
  logic [7:0]  beat_sample;
  logic        beat_header;
  logic        beat_tail;
  logic        beat_last_header;
  logic [23:0] beat_data;
  logic        parity;
  logic        frame_start;
  logic        lock_lost;
  logic        locked;
  logic [15:0] lock_losses;
  logic [15:0] frames;
  logic [11:0] body_len;

  capture_input u_capture_input (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .fifo_write (capture_write),
    .fifo_data  (capture_write_data)
  );

  async_fifo #(
    .WIDTH      (25),
    .DEPTH_LOG2 (3)
  ) u_capture_fifo (
    .wr_clk   (smp_clk),
    .wr_rst_n (smp_rst_n),
    .wr_clear (1'b0),
    .wr_en    (capture_write),
    .wr_data  (capture_write_data),
    .wr_full  (capture_full),
    .rd_clk   (core_clk),
    .rd_rst_n (run_rst_n),
    .rd_en    (capture_pop),
    .rd_data  (capture_read_data),
    .rd_empty (capture_empty)
  );

  capture_control u_capture_control (
    .clk              (core_clk),
    .rst_n            (run_rst_n),
    .test_enable      (scan_en),
    .fifo_empty       (capture_empty),
    .fifo_data        (capture_read_data),
    .fifo_pop         (capture_pop),
    .body_len         (body_len),
    .beat_valid       (beat_valid),
    .beat_branch      (beat_branch),
    .beat_sample      (beat_sample),
    .beat_header      (beat_header),
    .beat_tail        (beat_tail),
    .beat_last_header (beat_last_header),
    .beat_data        (beat_data),
    .parity           (parity),
    .frame_start      (frame_start),
    .lock_lost        (lock_lost),
    .locked           (locked),
    .lock_losses      (lock_losses),
    .frames           (frames)
  );

  // Block former
  logic [3:0]   former_req;
  logic [3:0]   former_we;
  logic [35:0]  former_addr;
  logic [127:0] former_wdata;
  logic         header_end;
  logic [3:0]   tail_valid;
  logic [3:0]   sender_busy;
  logic         sender_half;
  logic [7:0]   work_halves;
  logic [7:0]   queued_halves;
  logic [7:0]   pending_halves;

  logic [127:0] capture_rdata;

  block_former u_block_former (
    .clk              (core_clk),
    .rst_n            (run_rst_n),
    .beat_valid       (beat_valid),
    .beat_branch      (beat_branch),
    .beat_sample      (beat_sample),
    .beat_header      (beat_header),
    .beat_tail        (beat_tail),
    .beat_last_header (beat_last_header),
    .beat_data        (beat_data),
    .parity           (parity),
    .lock_lost        (lock_lost),
    .sender_busy      (sender_busy),
    .sender_half      (sender_half),
    .work_halves      (work_halves),
    .queued_halves    (queued_halves),
    .pending_halves   (pending_halves),
    .cap_req          (former_req),
    .cap_we           (former_we),
    .cap_addr         (former_addr),
    .cap_wdata        (former_wdata),
    .cap_rdata        (capture_rdata),
    .header_end       (header_end),
    .tail_valid       (tail_valid)
  );

  // Ring
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] cmd_data;
  logic [1:0]  table_state;
  logic [8:0]  table_words;
  logic [15:0] dropped;
  logic [15:0] skipped;
  logic [15:0] padded_count;
  logic        config_enable;
  logic [7:0]  config_thr_mult;
  logic [2:0]  config_alpha;

  register_ring u_ring (
    .brd_clk            (brd_clk),
    .brd_rst_n          (brd_edge_rst_n),
    .test_enable        (scan_en),
    .ring_in            (ring_in),
    .ring_en            (ring_en),
    .ring_out           (ring_out),
    .core_clk           (core_clk),
    .core_rst_n         (run_rst_n),
    .core_in_reset_brd  (core_in_reset_brd),
    .core_reset_seen    (core_reset_req_brd),
    .core_reset_held    (core_reset_req_q),
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_data           (cmd_data),
    .status_locked      (locked),
    .status_table_state (table_state),
    .status_table_words (table_words),
    .status_lock_losses (lock_losses),
    .status_dropped     (dropped),
    .status_skipped     (skipped),
    .status_frames      (frames),
    .status_body_len    (body_len),
    .status_enable      (config_enable),
    .status_thr_mult    (config_thr_mult),
    .status_alpha       (config_alpha),
    .padded_count       (padded_count)
  );

  // Sequencer
  logic [3:0]  estimate_mask;
  logic        engine_start;
  logic [1:0]  engine_branch;
  logic        engine_half;
  logic        engine_busy;
  logic        engine_done;
  logic [1:0]  engine_done_branch;
  logic [22:0] engine_noise_sum;
  logic        tracker_start;
  logic [1:0]  tracker_branch;
  logic        tracker_half;
  logic [22:0] tracker_noise_sum;
  logic [7:0]  tracker_thr_mult;
  logic [2:0]  tracker_alpha;
  logic        tracker_state_valid;
  logic        tracker_busy;
  logic        tracker_done;
  logic        responses_ready;
  logic [1:0]  responses_ready_branch;
  logic        responses_cancel;
  logic [1:0]  responses_cancel_branch;
  logic [5:0]  sender_drops;
  logic        load_req;
  logic        load_gnt;
  logic [7:0]  load_addr;
  logic [31:0] load_wdata;

  sequencer u_sequencer (
    .clk                     (core_clk),
    .rst_n                   (run_rst_n),
    .test_enable             (scan_en),
    .cmd_valid               (cmd_valid),
    .cmd_kind                (cmd_kind),
    .cmd_data                (cmd_data),
    .frame_start             (frame_start),
    .locked                  (locked),
    .parity                  (parity),
    .body_len                (body_len),
    .config_enable           (config_enable),
    .config_thr_mult         (config_thr_mult),
    .config_alpha            (config_alpha),
    .header_end              (header_end),
    .tail_valid              (tail_valid),
    .estimate_mask           (estimate_mask),
    .engine_start            (engine_start),
    .engine_branch           (engine_branch),
    .engine_half             (engine_half),
    .engine_busy             (engine_busy),
    .engine_done             (engine_done),
    .engine_done_branch      (engine_done_branch),
    .engine_noise_sum        (engine_noise_sum),
    .tracker_start           (tracker_start),
    .tracker_branch          (tracker_branch),
    .tracker_half            (tracker_half),
    .tracker_noise_sum       (tracker_noise_sum),
    .tracker_thr_mult        (tracker_thr_mult),
    .tracker_alpha           (tracker_alpha),
    .tracker_state_valid     (tracker_state_valid),
    .tracker_busy            (tracker_busy),
    .tracker_done            (tracker_done),
    .work_halves             (work_halves),
    .queued_halves           (queued_halves),
    .responses_ready         (responses_ready),
    .responses_ready_branch  (responses_ready_branch),
    .responses_cancel        (responses_cancel),
    .responses_cancel_branch (responses_cancel_branch),
    .sender_busy             (sender_busy),
    .sender_drops            (sender_drops),
    .table_req               (load_req),
    .table_gnt               (load_gnt),
    .table_addr              (load_addr),
    .table_wdata             (load_wdata),
    .table_state             (table_state),
    .table_words             (table_words),
    .dropped                 (dropped),
    .skipped                 (skipped)
  );

  // Transform engine
  logic         engine_cap_req;
  logic         engine_cap_we;
  logic [8:0]   engine_cap_addr;
  logic [31:0]  engine_cap_wdata;
  logic         engine_cap_gnt;
  logic         engine_rcp_req;
  logic [7:0]   engine_rcp_addr;
  logic         engine_rcp_gnt;
  logic [31:0]  table_rdata;
  logic [3:0]   bank_men;
  logic [3:0]   bank_wen;
  logic [23:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;

  transform_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk          (core_clk),
    .rst_n        (run_rst_n),
    .test_enable  (scan_en),
    .start        (engine_start),
    .start_branch (engine_branch),
    .start_half   (engine_half),
    .busy         (engine_busy),
    .done         (engine_done),
    .done_branch  (engine_done_branch),
    .noise_sum    (engine_noise_sum),
    .cap_req      (engine_cap_req),
    .cap_we       (engine_cap_we),
    .cap_addr     (engine_cap_addr),
    .cap_wdata    (engine_cap_wdata),
    .cap_gnt      (engine_cap_gnt),
    .cap_rdata    (capture_rdata[engine_branch*32 +: 32]),
    .rcp_req      (engine_rcp_req),
    .rcp_addr     (engine_rcp_addr),
    .rcp_gnt      (engine_rcp_gnt),
    .rcp_rdata    (table_rdata),
    .bank_men     (bank_men),
    .bank_wen     (bank_wen),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  // Tap tracker
  logic        tracker_cap_req;
  logic        tracker_cap_we;
  logic [8:0]  tracker_cap_addr;
  logic [31:0] tracker_cap_wdata;
  logic        tracker_cap_gnt;
  logic        tracker_trk_req;
  logic        tracker_trk_we;
  logic [8:0]  tracker_trk_addr;
  logic [31:0] tracker_trk_wdata;
  logic        tracker_trk_gnt;
  logic [63:0] state_rdata;
  logic        tracker_clk;

  // Gate the tracker from its start to the cycle after its done
  // Every tracker register holds outside a pass, and done clears on the edge
  // after it is set, so it keeps the gate open for that edge. The gate also
  // opens while the run reset is asserted, for a reset held from power-up.
  clock_gate u_tracker_clock_gate (
    .clk         (core_clk),
    .enable      (~run_rst_n | tracker_start | tracker_busy | tracker_done),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  tap_tracker u_tracker (
    .clk         (tracker_clk),
    .rst_n       (run_rst_n),
    .start       (tracker_start),
    .branch_msb  (tracker_branch[1]),
    .half        (tracker_half),
    .noise_sum   (tracker_noise_sum),
    .thr_mult    (tracker_thr_mult),
    .alpha       (tracker_alpha),
    .state_valid (tracker_state_valid),
    .busy        (tracker_busy),
    .done        (tracker_done),
    .cap_req     (tracker_cap_req),
    .cap_we      (tracker_cap_we),
    .cap_addr    (tracker_cap_addr),
    .cap_wdata   (tracker_cap_wdata),
    .cap_gnt     (tracker_cap_gnt),
    .cap_rdata   (capture_rdata[tracker_branch*32 +: 32]),
    .trk_req     (tracker_trk_req),
    .trk_we      (tracker_trk_we),
    .trk_addr    (tracker_trk_addr),
    .trk_wdata   (tracker_trk_wdata),
    .trk_gnt     (tracker_trk_gnt),
    .trk_rdata   (state_rdata[tracker_branch[0]*32 +: 32])
  );

  // Response sender
  logic        sender_cap_req;
  logic [8:0]  sender_cap_addr;
  logic        sender_cap_gnt;
  logic        sender_trk_req;
  logic [8:0]  sender_trk_addr;
  logic        sender_trk_gnt;
  logic [1:0]  sender_branch;
  logic        output_write;
  logic [27:0] output_write_data;
  logic        output_full;

  response_sender u_sender (
    .clk            (core_clk),
    .rst_n          (run_rst_n),
    .frame_new      (header_end),
    .frame_mask     (estimate_mask),
    .frame_half     (parity),
    .ready_set      (responses_ready),
    .ready_branch   (responses_ready_branch),
    .cancel         (responses_cancel),
    .cancel_branch  (responses_cancel_branch),
    .board_reset    (!board_ready),
    .busy_mask      (sender_busy),
    .drops          (sender_drops),
    .branch         (sender_branch),
    .half           (sender_half),
    .pending_halves (pending_halves),
    .cap_req        (sender_cap_req),
    .cap_addr       (sender_cap_addr),
    .cap_gnt        (sender_cap_gnt),
    .cap_rdata      (capture_rdata[sender_branch*32 +: 32]),
    .trk_req        (sender_trk_req),
    .trk_addr       (sender_trk_addr),
    .trk_gnt        (sender_trk_gnt),
    .trk_rdata      (state_rdata[sender_branch[0]*32 +: 32]),
    .fifo_write     (output_write),
    .fifo_data      (output_write_data),
    .fifo_full      (output_full)
  );

  // Output
  logic        output_empty;
  logic [27:0] output_read_data;
  logic        output_pop;

  // A third stage on the write pointer makes core_in_reset_brd reach the port
  // no later than any word written at or after a core reset.
  async_fifo #(
    .WIDTH          (28),
    .DEPTH_LOG2     (3),
    .RD_SYNC_STAGES (3)
  ) u_output_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (1'b1),
    .wr_clear (~board_clear_n),
    .wr_en    (output_write),
    .wr_data  (output_write_data),
    .wr_full  (output_full),
    .rd_clk   (brd_clk),
    .rd_rst_n (brd_edge_rst_n),
    .rd_en    (output_pop),
    .rd_data  (output_read_data),
    .rd_empty (output_empty)
  );

  output_port u_output_port (
    .brd_clk           (brd_clk),
    .brd_rst_n         (brd_edge_rst_n),
    .core_in_reset_brd (core_in_reset_brd),
    .port_live         (brd_live_q),
    .fifo_empty        (output_empty),
    .fifo_data         (output_read_data),
    .fifo_pop          (output_pop),
    .out_ready         (out_ready),
    .out_valid         (out_valid),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_branch        (out_branch),
    .out_start         (out_start),
    .padded_count      (padded_count)
  );

  // Memory BIST
  logic         bist_en;
  logic [10:0]  bist_men;
  logic         bist_wen;
  logic [8:0]   bist_addr;
  logic         bist_pattern;

  memory_bist u_bist (
    .clk           (core_clk),
    .rst_n         (bist_rst_n),
    .test_enable   (scan_en),
    .bist_mode     (bist_mode),
    .hold          (bist_hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .capture_rdata (capture_rdata),
    .bank_rdata    (bank_rdata),
    .table_rdata   (table_rdata),
    .tracker_rdata (state_rdata),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Capture SRAM arbiters: capture, sender, engine, tracker
  logic [3:0]   capture_men;
  logic [3:0]   capture_wen;
  logic [35:0]  capture_addr;
  logic [127:0] capture_wdata;
  logic [15:0]  capture_gnt;

  for (genvar branch = 0; branch < 4; branch++) begin : g_capture_arbiter
    logic [3:0] req;

    assign req[0] = former_req[branch];
    assign req[1] = sender_cap_req && sender_branch == branch;
    assign req[2] = engine_cap_req && engine_branch == branch;
    assign req[3] = tracker_cap_req && tracker_branch == branch;

    sram_arbiter #(
      .REQUESTERS (4),
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_arbiter (
      .req        (req),
      .we         ({tracker_cap_we, engine_cap_we, 1'b0, former_we[branch]}),
      .addr       ({tracker_cap_addr, engine_cap_addr, sender_cap_addr, former_addr[branch*9 +: 9]}),
      .wdata      ({tracker_cap_wdata, engine_cap_wdata, 32'd0, former_wdata[branch*32 +: 32]}),
      .gnt        (capture_gnt[branch*4 +: 4]),
      .sram_men   (capture_men[branch]),
      .sram_wen   (capture_wen[branch]),
      .sram_addr  (capture_addr[branch*9 +: 9]),
      .sram_wdata (capture_wdata[branch*32 +: 32])
    );
  end

  assign sender_cap_gnt = capture_gnt[sender_branch*4 + 1];
  assign engine_cap_gnt = capture_gnt[engine_branch*4 + 2];
  assign tracker_cap_gnt = capture_gnt[tracker_branch*4 + 3];

  // Tracker SRAM arbiters: sender, tracker
  logic [1:0]  state_men;
  logic [1:0]  state_wen;
  logic [17:0] state_addr;
  logic [63:0] state_wdata;
  logic [3:0]  state_gnt;

  for (genvar bank = 0; bank < 2; bank++) begin : g_state_arbiter
    logic [1:0] req;

    assign req[0] = sender_trk_req && sender_branch[0] == bank;
    assign req[1] = tracker_trk_req && tracker_branch[0] == bank;

    sram_arbiter #(
      .REQUESTERS (2),
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_arbiter (
      .req        (req),
      .we         ({tracker_trk_we, 1'b0}),
      .addr       ({tracker_trk_addr, sender_trk_addr}),
      .wdata      ({tracker_trk_wdata, 32'd0}),
      .gnt        (state_gnt[bank*2 +: 2]),
      .sram_men   (state_men[bank]),
      .sram_wen   (state_wen[bank]),
      .sram_addr  (state_addr[bank*9 +: 9]),
      .sram_wdata (state_wdata[bank*32 +: 32])
    );
  end

  assign sender_trk_gnt = state_gnt[sender_branch[0]*2];
  assign tracker_trk_gnt = state_gnt[tracker_branch[0]*2 + 1];

  // Table arbiter: load, engine
  logic       table_men;
  logic       table_wen;
  logic [7:0] table_addr;
  logic [31:0] table_wdata;

  sram_arbiter #(
    .REQUESTERS (2),
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_table_arbiter (
    .req        ({engine_rcp_req, load_req}),
    .we         ({1'b0, 1'b1}),
    .addr       ({engine_rcp_addr, load_addr}),
    .wdata      ({32'd0, load_wdata}),
    .gnt        ({engine_rcp_gnt, load_gnt}),
    .sram_men   (table_men),
    .sram_wen   (table_wen),
    .sram_addr  (table_addr),
    .sram_wdata (table_wdata)
  );


  // BIST write words
  logic [31:0] bist_word;
  logic [63:0] bist_wide_word;

  assign bist_word = {32{bist_pattern}};
  assign bist_wide_word = {64{bist_pattern}};

  // Capture SRAMs
  sram_512x32 u_capture_sram0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (capture_men[0]),
    .wen         (capture_wen[0]),
    .addr        (capture_addr[8:0]),
    .wdata       (capture_wdata[31:0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (capture_rdata[31:0])
  );

  sram_512x32 u_capture_sram1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (capture_men[1]),
    .wen         (capture_wen[1]),
    .addr        (capture_addr[17:9]),
    .wdata       (capture_wdata[63:32]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (capture_rdata[63:32])
  );

  sram_512x32 u_capture_sram2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (capture_men[2]),
    .wen         (capture_wen[2]),
    .addr        (capture_addr[26:18]),
    .wdata       (capture_wdata[95:64]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (capture_rdata[95:64])
  );

  sram_512x32 u_capture_sram3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (capture_men[3]),
    .wen         (capture_wen[3]),
    .addr        (capture_addr[35:27]),
    .wdata       (capture_wdata[127:96]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[3]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (capture_rdata[127:96])
  );

  // Transform banks
  sram_64x64 u_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (bank_men[0]),
    .wen         (bank_wen[0]),
    .addr        (bank_addr[5:0]),
    .wdata       (bank_wdata[63:0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[4]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wide_word),
    .rdata       (bank_rdata[63:0])
  );

  sram_64x64 u_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (bank_men[1]),
    .wen         (bank_wen[1]),
    .addr        (bank_addr[11:6]),
    .wdata       (bank_wdata[127:64]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[5]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wide_word),
    .rdata       (bank_rdata[127:64])
  );

  sram_64x64 u_bank2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (bank_men[2]),
    .wen         (bank_wen[2]),
    .addr        (bank_addr[17:12]),
    .wdata       (bank_wdata[191:128]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[6]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wide_word),
    .rdata       (bank_rdata[191:128])
  );

  sram_64x64 u_bank3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (bank_men[3]),
    .wen         (bank_wen[3]),
    .addr        (bank_addr[23:18]),
    .wdata       (bank_wdata[255:192]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[7]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr[5:0]),
    .bist_wdata  (bist_wide_word),
    .rdata       (bank_rdata[255:192])
  );

  // Reciprocal table
  sram_256x32 u_table_sram (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (table_men),
    .wen         (table_wen),
    .addr        (table_addr),
    .wdata       (table_wdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men[8]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr[7:0]),
    .bist_wdata  (bist_word),
    .rdata       (table_rdata)
  );

  // Tracker SRAMs
  sram_512x32 u_tracker_sram0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (state_men[0]),
    .wen         (state_wen[0]),
    .addr        (state_addr[8:0]),
    .wdata       (state_wdata[31:0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[9]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (state_rdata[31:0])
  );

  sram_512x32 u_tracker_sram1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .men         (state_men[1]),
    .wen         (state_wen[1]),
    .addr        (state_addr[17:9]),
    .wdata       (state_wdata[63:32]),
    .bist_en     (bist_en),
    .bist_men    (bist_men[10]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_word),
    .rdata       (state_rdata[63:32])
  );

endmodule

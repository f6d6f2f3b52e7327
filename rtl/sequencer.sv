// Frame schedule, table and configuration

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [31:0] cmd_data,

  input  logic        frame_start,
  input  logic        locked,
  input  logic        parity,
  output logic [11:0] body_len,
  output logic        config_enable,
  output logic [7:0]  config_thr_mult,
  output logic [2:0]  config_alpha,

  input  logic        header_end,
  input  logic [3:0]  tail_valid,
  output logic [3:0]  estimate_mask,

  output logic        engine_start,
  output logic [1:0]  engine_branch,
  output logic        engine_half,
  input  logic        engine_busy,
  input  logic        engine_done,
  input  logic [1:0]  engine_done_branch,
  input  logic [22:0] engine_noise_sum,

  output logic        tracker_start,
  output logic [1:0]  tracker_branch,
  output logic        tracker_half,
  output logic [22:0] tracker_noise_sum,
  output logic [7:0]  tracker_thr_mult,
  output logic [2:0]  tracker_alpha,
  output logic        tracker_state_valid,
  input  logic        tracker_busy,
  input  logic        tracker_done,
  output logic [7:0]  work_halves,
  output logic [7:0]  queued_halves,

  output logic        responses_ready,
  output logic [1:0]  responses_ready_branch,
  output logic        responses_cancel,
  output logic [1:0]  responses_cancel_branch,
  input  logic [3:0]  sender_busy,
  input  logic [5:0]  sender_drops,

  output logic        table_req,
  input  logic        table_gnt,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,

  output logic [1:0]  table_state,
  output logic [8:0]  table_words,
  output logic [15:0] dropped,
  output logic [15:0] skipped
);

  localparam logic [1:0] CMD_CONFIG = 2'd0;
  localparam logic [1:0] CMD_TABLE_START = 2'd1;
  localparam logic [1:0] CMD_TABLE_COMMIT = 2'd2;
  localparam logic [1:0] CMD_TABLE_WORD = 2'd3;

  localparam logic [1:0] TABLE_INVALID = 2'd0;
  localparam logic [1:0] TABLE_REQUESTED = 2'd1;
  localparam logic [1:0] TABLE_LOADING = 2'd2;
  localparam logic [1:0] TABLE_VALID = 2'd3;

  logic        enable_next_q;
  logic [7:0]  thr_mult_next_q;
  logic [2:0]  alpha_next_q;
  logic        enable_q;

  logic        table_valid_q;

  logic [3:0]  queue_q;
  logic        frame_half_q;
  logic        running_half_q;
  logic        start_wait_q;
  logic        can_start;
  logic [1:0]  next_branch;

  logic        track_pending_q;
  logic [1:0]  track_branch_q;
  logic        track_half_q;
  logic [22:0] track_noise_q;
  logic        track_wait_q;
  logic        dispatch;
  logic        skip;

  logic [3:0]  state_valid_q;
  logic        schedule_idle;
  logic        load_begin;

  // Gated clocks
  logic        config_clk;
  logic        frame_clk;
  logic        track_clk;
  logic        dispatch_clk;
  logic        drop_clk;
  logic        word_clk;

  // Store configuration from the ring
  // Every gate here also opens while rst_n is low, because a reset held from
  // power-up has no falling edge and reaches the registers only on a clock
  // edge in simulation. The gate is then open on the edge that releases the
  // reset too, so each register keeps its load condition.
  clock_gate u_config_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | (cmd_valid & (cmd_kind == CMD_CONFIG))),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_len <= 12'd3780;
      enable_next_q <= 1'b1;
      thr_mult_next_q <= 8'd32;
      alpha_next_q <= 3'd2;
    end else if (cmd_valid && cmd_kind == CMD_CONFIG) begin
      body_len <= cmd_data[11:0];
      enable_next_q <= cmd_data[12];
      thr_mult_next_q <= cmd_data[20:13];
      alpha_next_q <= cmd_data[23:21];
    end
  end

  assign config_enable = enable_next_q;
  assign config_thr_mult = thr_mult_next_q;
  assign config_alpha = alpha_next_q;

  // Apply it at the frame start
  clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_start),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      tracker_thr_mult <= 8'd32;
      tracker_alpha <= 3'd2;
    end else if (frame_start) begin
      enable_q <= enable_next_q;
      tracker_thr_mult <= thr_mult_next_q;
      tracker_alpha <= alpha_next_q;
    end
  end

  // Pick the branches to estimate
  assign estimate_mask = tail_valid & {4{table_valid_q && enable_q}};

  // Start transforms in branch order
  assign next_branch = queue_q[0] ? 2'd0 : queue_q[1] ? 2'd1 : queue_q[2] ? 2'd2 : 2'd3;
  assign can_start = queue_q != 4'd0 && !engine_busy && !engine_start && !start_wait_q && !engine_done && !track_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
      frame_half_q <= 1'b0;
      running_half_q <= 1'b0;
      engine_start <= 1'b0;
      engine_branch <= '0;
      start_wait_q <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      start_wait_q <= engine_start;
      if (header_end) begin
        queue_q <= estimate_mask;
        frame_half_q <= parity;
      end else if (can_start) begin
        queue_q[next_branch] <= 1'b0;
        engine_start <= 1'b1;
        engine_branch <= next_branch;
        running_half_q <= frame_half_q;
      end
    end
  end

  assign engine_half = frame_half_q;
  assign schedule_idle = queue_q == 4'd0 && !engine_busy && !engine_start && !start_wait_q;

  // Hand each finished transform to the tracker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_pending_q <= 1'b0;
    end else if (engine_done) begin
      track_pending_q <= 1'b1;
    end else if (dispatch) begin
      track_pending_q <= 1'b0;
    end
  end

  clock_gate u_track_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | engine_done),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_branch_q <= '0;
      track_half_q <= 1'b0;
      track_noise_q <= '0;
    end else if (engine_done) begin
      track_branch_q <= engine_done_branch;
      track_half_q <= running_half_q;
      track_noise_q <= engine_noise_sum;
    end
  end

  // Skip the pass while the sender reads the same branch
  // The pass would overwrite the smoothed taps and slopes under the response
  // that is still being read, so the branch keeps its state instead.
  assign dispatch = track_pending_q && !tracker_busy && !tracker_start && !track_wait_q;
  assign skip = sender_busy[track_branch_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_start <= 1'b0;
      track_wait_q <= 1'b0;
      responses_cancel <= 1'b0;
    end else begin
      tracker_start <= dispatch & ~skip;
      track_wait_q <= tracker_start;
      responses_cancel <= dispatch & skip;
    end
  end

  // Load the pass or the skip only on a dispatch
  clock_gate u_dispatch_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | dispatch),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_branch <= '0;
      tracker_half <= 1'b0;
      tracker_noise_sum <= '0;
      responses_cancel_branch <= '0;
      skipped <= '0;
    end else if (dispatch && skip) begin
      responses_cancel_branch <= track_branch_q;
      skipped <= skipped + 16'd1;
    end else if (dispatch) begin
      tracker_branch <= track_branch_q;
      tracker_half <= track_half_q;
      tracker_noise_sum <= track_noise_q;
    end
  end

  assign tracker_state_valid = state_valid_q[tracker_branch];

  // Report the capture halves that running work uses
  // Bit 4 x half + branch is set from the transform's start to the end of its
  // tracker pass, so that the block former keeps header and tail writes out.
  always_comb begin
    work_halves = '0;
    if (engine_start || engine_busy || engine_done) begin
      work_halves[{running_half_q, engine_branch}] = 1'b1;
    end
    if (track_pending_q) begin
      work_halves[{track_half_q, track_branch_q}] = 1'b1;
    end
    if (tracker_start || tracker_busy) begin
      work_halves[{tracker_half, tracker_branch}] = 1'b1;
    end
  end

  // Report the capture halves of transforms still waiting
  // A waiting transform must keep its block even when a board reset drops the
  // responses that otherwise hold the header out of that half. This is kept
  // apart from work_halves, because a branch still in the queue at a header
  // end keeps its tails.
  always_comb begin
    queued_halves = '0;
    for (int branch = 0; branch < 4; branch++) begin
      queued_halves[{frame_half_q, 2'(branch)}] = queue_q[branch];
    end
  end

  // Release the responses of a finished pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid_q <= '0;
      responses_ready <= 1'b0;
      responses_ready_branch <= '0;
    end else begin
      responses_ready <= tracker_done;
      if (tracker_done) begin
        state_valid_q[tracker_branch] <= 1'b1;
        responses_ready_branch <= tracker_branch;
      end
    end
  end

  // Count drops
  clock_gate u_drop_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | (sender_drops != 6'd0)),
    .test_enable (test_enable),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + {10'd0, sender_drops};
    end
  end

  // Run the table state machine
  // A load starts only while no transform runs or waits, so that the engine
  // never reads a part-written table. This matters when unlocked, or when a
  // misplaced frame mark starts a frame early.
  assign load_begin = table_state == TABLE_REQUESTED && schedule_idle && (frame_start || !locked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state <= TABLE_INVALID;
      table_valid_q <= 1'b0;
      table_words <= '0;
      table_req <= 1'b0;
    end else begin
      if (table_gnt) begin
        table_req <= 1'b0;
      end
      if (load_begin) begin
        table_state <= TABLE_LOADING;
        table_valid_q <= 1'b0;
        table_words <= '0;
      end else if (cmd_valid && cmd_kind == CMD_TABLE_START) begin
        table_words <= '0;
        if (table_state != TABLE_LOADING) begin
          table_state <= TABLE_REQUESTED;
        end
      end else if (cmd_valid && cmd_kind == CMD_TABLE_WORD && table_state == TABLE_LOADING) begin
        if (table_words[8] == 1'b0) begin
          table_req <= 1'b1;
        end
        if (table_words != 9'd511) begin
          table_words <= table_words + 9'd1;
        end
      end else if (cmd_valid && cmd_kind == CMD_TABLE_COMMIT && table_state == TABLE_LOADING) begin
        if (table_words == 9'd256) begin
          table_state <= TABLE_VALID;
          table_valid_q <= 1'b1;
        end else begin
          table_state <= TABLE_INVALID;
        end
      end
    end
  end

  // Hold each table word for its write
  // A word command can load only in LOADING, where no load can begin.
  clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | (cmd_valid & (cmd_kind == CMD_TABLE_WORD))),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
      table_wdata <= '0;
    end else if (cmd_valid && cmd_kind == CMD_TABLE_WORD && table_state == TABLE_LOADING && table_words[8] == 1'b0) begin
      table_addr <= table_words[7:0];
      table_wdata <= cmd_data;
    end
  end

endmodule

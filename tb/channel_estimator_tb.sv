// Channel estimator testbench

`timescale 1ns/1ps

module channel_estimator_tb;

  import channel_estimator_tb_pkg::*;

  localparam real CORE_PERIOD = 8.267;
  localparam real SMP_PERIOD = 33.068;
  localparam real BRD_PERIOD = 66.137;

  localparam int MAX_BEATS = 131072;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_HEADERS = 128;

  // Frames of a run, counted over repeated passes through the case
  localparam int MAX_RUN_FRAMES = 64;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_TRACKER = 7'h02;
  localparam logic [6:0] ADDR_TABLE_CONTROL = 7'h03;
  localparam logic [6:0] ADDR_TABLE_DATA = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_LOCK_LOSSES = 7'h06;
  localparam logic [6:0] ADDR_DROPPED = 7'h07;
  localparam logic [6:0] ADDR_SKIPPED = 7'h08;
  localparam logic [6:0] ADDR_PADDED = 7'h09;
  localparam logic [6:0] ADDR_FRAMES = 7'h0A;

  // A response of a frame is attributed to that frame only this long after its header end,
  // because no engine can estimate a branch sooner.
  localparam int ATTRIBUTION_CYCLES = 1000;

  // A tracker pass starts well inside this many cycles of its header end.
  localparam int TRACKER_HORIZON_CYCLES = 20000;

  localparam int GAP_LIMIT = 2;
  localparam int FIRST_RESPONSE_LIMIT = 16144;
  localparam int TRANSFORM_END_CYCLES = 10692;

  // Beats into frame 8's tail at which the lock-loss run jumps to frame 9 (sample 10 of each branch)
  localparam int TAIL_CUT_BEATS = 40;

  // One-lane schedule after a header end with the port never held off
  localparam int ENGINE_START_CYCLES = 2;
  localparam int ENGINE_CYCLES = 2693;
  localparam int TRACKER_CYCLES = 580;
  localparam int SCHEDULE_MARGIN = 100;

  // A repeated pass through the case starts this many beats before frame 1's mark, so the
  // missing mark unlocks the capture and the first frame of the pass sends nothing.
  localparam int WRAP_BEATS = 1024;

  // Board cycles within which a padded response must end
  localparam int PAD_LIMIT = 300;

  // Board edge after a short core reset at which STATUS[1] is sampled
  localparam int STATUS_EDGE = 3;

  // Board reset offsets after the execute edge of a handed-over write, in ns
  localparam int SWEEP_POINTS = 12;

  // Scan shift drives all three clock pads from one tester source.
  localparam real SHIFT_PERIOD = 50.0;

  // Clocks

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic brd_clk = 1'b0;

  bit clocks_set = 1'b0;
  realtime core_offset = 3.1;
  realtime smp_offset = 11.3;
  realtime brd_offset = 23.9;
  realtime core_half = CORE_PERIOD / 2.0;
  realtime smp_half = SMP_PERIOD / 2.0;
  realtime brd_half = BRD_PERIOD / 2.0;

  initial begin
    wait (clocks_set);
    #(core_offset);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_set);
    #(smp_offset);
    forever #(smp_half) smp_clk = ~smp_clk;
  end

  initial begin
    wait (clocks_set);
    #(brd_offset);
    forever #(brd_half) brd_clk = ~brd_clk;
  end

  // Device under test

  logic smp_frame = 1'b0;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic core_rst_n = 1'b0;
  logic brd_rst_n = 1'b0;
  logic out_ready = 1'b1;
  logic ring_in = 1'b0;
  logic ring_en = 1'b0;
  logic test_mode = 1'b0;
  logic bist_mode = 1'b0;

  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [1:0] out_branch;
  wire out_start;
  wire out_valid;
  wire ring_out;
  wire bist_done;
  wire bist_fail;

  channel_estimator dut (
    .smp_clk    (smp_clk),
    .smp_frame  (smp_frame),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .brd_clk    (brd_clk),
    .brd_rst_n  (brd_rst_n),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_branch (out_branch),
    .out_start  (out_start),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .ring_in    (ring_in),
    .ring_en    (ring_en),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Case data

  string test_name = "workload";
  string only_phase = "";
  string case_root = "tests/cases";
  string case_name = "workload";

  logic [31:0] case_config [8];
  logic [24:0] beats [MAX_BEATS];
  logic [31:0] table_words [256];
  logic [35:0] noise_lines [MAX_FRAMES * 4];
  logic [31:0] estimate_words [MAX_FRAMES * 4 * 256];
  logic [15:0] response_index [MAX_FRAMES * 16];
  logic [23:0] response_words [MAX_FRAMES * 16 * 256];

  int body_len = 2048;
  int thr_mult = 32;
  int alpha = 2;
  int beat_count = 0;
  int frame_beats = 9216;
  int frame_cycles = 36864;
  int frame_count = 0;
  int frame_start_beat [MAX_FRAMES];
  int estimate_line [MAX_FRAMES][4];

  // Run bookkeeping

  longint core_cycles = 0;
  bit monitor_on = 1'b0;
  bit core_held = 1'b1;
  realtime capture_open_time = 0.0;
  realtime last_ring_time = -1.0;

  // Bench copy of the sequencer

  bit locked = 1'b0;
  int beat_in_frame = 0;
  int current_frame = -1;
  bit tail_valid [4];
  bit state_valid [2][4];
  int state_i [2][4][256];
  int state_q [2][4][256];
  bit table_valid = 1'b0;
  realtime table_commit_time = -1.0e9;
  bit load_requested = 1'b0;
  realtime load_request_time = 0.0;

  int header_count = 0;
  realtime header_time [MAX_HEADERS];
  int header_frame [MAX_HEADERS];
  int last_header_frame = -1;
  int open_frame = -1;
  int close_frame_pending = -1;
  realtime close_time = 0.0;

  bit expected_branch [MAX_RUN_FRAMES][4];
  int expected_count [MAX_RUN_FRAMES];
  logic [23:0] expected_taps [MAX_RUN_FRAMES][4][4][256];
  int sent_count [MAX_RUN_FRAMES][4];
  int started_count [MAX_RUN_FRAMES];
  realtime first_tap_time [MAX_RUN_FRAMES];
  int done_count [MAX_RUN_FRAMES];
  bit frame_cut [MAX_RUN_FRAMES];
  bit drops_allowed [MAX_RUN_FRAMES];
  bit drops_counted [MAX_RUN_FRAMES];

  // Work of the previous frame still running at an early header end
  bit work_running [4];

  // Branch states before the latest header end
  int saved_i [4][256];
  int saved_q [4][256];
  bit saved_valid [4];

  int expected_lock_losses = 0;
  int expected_dropped = 0;
  int expected_skipped = 0;
  int expected_padded = 0;
  int expected_frames = 0;

  // Stream control

  bit stream_on = 1'b0;
  int stream_beat = 0;
  int missing_mark_beat = -1;
  int jump_from_beat = -1;
  int jump_to_beat = -1;
  bit single_mark = 1'b0;
  bit stream_loop = 1'b0;
  int lap = 0;

  // Port control and scoreboard

  bit ready_hold = 1'b0;
  bit ready_pattern = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;
  realtime holdoff_release_time = 0.0;

  bit response_active = 1'b0;
  int response_frame = -1;
  int response_branch = 0;
  int response_quarter = 0;
  int response_ordinal = 0;
  int response_tap = 0;
  bit response_padding = 1'b0;
  bit padding_started = 1'b0;
  int last_response_frame = -1;
  realtime last_tap_time = -1.0e9;
  bit stalled = 1'b0;
  logic [26:0] stalled_word = '0;

  bit gap_check = 1'b0;
  int largest_gap = 0;
  int first_response_max = 0;
  realtime bist_change_time = 0.0;

  // Failure and progress

  // Test wait conditions at this event, raised after every sampled beat and port edge, because each
  // wait on an expression adds a trigger that Verilator evaluates at every step of the run.
  event progress;

  // Keep later notes and a later pass line out of the log, because $finish only ends the run at the end of the time step.
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("[%12.0f ns, core cycle %0d] %s", $realtime, core_cycles, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    if (failed) begin
      return;
    end
    $display("[%12.0f ns, core cycle %0d] %s", $realtime, core_cycles, message);
  endfunction

  function automatic int cycles_since(realtime start);
    return int'(($realtime - start) / CORE_PERIOD);
  endfunction

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Case loading

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(string name);
    string path;
    path = {case_root, "/", case_name, "/", name};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
    end
    return path;
  endfunction

  task automatic load_case();
    int frame;
    int branch;
    int estimates;

    // Clear memories
    for (int index = 0; index < MAX_BEATS; index++) begin
      beats[index] = '0;
    end
    for (int index = 0; index < MAX_FRAMES * 4 * 256; index++) begin
      estimate_words[index] = '0;
    end
    for (int index = 0; index < MAX_FRAMES * 4; index++) begin
      noise_lines[index] = '1;
    end
    for (int index = 0; index < MAX_FRAMES * 16; index++) begin
      response_index[index] = '1;
    end

    // Read files
    $readmemh(case_file("config.hex"), case_config);
    $readmemh(case_file("beats.hex"), beats);
    $readmemh(case_file("table.hex"), table_words);
    $readmemh(case_file("noise.hex"), noise_lines);
    $readmemh(case_file("estimate.hex"), estimate_words);
    $readmemh(case_file("response_index.hex"), response_index);
    $readmemh(case_file("response.hex"), response_words);

    body_len = int'(case_config[0]);
    thr_mult = int'(case_config[1]);
    alpha = int'(case_config[2]);
    beat_count = int'(case_config[3]);
    estimates = int'(case_config[5]);
    if (beat_count > MAX_BEATS || estimates > MAX_FRAMES * 4 || int'(case_config[6]) > MAX_FRAMES * 16) begin
      fail("case is larger than the bench memories");
    end
    frame_beats = 4 * (256 + body_len);
    frame_cycles = 16 * (256 + body_len);

    // Find frame starts
    frame_count = 0;
    for (int index = 0; index < beat_count; index++) begin
      if (beats[index][24] && frame_count < MAX_FRAMES) begin
        frame_start_beat[frame_count] = index;
        frame_count++;
      end
    end

    // Index the estimates
    for (int f = 0; f < MAX_FRAMES; f++) begin
      for (int b = 0; b < 4; b++) begin
        estimate_line[f][b] = -1;
      end
    end
    for (int line = 0; line < estimates; line++) begin
      frame = int'(noise_lines[line][35:28]);
      branch = int'(noise_lines[line][27:24]);
      if (frame >= MAX_FRAMES || branch > 3) begin
        fail($sformatf("bad record %0d in noise.hex", line));
      end
      estimate_line[frame][branch] = line;
    end
    note($sformatf("case %s: body_len %0d, %0d beats, %0d frames, %0d estimates, thr_mult %0d, alpha %0d",
                   case_name, body_len, beat_count, frame_count, estimates, thr_mult, alpha));
  endtask

  // Tracker

  logic [23:0] track_taps [4][256];

  function automatic void track_branch(int bank, int frame, int branch);
    int line;
    int limit;
    int estimate_i;
    int estimate_q;
    int smoothed_i;
    int smoothed_q;
    int slope_i;
    int slope_q;

    line = estimate_line[frame % frame_count][branch];
    if (line < 0) begin
      fail($sformatf("the model has no estimate for frame %0d branch %0d", frame, branch));
    end
    limit = threshold(noise_lines[line][22:0], thr_mult);

    for (int n = 0; n < 256; n++) begin
      estimate_i = from16(estimate_words[line * 256 + n][31:16]);
      estimate_q = from16(estimate_words[line * 256 + n][15:0]);
      if (magnitude(estimate_i) + magnitude(estimate_q) <= limit) begin
        estimate_i = 0;
        estimate_q = 0;
      end
      smoothed_i = smooth(estimate_i, state_i[bank][branch][n], alpha, state_valid[bank][branch]);
      smoothed_q = smooth(estimate_q, state_q[bank][branch][n], alpha, state_valid[bank][branch]);
      slope_i = slope(smoothed_i, state_i[bank][branch][n], state_valid[bank][branch]);
      slope_q = slope(smoothed_q, state_q[bank][branch][n], state_valid[bank][branch]);
      state_i[bank][branch][n] = smoothed_i;
      state_q[bank][branch][n] = smoothed_q;
      for (int quarter = 0; quarter < 4; quarter++) begin
        track_taps[quarter][n][23:12] = 12'(tap_value(smoothed_i, slope_i, quarter));
        track_taps[quarter][n][11:0] = 12'(tap_value(smoothed_q, slope_q, quarter));
      end
    end
    state_valid[bank][branch] = 1'b1;
  endfunction

  // Compare the bench tracker with the model over the undisturbed run
  task automatic check_tracker_against_model();
    int responses;
    int checked;
    int frame;
    int branch;
    int quarter;

    for (int b = 0; b < 4; b++) begin
      state_valid[1][b] = 1'b0;
    end
    responses = int'(case_config[6]);
    checked = 0;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      for (int b = 0; b < 4; b++) begin
        if (estimate_line[f][b] >= 0) begin
          track_branch(1, f, b);
          for (int line = 0; line < responses; line++) begin
            frame = int'(response_index[line][15:8]);
            branch = int'(response_index[line][7:4]);
            quarter = int'(response_index[line][3:0]);
            if (frame == f && branch == b) begin
              for (int n = 0; n < 256; n++) begin
                if (track_taps[quarter][n] !== response_words[line * 256 + n]) begin
                  fail($sformatf("bench tracker disagrees with the model at frame %0d branch %0d quarter %0d tap %0d",
                                 f, b, quarter, n));
                end
              end
              checked++;
            end
          end
        end
      end
    end
    if (checked != responses || checked == 0) begin
      fail($sformatf("checked %0d of %0d model responses", checked, responses));
    end
    note($sformatf("bench tracker matches the model's %0d undisturbed responses", checked));
  endtask

  // Sequencer events

  function automatic void core_reset_effects(string cause);
    note({cause, ": core held in reset"});
    core_held = 1'b1;
    locked = 1'b0;
    table_valid = 1'b0;
    load_requested = 1'b0;
    for (int b = 0; b < 4; b++) begin
      tail_valid[b] = 1'b0;
      state_valid[0][b] = 1'b0;
    end
    for (int f = 0; f < MAX_RUN_FRAMES; f++) begin
      frame_cut[f] = 1'b1;
    end
    open_frame = -1;
    close_frame_pending = -1;
    expected_lock_losses = 0;
    expected_dropped = 0;
    expected_skipped = 0;
    expected_frames = 0;
    if (response_active) begin
      response_padding = 1'b1;
      padding_started = 1'b0;
      expected_padded++;
      note($sformatf("response of branch %0d at tap %0d must be padded with zeros", response_branch, response_tap));
    end
  endfunction

  function automatic void core_release();
    core_held = 1'b0;
    capture_open_time = $realtime + 64 * SMP_PERIOD;
  endfunction

  function automatic void board_reset_effects();
    int dropped;
    note("board reset");

    // The core drops the rest of the current frame at once, the cut response included
    dropped = 0;
    if (response_active && response_tap >= 192) begin
      fail("a board reset this close to the end of a response may find its last tap in the output FIFO");
    end
    if (response_active) begin
      note($sformatf("response of branch %0d cut at tap %0d", response_branch, response_tap));
      if (response_frame != open_frame) begin
        fail("cut response is not of the current frame");
      end
      dropped++;
      response_active = 1'b0;
    end
    if (open_frame >= 0 && !drops_counted[open_frame]) begin
      for (int b = 0; b < 4; b++) begin
        if (expected_branch[open_frame][b]) begin
          dropped += 4 - sent_count[open_frame][b];
        end
      end
      frame_cut[open_frame] = 1'b1;
      drops_counted[open_frame] = 1'b1;
    end
    expected_dropped += dropped;
    note($sformatf("%0d responses of the current frame dropped", dropped));
    expected_padded = 0;
    stalled = 1'b0;
  endfunction

  function automatic void lock_lost(string cause);
    note({"loss of frame lock: ", cause});
    expected_lock_losses++;
    for (int b = 0; b < 4; b++) begin
      tail_valid[b] = 1'b0;
    end
  endfunction

  function automatic void frame_start(int frame);
    current_frame = frame;
    expected_frames++;
    if (load_requested) begin
      if ($realtime - load_request_time < 16 * BRD_PERIOD) begin
        fail("table load request too close to a frame start");
      end
      load_requested = 1'b0;
      table_valid = 1'b0;
      note("table load starts at this frame start");
    end
  endfunction

  function automatic int frame_of_beat(int beat);
    int frame;
    frame = -1;
    for (int f = 0; f < frame_count; f++) begin
      if (frame_start_beat[f] <= beat) begin
        frame = f;
      end
    end
    if (frame < 0) begin
      return frame;
    end
    if (frame + lap * frame_count >= MAX_RUN_FRAMES) begin
      fail("run is longer than the bench's frame memories");
    end
    return frame + lap * frame_count;
  endfunction

  function automatic void close_frame(int frame);
    int dropped;
    if (drops_counted[frame]) begin
      return;
    end
    drops_counted[frame] = 1'b1;
    dropped = 0;
    for (int b = 0; b < 4; b++) begin
      if (expected_branch[frame][b]) begin
        dropped += 4 - sent_count[frame][b];
      end
    end
    if (dropped > 0 && !drops_allowed[frame]) begin
      fail($sformatf("%0d responses of frame %0d were not sent although the port was never held off", dropped, frame));
    end
    if (dropped > 0) begin
      note($sformatf("frame %0d closed with %0d responses dropped", frame, dropped));
    end
    expected_dropped += dropped;
  endfunction

  function automatic void restore_state(int branch, string reason);
    state_valid[0][branch] = saved_valid[branch];
    for (int n = 0; n < 256; n++) begin
      state_i[0][branch][n] = saved_i[branch][n];
      state_q[0][branch][n] = saved_q[branch][n];
    end
    note($sformatf("branch %0d keeps its state from before frame %0d: %s", branch, open_frame, reason));
  endfunction

  // Follow the previous frame's work at a header end that comes early.
  // A branch whose transform has not started is left out and keeps its state.
  // A branch whose transform or tracker pass still runs keeps its capture half,
  // so its new tail is not written and it is not estimated in the next frame.
  function automatic void settle_previous_frame();
    int elapsed;
    int order;
    int start;
    int finish;
    for (int b = 0; b < 4; b++) begin
      work_running[b] = 1'b0;
    end
    if (open_frame < 0 || expected_count[open_frame] == 0) begin
      return;
    end
    elapsed = cycles_since(header_time_of(open_frame));
    if (elapsed >= 4 * ENGINE_CYCLES + TRACKER_CYCLES + SCHEDULE_MARGIN) begin
      return;
    end
    order = 0;
    for (int b = 0; b < 4; b++) begin
      if (expected_branch[open_frame][b]) begin
        start = ENGINE_START_CYCLES + order * ENGINE_CYCLES;
        finish = (order + 1) * ENGINE_CYCLES + TRACKER_CYCLES;
        order++;
        if ((elapsed > start - SCHEDULE_MARGIN && elapsed < start + SCHEDULE_MARGIN) ||
            (elapsed > finish - SCHEDULE_MARGIN && elapsed < finish + SCHEDULE_MARGIN)) begin
          fail($sformatf("whether branch %0d's work runs at an early header end depends on timing", b));
        end
        if (elapsed < start) begin
          restore_state(b, "left out at an early header end");
        end else if (elapsed < finish) begin
          work_running[b] = 1'b1;
          note($sformatf("branch %0d's work of frame %0d still runs, so its new tail is not written", b, open_frame));
        end
      end
    end
  endfunction

  function automatic void header_end(int frame);
    bit in_flight [4];
    bit estimated;
    bit skip;
    bit table_ok;
    bit held_long;
    string branches;

    if (header_count >= MAX_HEADERS || frame < 0) begin
      fail("header end outside the case");
    end
    settle_previous_frame();
    header_time[header_count] = $realtime;
    header_frame[header_count] = frame;
    header_count++;
    last_header_frame = frame;
    frame_cut[frame] = 1'b0;

    // Close the previous frame
    if (open_frame >= 0) begin
      close_frame_pending = open_frame;
      close_time = $realtime + ATTRIBUTION_CYCLES * CORE_PERIOD;
    end
    open_frame = frame;

    // Find the response that the sender still reads
    for (int b = 0; b < 4; b++) begin
      in_flight[b] = 1'b0;
    end
    if (response_active) begin
      if (response_tap >= 200) begin
        fail("a response is too close to its end at a header end to tell whether it is in flight");
      end
      in_flight[response_branch] = 1'b1;
    end else if (last_response_frame >= 0 && started_count[last_response_frame] < expected_count[last_response_frame] &&
                 !frame_cut[last_response_frame] && $realtime - last_tap_time < 40 * BRD_PERIOD) begin
      fail("the port is between two responses at a header end");
    end
    held_long = ready_hold && holdoff_release_time > $realtime + TRACKER_HORIZON_CYCLES * CORE_PERIOD;

    // Keep the states from before this header end
    for (int b = 0; b < 4; b++) begin
      saved_valid[b] = state_valid[0][b];
      for (int n = 0; n < 256; n++) begin
        saved_i[b][n] = state_i[0][b][n];
        saved_q[b][n] = state_q[0][b][n];
      end
    end

    // Decide each branch
    if (table_valid && $realtime - table_commit_time < 16 * BRD_PERIOD) begin
      fail("table commit too close to a header end");
    end
    table_ok = table_valid;
    branches = "";
    expected_count[frame] = 0;
    for (int b = 0; b < 4; b++) begin
      estimated = table_ok && tail_valid[b];
      skip = estimated && in_flight[b];
      if (skip && !held_long) begin
        fail($sformatf("whether the tracker pass of branch %0d is skipped depends on timing", b));
      end
      tail_valid[b] = !in_flight[b] && !work_running[b];
      if (skip) begin
        expected_skipped++;
        branches = {branches, $sformatf(" %0d(skipped)", b)};
      end else if (estimated) begin
        track_branch(0, frame, b);
        for (int quarter = 0; quarter < 4; quarter++) begin
          for (int n = 0; n < 256; n++) begin
            expected_taps[frame][b][quarter][n] = track_taps[quarter][n];
          end
        end
        expected_branch[frame][b] = 1'b1;
        expected_count[frame] += 4;
        branches = {branches, $sformatf(" %0d", b)};
      end
    end
    if (branches == "") begin
      branches = " none";
    end
    note($sformatf("frame %0d header end, branches estimated:%s", frame, branches));
  endfunction

  always @(posedge core_clk) begin
    if (close_frame_pending >= 0 && $realtime >= close_time) begin
      close_frame(close_frame_pending);
      close_frame_pending = -1;
    end
  end

  // Sample bus

  function automatic void follow_capture(bit mark, int beat);
    if (core_held) begin
      return;
    end
    if ($realtime < capture_open_time) begin
      if (mark) begin
        fail("frame mark too close to a reset release");
      end
      return;
    end
    if (!locked) begin
      if (!mark) begin
        return;
      end
      locked = 1'b1;
      beat_in_frame = 0;
      frame_start(frame_of_beat(beat));
    end else if (beat_in_frame == frame_beats) begin
      if (!mark) begin
        lock_lost("missing frame mark");
        locked = 1'b0;
        return;
      end
      beat_in_frame = 0;
      frame_start(frame_of_beat(beat));
    end else if (mark) begin
      lock_lost("misplaced frame mark");
      beat_in_frame = 0;
      frame_start(frame_of_beat(beat));
    end
    if (beat_in_frame == 1023) begin
      header_end(current_frame);
    end
    beat_in_frame++;
  endfunction

  always @(posedge smp_clk) begin
    logic [24:0] word;
    int beat;
    #5;
    word = '0;
    beat = -1;
    if (stream_on && stream_loop && stream_beat == beat_count) begin
      note("stream starts again before frame 1, with the expected mark left out");
      stream_beat = frame_start_beat[1] - WRAP_BEATS;
      lap++;
    end
    if (stream_on && stream_beat < beat_count) begin
      if (stream_beat == jump_from_beat) begin
        note("stream jumps to a later frame mark");
        if (jump_to_beat < stream_beat) begin
          lap++;
        end
        stream_beat = jump_to_beat;
        jump_from_beat = -1;
      end
      word = beats[stream_beat];
      if (stream_beat == missing_mark_beat) begin
        note("frame mark left out");
        word[24] = 1'b0;
      end
      beat = stream_beat;
      stream_beat++;
    end
    if (single_mark) begin
      word[24] = 1'b1;
      single_mark = 1'b0;
    end
    smp_frame = word[24];
    smp_i = word[23:12];
    smp_q = word[11:0];
    follow_capture(word[24], beat);
    -> progress;
  end

  // Output port

  always @(posedge brd_clk) begin
    #5;
    if (ready_hold) begin
      out_ready = 1'b0;
    end else if (ready_pattern) begin
      ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
      out_ready = ready_lfsr[2:0] != 3'd0;
    end else begin
      out_ready = 1'b1;
    end
  end

  function automatic int frame_at(realtime moved);
    int frame;
    frame = -1;
    for (int k = 0; k < header_count; k++) begin
      if (header_time[k] + ATTRIBUTION_CYCLES * CORE_PERIOD <= moved) begin
        frame = header_frame[k];
      end
    end
    return frame;
  endfunction

  function automatic realtime header_time_of(int frame);
    realtime found;
    found = 0.0;
    for (int k = 0; k < header_count; k++) begin
      if (header_frame[k] == frame) begin
        found = header_time[k];
      end
    end
    return found;
  endfunction

  function automatic void start_response(realtime moved);
    int frame;
    int branch;
    int quarter;
    int next;
    int gap;

    frame = frame_at(moved);
    branch = int'(out_branch);
    if (frame < 0) begin
      fail("response before any header end");
    end
    if (frame_cut[frame]) begin
      fail($sformatf("response of branch %0d in frame %0d, whose responses were dropped", branch, frame));
    end
    if (!expected_branch[frame][branch]) begin
      fail($sformatf("response of branch %0d in frame %0d, which must send none", branch, frame));
    end
    quarter = sent_count[frame][branch];
    if (quarter > 3) begin
      fail($sformatf("fifth response of branch %0d in frame %0d", branch, frame));
    end
    if (out_start != (quarter == 0)) begin
      fail($sformatf("out_start is %0b on tap 0 of quarter point %0d of branch %0d", out_start, quarter, branch));
    end
    if (frame < last_response_frame) begin
      fail("response of an earlier frame after a later one");
    end

    // Check the send order
    for (int b = 0; b < 4; b++) begin
      next = sent_count[frame][b];
      if (b != branch && next > 0 && next < 4) begin
        if (next < quarter || (next == quarter && b < branch)) begin
          fail($sformatf("branch %0d quarter %0d sent while branch %0d quarter %0d was ready", branch, quarter, b, next));
        end
      end
      if (quarter == 0 && b < branch && expected_branch[frame][b] && next == 0) begin
        fail($sformatf("branch %0d started before branch %0d", branch, b));
      end
    end

    // Check that the port did not idle
    if (gap_check && frame == last_response_frame) begin
      gap = int'((moved - last_tap_time) / BRD_PERIOD) - 1;
      if (gap > largest_gap) begin
        largest_gap = gap;
      end
      if (gap > GAP_LIMIT) begin
        fail($sformatf("port idled %0d cycles before branch %0d quarter %0d", gap, branch, quarter));
      end
    end

    sent_count[frame][branch]++;
    response_ordinal = started_count[frame];
    if (response_ordinal == 0) begin
      first_tap_time[frame] = moved;
    end
    started_count[frame]++;
    response_active = 1'b1;
    response_frame = frame;
    response_branch = branch;
    response_quarter = quarter;
    response_tap = 0;
    response_padding = 1'b0;
    last_response_frame = frame;
  endfunction

  function automatic void finish_response(realtime moved);
    int cycles;
    string padded;
    response_active = 1'b0;
    done_count[response_frame]++;
    padded = response_padding ? " (padded)" : "";
    if (response_quarter == 0 && !response_padding) begin
      cycles = int'((moved - header_time_of(response_frame)) / CORE_PERIOD);
      if (cycles > first_response_max) begin
        first_response_max = cycles;
      end
      note($sformatf("frame %0d branch %0d quarter 0 matches%s, last tap %0d cycles after the header end",
                     response_frame, response_branch, padded, cycles));
    end else begin
      note($sformatf("frame %0d branch %0d quarter %0d matches%s", response_frame, response_branch, response_quarter,
                     padded));
    end
    response_padding = 1'b0;
  endfunction

  function automatic void take_tap();
    realtime moved;
    logic [23:0] actual;
    logic [23:0] expected;

    moved = $realtime + BRD_PERIOD / 2.0;
    if (!response_active) begin
      start_response(moved);
    end else begin
      if (out_start) begin
        fail($sformatf("out_start on tap %0d", response_tap));
      end
      if (int'(out_branch) != response_branch) begin
        fail($sformatf("branch changed from %0d to %0d at tap %0d", response_branch, out_branch, response_tap));
      end
    end

    // Compare the tap
    actual = {out_i, out_q};
    expected = expected_taps[response_frame][response_branch][response_quarter][response_tap];
    if (response_padding && (padding_started || actual !== expected)) begin
      if (actual !== 24'd0) begin
        fail($sformatf("tap %0d of a padded response is %06x, neither the estimate nor zero", response_tap, actual));
      end
      padding_started = 1'b1;
    end else if (actual !== expected) begin
      fail($sformatf("frame %0d branch %0d quarter %0d tap %0d is I %0d Q %0d, expected I %0d Q %0d",
                     response_frame, response_branch, response_quarter, response_tap,
                     from12(actual[23:12]), from12(actual[11:0]), from12(expected[23:12]), from12(expected[11:0])));
    end

    response_tap++;
    last_tap_time = moved;
    if (response_tap == 256) begin
      finish_response(moved);
    end
  endfunction

  // Sample at the falling edge, where the port is settled and the next rising edge decides the transfer.
  always @(negedge brd_clk) begin
    logic [26:0] word;
    word = {out_start, out_branch, out_i, out_q};
    if (monitor_on) begin
      if (!brd_rst_n) begin
        if (out_valid !== 1'b0) begin
          fail("out_valid high while brd_rst_n is low");
        end
        stalled = 1'b0;
      end else begin
        if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
          fail("out_valid is unknown");
        end
        if (stalled && (out_valid !== 1'b1 || word !== stalled_word)) begin
          fail("port changed while a tap was waiting for out_ready");
        end
        stalled = out_valid && !out_ready;
        stalled_word = word;
        if (out_valid && out_ready) begin
          take_tap();
        end
      end

      // Check the BIST outputs
      if (bist_mode && bist_fail !== 1'b0) begin
        fail("bist_fail is high");
      end
      if (!bist_mode && $realtime - bist_change_time > 200 * CORE_PERIOD && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
        fail("bist_done or bist_fail is high outside BIST mode");
      end
    end
    -> progress;
  end

  // Register ring

  task automatic ring_align();
    if ($realtime != last_ring_time) begin
      @(posedge brd_clk);
      #5;
    end
  endtask

  // Shift one command in, MSB first, and collect the bits that leave at ring_out.
  task automatic ring_shift(input logic [39:0] command, output logic [39:0] shifted_out);
    for (int index = 39; index >= 0; index--) begin
      shifted_out[index] = ring_out;
      ring_en = 1'b1;
      ring_in = command[index];
      @(posedge brd_clk);
      #5;
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_execute();
    @(posedge brd_clk);
    #5;
    last_ring_time = $realtime;
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                             output logic [39:0] previous);
    ring_align();
    ring_shift({write, address, data}, previous);
    ring_execute();
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] previous;
    ring_access(1'b1, address, data, previous);
  endtask

  function automatic void check_result(logic [39:0] result, logic [6:0] address);
    if (result[39] !== 1'b0 || result[38:32] !== address) begin
      fail($sformatf("ring returned %010x for address %02x", result, address));
    end
  endfunction

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [39:0] previous;
    ring_access(1'b0, address, 32'd0, previous);
    ring_access(1'b0, ADDR_ID, 32'd0, previous);
    check_result(previous, address);
    value = previous[31:0];
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("%s reads %08x, expected %08x under mask %08x", name, value, expected, mask));
    end
    note($sformatf("%s reads %08x", name, value));
  endtask

  task automatic configure(int length);
    ring_write(ADDR_CONFIG, (32'd1 << 16) | 32'(length));
    ring_write(ADDR_TRACKER, (32'(alpha) << 8) | 32'(thr_mult));
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, (32'd1 << 16) | 32'(length < 2048 ? 2048 : length), "CONFIG");
    expect_register(ADDR_TRACKER, 32'hFFFF_FFFF, (32'(alpha) << 8) | 32'(thr_mult), "TRACKER");
  endtask

  task automatic check_counters();
    logic [39:0] result;
    logic [6:0] addresses [5];
    int expected [5];
    string names [5];

    addresses = '{ADDR_LOCK_LOSSES, ADDR_DROPPED, ADDR_SKIPPED, ADDR_PADDED, ADDR_ID};
    names = '{"LOCK_LOSSES", "DROPPED", "SKIPPED", "PADDED", "ID"};
    expected = '{expected_lock_losses, expected_dropped, expected_skipped, expected_padded, 0};

    // Read pipelined, so each command returns the one before it
    ring_access(1'b0, addresses[0], 32'd0, result);
    for (int index = 1; index < 5; index++) begin
      ring_access(1'b0, addresses[index], 32'd0, result);
      check_result(result, addresses[index - 1]);
      if (result[15:0] !== 16'(expected[index - 1])) begin
        fail($sformatf("%s reads %0d, expected %0d", names[index - 1], result[15:0], expected[index - 1]));
      end
    end
    note($sformatf("counters match: LOCK_LOSSES %0d, DROPPED %0d, SKIPPED %0d, PADDED %0d",
                   expected_lock_losses, expected_dropped, expected_skipped, expected_padded));
  endtask

  // Table loads

  function automatic void request_load();
    if (locked && !core_held) begin
      load_requested = 1'b1;
      load_request_time = $realtime;
    end else begin
      table_valid = 1'b0;
    end
  endfunction

  task automatic wait_loading();
    logic [31:0] value;
    value = '0;
    for (int poll = 0; poll < 400 && value[1:0] != 2'd2; poll++) begin
      ring_read(ADDR_TABLE_CONTROL, value);
    end
    if (value[1:0] != 2'd2 || value[10:2] != 9'd0) begin
      fail($sformatf("table load did not start, TABLE_CONTROL %08x", value));
    end
    note("table loading");
  endtask

  task automatic send_table(int stream_word);
    for (int k = 0; k < 256; k++) begin
      ring_write(ADDR_TABLE_DATA, table_words[k]);
      if (k == stream_word) begin
        note("sample stream starts");
        stream_on = 1'b1;
      end
    end
    ring_write(ADDR_TABLE_CONTROL, 32'd2);
    table_valid = 1'b1;
    table_commit_time = $realtime;
    note("table committed");
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd256 << 2) | 32'd3, "TABLE_CONTROL");
  endtask

  task automatic load_table(int stream_word);
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_loading();
    send_table(stream_word);
  endtask

  // Start the stream late enough that the commit still lands before frame 1's header end.
  function automatic int stream_start_word();
    int spare;
    spare = (frame_cycles + 4096 - 8000) / (41 * 8);
    return (spare >= 256) ? 0 : 256 - spare;
  endfunction

  // Run steps

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_header(int frame);
    if (frame >= (stream_loop ? MAX_RUN_FRAMES : frame_count)) begin
      fail($sformatf("case has no frame %0d", frame));
    end
    while (last_header_frame < frame) begin
      @(progress);
    end
  endtask

  task automatic wait_frame_done(int frame);
    wait_header(frame);
    while (done_count[frame] != expected_count[frame] || response_active) begin
      @(progress);
    end
    note($sformatf("frame %0d: all %0d responses received", frame, expected_count[frame]));
  endtask

  task automatic wait_response(int frame, int ordinal, int tap);
    while (!(response_active && response_frame == frame && response_ordinal == ordinal && response_tap >= tap)) begin
      @(progress);
    end
  endtask

  task automatic wait_response_end();
    while (response_active) begin
      @(progress);
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    brd_rst_n = 1'b0;
    #100;
    monitor_on = 1'b1;
    repeat (8) @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;
    core_release();
    repeat (8) @(posedge brd_clk);
    note("out of reset");
  endtask

  task automatic start_case();
    load_case();
    check_tracker_against_model();
    power_up();
  endtask

  task automatic finish_run();
    if (response_active) begin
      fail("run ended inside a response");
    end
    check_counters();
    if (failed) begin
      return;
    end
    note($sformatf("simulated %0d core cycles", core_cycles));
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  task automatic ring_basics();
    logic [39:0] downstream;
    logic [39:0] passed;
    logic [39:0] previous;

    expect_register(ADDR_ID, 32'hFFFF_FFFF, 32'hCE57_0001, "ID");
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0001_0EC4, "CONFIG default");
    expect_register(ADDR_TRACKER, 32'hFFFF_FFFF, 32'h0000_0220, "TRACKER default");
    expect_register(ADDR_TABLE_CONTROL, 32'hFFFF_FFFF, 32'h0000_0000, "TABLE_CONTROL");
    expect_register(ADDR_STATUS, 32'h0000_000B, 32'h0000_0000, "STATUS");
    expect_register(ADDR_FRAMES, 32'hFFFF_FFFF, 32'h0000_0000, "FRAMES");

    // Unused address
    ring_write(7'h0B, 32'hFFFF_FFFF);
    expect_register(7'h0B, 32'hFFFF_FFFF, 32'h0000_0000, "address 0x0B");
    expect_register(7'h7F, 32'hFFFF_FFFF, 32'h0000_0000, "address 0x7F");

    // Pass a command through to the next chip in the chain
    downstream = {1'b1, 7'h15, 32'hA5C3_0F96};
    ring_align();
    ring_shift(downstream, previous);
    ring_shift({1'b0, ADDR_ID, 32'd0}, passed);
    ring_execute();
    if (passed !== downstream) begin
      fail($sformatf("daisy chain passed %010x, expected %010x", passed, downstream));
    end
    ring_access(1'b0, ADDR_ID, 32'd0, previous);
    if (previous !== {1'b0, ADDR_ID, 32'hCE57_0001}) begin
      fail($sformatf("command behind a passed command returned %010x", previous));
    end
    note("daisy chain passes an 80-bit shift through");

    // Short body is stored as 2,048
    configure(100);
  endtask

  task automatic run_workload();
    realtime window_start;
    realtime window_end;
    ring_basics();
    configure(body_len);
    gap_check = 1'b1;
    load_table(stream_start_word());
    wait_frame_done(frame_count - 1);
    for (int f = 1; f < frame_count; f++) begin
      if (expected_count[f] != 16) begin
        fail($sformatf("frame %0d estimated %0d responses, not 16", f, expected_count[f]));
      end
    end
    if (first_response_max > FIRST_RESPONSE_LIMIT) begin
      fail($sformatf("first response took %0d cycles", first_response_max));
    end
    note($sformatf("largest gap between responses of a frame: %0d cycles", largest_gap));
    expect_register(ADDR_FRAMES, 32'h0000_FFFF, 32'(expected_frames), "FRAMES");

    // Bound the power window of frame 3
    // It opens with the frame's first tap on the port and closes when the
    // last of the four one-lane transforms (4 x 2,673 cycles) has ended.
    window_start = first_tap_time[3];
    window_end = header_time_of(3) + TRANSFORM_END_CYCLES * CORE_PERIOD;
    if (!failed) begin
      $display("FIGURE first_response_cycles %0d", first_response_max);
      $display("FIGURE virus_start_ns %0d", longint'(window_start));
      $display("FIGURE virus_end_ns %0d", longint'(window_end));
    end
    finish_run();
  endtask

  task automatic run_operation();
    configure(body_len);
    load_table(stream_start_word());
    wait_frame_done(1);
    if (first_response_max > FIRST_RESPONSE_LIMIT) begin
      fail($sformatf("first response took %0d cycles", first_response_max));
    end
    note($sformatf("operation frame: first responses within %0d cycles", first_response_max));

    // Throttle the port
    wait_header(2);
    ready_pattern = 1'b1;
    wait_frame_done(2);
    ready_pattern = 1'b0;

    // Hold the port off briefly
    wait_response(3, 2, 50);
    note("out_ready held low for 300 cycles");
    ready_hold = 1'b1;
    holdoff_release_time = $realtime + 300 * BRD_PERIOD;
    repeat (300) @(posedge brd_clk);
    ready_hold = 1'b0;
    wait_frame_done(3);
    finish_run();
  endtask

  task automatic run_core_reset();
    configure(body_len);

    load_table(stream_start_word());
    wait_frame_done(1);

    if (phase_on("base")) begin
      core_reset_base();
    end
    if (phase_on("held_port")) begin
      phase_held_port();
    end
    if (phase_on("short_resets")) begin
      phase_short_resets();
    end
    finish_run();
  endtask

  task automatic core_reset_base();
    logic [39:0] previous;
    logic [31:0] value;

    // Reset the core in the middle of a response
    wait_response(2, 2, 100);
    #1;
    core_rst_n = 1'b0;
    core_reset_effects("core_rst_n");

    // Writes while the core is held are dropped
    ring_write(ADDR_TRACKER, (32'(alpha) << 8) | 32'(thr_mult));
    expect_register(ADDR_STATUS, 32'h0000_000A, 32'h0000_000A, "STATUS in reset");
    ring_write(ADDR_STATUS, 32'h0000_0008);
    expect_register(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000, "STATUS after clear");

    // Release so that a table start executes at the first board edge after the release
    ring_align();
    ring_shift({1'b1, ADDR_TABLE_CONTROL, 32'd1}, previous);
    core_rst_n = 1'b1;
    core_release();
    note("core_rst_n released; table start executes at the next board edge");
    ring_execute();
    ring_read(ADDR_STATUS, value);
    if (!value[3]) begin
      fail($sformatf("table start at the first board edge after the release was not dropped, STATUS %08x", value));
    end
    note("table start was dropped as the core left reset");
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_0003, 32'h0000_0000, "TABLE_CONTROL");

    // Start again once the reset is acknowledged and the configuration handed over
    wait_status_clear(32'h0000_0006, "after the core reset");
    ring_write(ADDR_STATUS, 32'h0000_0008);
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_response_end();
    check_counters();
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, (32'd1 << 16) | 32'(body_len), "CONFIG kept");

    // Reload and resume from invalid branch states
    wait_loading();
    send_table(-1);
    wait_estimates_after(2);
  endtask

  // Wait for the given number of frames with estimates after now
  task automatic wait_estimates_after(int frames);
    int first;
    int seen;
    first = last_header_frame + 1;
    seen = 0;
    for (int f = first; f < (stream_loop ? MAX_RUN_FRAMES : frame_count) && seen < frames; f++) begin
      wait_header(f);
      if (expected_count[f] > 0) begin
        wait_frame_done(f);
        seen++;
      end
    end
    if (seen < frames) begin
      fail("case ended before estimation resumed");
    end
  endtask

  task automatic run_board_reset();
    configure(body_len);

    load_table(stream_start_word());
    wait_frame_done(1);

    if (phase_on("base")) begin
      board_reset_base();
    end
    if (phase_on("keep_config")) begin
      phase_keep_config();
    end
    if (phase_on("handover")) begin
      phase_handover();
    end
    finish_run();
  endtask

  task automatic board_reset_base();
    // Reset the board side in the middle of a response
    wait_response(2, 2, 100);
    @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b0;
    board_reset_effects();
    repeat (8) @(posedge brd_clk);
    #5;

    brd_rst_n = 1'b1;
    note("brd_rst_n released; ring command starts at the next board edge");
    ring_after_board_reset();
    wait_frame_done(3);
    wait_frame_done(4);

    // Pulse brd_rst_n for 10 ns between two board edges in the middle of a response
    wait_response(5, 6, 100);
    @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b0;
    board_reset_effects();
    #10;
    brd_rst_n = 1'b1;
    note("brd_rst_n pulsed for 10 ns; ring command starts at the next board edge");
    ring_after_board_reset();
    wait_frame_done(6);
  endtask

  // Shift a read of ID from the first edge after a board reset. The command is all zeros, so it
  // still reads ID if the ring drops its first bits while it leaves reset.
  task automatic ring_after_board_reset();
    logic [39:0] previous;
    last_ring_time = $realtime;
    ring_access(1'b0, ADDR_ID, 32'd0, previous);
    ring_access(1'b0, ADDR_CONFIG, 32'd0, previous);
    check_result(previous, ADDR_ID);
    if (previous[31:0] !== 32'hCE57_0001) begin
      fail($sformatf("ID read after board reset returned %08x", previous[31:0]));
    end
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, (32'd1 << 16) | 32'(body_len), "CONFIG after board reset");
    expect_register(ADDR_TRACKER, 32'hFFFF_FFFF, (32'(alpha) << 8) | 32'(thr_mult), "TRACKER after board reset");
    configure(body_len);
    check_counters();
  endtask

  task automatic run_lock_loss();
    configure(body_len);
    load_table(stream_start_word());
    missing_mark_beat = frame_start_beat[2];
    jump_from_beat = frame_start_beat[5] + 1000;
    jump_to_beat = frame_start_beat[6];
    wait_frame_done(1);
    wait_frame_done(4);
    check_counters();

    // Cut frame 8's tail with frame 9's mark
    // Frame 9's header end then falls in frame 8's first response, which must be
    // finished, and the rest of frame 8 is dropped. Frame 9 must send nothing.
    wait_header(6);
    jump_from_beat = frame_start_beat[8] + 1024 + TAIL_CUT_BEATS;
    jump_to_beat = frame_start_beat[9];
    drops_allowed[8] = 1'b1;
    wait_frame_done(7);
    if (expected_count[3] != 0 || expected_count[6] != 0 || expected_count[4] != 16 || expected_count[7] != 16) begin
      fail("lock-loss schedule did not run as planned");
    end
    wait_header(9);
    wait_response_end();

    // Wait out the first-response limit, by which any response of frame 9 would have started
    wait_cycles(FIRST_RESPONSE_LIMIT - cycles_since(header_time_of(9)));
    if (expected_count[8] != 16 || expected_count[9] != 0 || done_count[8] != 1 || expected_lock_losses != 3) begin
      fail("tail cut did not run as planned");
    end
    finish_run();
  endtask

  task automatic run_holdoff();
    configure(body_len);
    load_table(stream_start_word());
    wait_frame_done(1);

    if (phase_on("base")) begin
      holdoff_base();
    end
    if (phase_on("two_headers")) begin
      phase_two_headers();
    end
    finish_run();
  endtask

  task automatic holdoff_base();
    // Hold the port off from the middle of frame 2 until after frame 4's header end
    wait_response(2, 5, 64);
    note("out_ready held low");
    drops_allowed[2] = 1'b1;
    drops_allowed[3] = 1'b1;
    ready_hold = 1'b1;
    holdoff_release_time = 1.0e15;
    wait_header(4);
    wait_cycles(1000);
    holdoff_release_time = $realtime;
    ready_hold = 1'b0;
    note("out_ready released");
    wait_frame_done(4);
    check_counters();
    wait_frame_done(5);
    wait_frame_done(6);
    if (expected_skipped != 1 || expected_count[6] != 16) begin
      fail("hold-off schedule did not run as planned");
    end
  endtask

  task automatic run_table_load();
    configure(body_len);
    if (phase_on("base")) begin
      table_load_base();
    end else begin
      load_table(stream_start_word());
      wait_frame_done(1);
    end
    if (phase_on("table_handover")) begin
      phase_table_handover();
    end
    finish_run();
  endtask

  task automatic table_load_base();
    // Failed and stray table commands before the stream
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_loading();
    for (int k = 0; k < 3; k++) begin
      ring_write(ADDR_TABLE_DATA, table_words[k]);
    end
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd3 << 2) | 32'd2, "TABLE_CONTROL after three words");
    ring_write(ADDR_TABLE_CONTROL, 32'd2);
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd3 << 2) | 32'd0, "TABLE_CONTROL after a short commit");
    ring_write(ADDR_TABLE_DATA, table_words[3]);
    ring_write(ADDR_TABLE_CONTROL, 32'd2);
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd3 << 2) | 32'd0, "TABLE_CONTROL after stray commands");

    // Load, then load again while frames run
    load_table(stream_start_word());
    wait_frame_done(1);
    wait_header(2);
    wait_cycles(6000);
    note("reloading the table while frames run");
    load_table(-1);
    wait_frame_done(2);
    wait_header(6);
    if (expected_count[3] != 0 || expected_count[4] != 0 || expected_count[5] != 0 || expected_count[6] != 16) begin
      fail("table reload schedule did not run as planned");
    end

    // Reset the core in the middle of a load
    wait_cycles(6000);
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_loading();
    for (int k = 0; k < 100; k++) begin
      ring_write(ADDR_TABLE_DATA, table_words[k]);
    end
    wait_frame_done(6);
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd100 << 2) | 32'd2, "TABLE_CONTROL during load");
    #1;
    core_rst_n = 1'b0;
    core_reset_effects("core_rst_n during a table load");
    repeat (20) @(posedge brd_clk);
    core_rst_n = 1'b1;
    core_release();
    repeat (8) @(posedge brd_clk);
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_0003, 32'h0000_0000, "TABLE_CONTROL after reset");
    wait_header(last_header_frame + 1);
    wait_cycles(12000);
  endtask

  task automatic run_bist();
    configure(body_len);
    load_table(stream_start_word());
    wait_frame_done(1);

    // Enter BIST while the engine runs and a response is on the port
    wait_response(2, 0, 100);
    #1;
    bist_mode = 1'b1;
    bist_change_time = $realtime;
    core_reset_effects("bist_mode");
    for (int cycle = 0; cycle < 200000 && bist_done !== 1'b1; cycle++) begin
      @(posedge core_clk);
    end
    if (bist_done !== 1'b1) begin
      fail("bist_done did not rise");
    end
    note($sformatf("bist_done after %0d cycles, bist_fail %0b", cycles_since(bist_change_time), bist_fail));
    expect_register(ADDR_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS in BIST");
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      fail("bist_done did not hold");
    end

    // Leave BIST in the middle of a frame
    bist_mode = 1'b0;
    bist_change_time = $realtime;
    core_release();
    note("bist_mode low");
    repeat (8) @(posedge brd_clk);
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_0003, 32'h0000_0000, "TABLE_CONTROL after BIST");
    load_table(-1);
    wait_estimates_after(2);
    finish_run();
  endtask

  task automatic run_case_frames();
    configure(body_len);
    load_table(stream_start_word());
    for (int f = 1; f < frame_count; f++) begin
      wait_frame_done(f);
      if (expected_count[f] != 16) begin
        fail($sformatf("frame %0d estimated %0d responses, not 16", f, expected_count[f]));
      end
    end
    finish_run();
  endtask

  task automatic run_body_mark();
    configure(body_len);
    load_table(stream_start_word());
    wait_frame_done(1);
    if (phase_on("base")) begin
      body_mark_base();
    end
    phase_early_marks();
    finish_run();
  endtask

  task automatic body_mark_base();
    int frame;

    // Jump to frame 3's mark at tap 100 of branch 2's first response of frame 2.
    // Frame 3's header is then written while the tracker runs branch 3, and its
    // header end falls near tap 100 of a later response, after every tracker pass.
    drops_allowed[2] = 1'b1;
    while (!(response_active && response_frame == 2 && response_branch == 2 && response_quarter == 0 &&
             response_tap >= 100)) begin
      @(progress);
    end
    jump_from_beat = stream_beat;
    jump_to_beat = frame_start_beat[3];

    // Let the response in flight at frame 3's header end finish
    wait_header(3);
    frame = response_frame;
    wait_response_end();
    note($sformatf("frame 2 sent %0d of %0d responses", done_count[2], expected_count[2]));
    if (frame != 2 || done_count[2] == 0 || done_count[2] >= expected_count[2]) begin
      fail("frame 3's header end did not land inside frame 2's responses");
    end

    // Check the branches that were not in flight
    wait_frame_done(4);
    wait_frame_done(5);
    if (expected_count[3] != 0 || expected_count[4] != 12 || expected_count[5] != 16 || expected_lock_losses != 1) begin
      fail("body mark schedule did not run as planned");
    end
  endtask

  task automatic run_shift_reset();
    test_mode = 1'b1;
    #100;
    monitor_on = 1'b1;
    @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b1;
    repeat (8) @(posedge brd_clk);
    note("shift mode, board side out of reset");

    // Mark the first beat after the release, with scan enable low
    @(posedge smp_clk);
    single_mark = 1'b1;
    #10;
    core_rst_n = 1'b1;
    note("core_rst_n released between tester edges, frame mark on the next edge");
    repeat (100) @(posedge brd_clk);

    // The pad alone releases the capture, so the marked beat must lock it
    expect_register(ADDR_STATUS, 32'h0000_0003, 32'h0000_0001, "STATUS in shift mode");
    expect_register(ADDR_FRAMES, 32'h0000_FFFF, 32'd1, "FRAMES in shift mode");
    finish_run();
  endtask

  // Phases
  // +phase=NAME runs only that phase after the run's common start.

  function automatic bit phase_on(string name);
    return only_phase == "" || only_phase == name;
  endfunction

  task automatic wait_first_response(int tap);
    while (!(response_active && response_ordinal == 0 && response_tap >= tap)) begin
      @(progress);
    end
  endtask

  task automatic wait_response_end_within(int cycles, string context_text);
    realtime limit;
    limit = $realtime + cycles * BRD_PERIOD;
    while (response_active && $realtime < limit) begin
      @(progress);
    end
    if (response_active) begin
      fail($sformatf("response of branch %0d stopped at tap %0d, not completed within %0d board cycles %s",
                     response_branch, response_tap, cycles, context_text));
    end
  endtask

  // Poll STATUS until the given bits read 0
  task automatic wait_status_clear(logic [31:0] mask, string context_text);
    logic [31:0] value;
    value = mask;
    for (int poll = 0; poll < 20 && (value & mask) != 32'd0; poll++) begin
      ring_read(ADDR_STATUS, value);
    end
    if ((value & mask) != 32'd0) begin
      fail($sformatf("STATUS still reads %08x after 20 reads %s", value, context_text));
    end
  endtask

  task automatic expect_configuration(logic [31:0] config_value, logic [31:0] tracker_value, string context_text);
    expect_register(ADDR_CONFIG, 32'hFFFF_FFFF, config_value, {"CONFIG ", context_text});
    expect_register(ADDR_TRACKER, 32'hFFFF_FFFF, tracker_value, {"TRACKER ", context_text});
  endtask

  task automatic reload_table();
    wait_status_clear(32'h0000_0006, "before a table reload");
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_loading();
    send_table(-1);
  endtask

  // Pulse brd_rst_n for 20 ns at the given time after the execute edge of a handed-over write
  task automatic write_with_board_reset(logic [6:0] address, logic [31:0] data, realtime offset);
    logic [39:0] previous;
    ring_align();
    ring_shift({1'b1, address, data}, previous);
    @(posedge brd_clk);
    #(offset);
    brd_rst_n = 1'b0;
    board_reset_effects();
    #20;
    brd_rst_n = 1'b1;
    note($sformatf("brd_rst_n pulsed %.0f ns after the write of %08x to address %02x executed", offset, data, address));

    // Leave out the shift edges that a board reset can lose
    repeat (4) @(posedge brd_clk);
    #5;
    last_ring_time = $realtime;
  endtask

  // Board reset between frames, then a TRACKER-only write
  task automatic phase_keep_config();
    int frame;
    logic [31:0] config_value;
    logic [31:0] tracker_value;
    note("phase keep_config: board reset with body_len 2,048 and a non-default TRACKER");
    config_value = (32'd1 << 16) | 32'(body_len);
    tracker_value = (32'(alpha) << 8) | 32'(thr_mult);
    frame = last_header_frame;
    wait_frame_done(frame);

    // Pulse brd_rst_n for three board cycles
    @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b0;
    board_reset_effects();
    repeat (3) @(posedge brd_clk);
    #5;
    brd_rst_n = 1'b1;
    repeat (4) @(posedge brd_clk);
    #5;
    last_ring_time = $realtime;

    // The ring reads back what the core holds
    wait_status_clear(32'h0000_0004, "after a board reset");
    expect_configuration(config_value, tracker_value, "after a board reset");

    // A TRACKER write sends the core's own body length back
    ring_write(ADDR_TRACKER, tracker_value);
    expect_register(ADDR_STATUS, 32'h0000_0008, 32'h0000_0000, "STATUS after the TRACKER write");
    expect_configuration(config_value, tracker_value, "after a TRACKER-only write");

    // Frames stay locked to 2,048 and keep sending
    wait_frame_done(frame + 1);
    wait_frame_done(frame + 2);
    wait_header(frame + 3);
    check_counters();
    expect_register(ADDR_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after the TRACKER write");
  endtask

  // Board resets swept across CONFIG and TRACKER hand-overs
  task automatic phase_handover();
    realtime offsets [SWEEP_POINTS];
    logic [31:0] config_value;
    logic [31:0] tracker_value;
    offsets = '{1.0, 3.0, 5.0, 7.0, 9.0, 11.0, 13.0, 15.0, 17.0, 19.0, 22.0, 26.0};
    note("phase handover: board resets swept across CONFIG and TRACKER hand-overs");
    config_value = (32'd1 << 16) | 32'(body_len);
    tracker_value = (32'(alpha) << 8) | 32'(thr_mult);

    // Leave out the next mark and stop the stream, so that no frame start applies the swept values
    if (locked) begin
      missing_mark_beat = frame_start_beat[next_case_frame(current_frame)];
    end
    while (locked) begin
      @(progress);
    end
    stream_on = 1'b0;
    wait_frame_done(last_header_frame);

    for (int k = 0; k < SWEEP_POINTS; k++) begin
      if (k % 2 == 0) begin
        config_value = (32'd1 << 16) | 32'(2048 + 8 * (k + 1));
        write_with_board_reset(ADDR_CONFIG, config_value, offsets[k]);
      end else begin
        tracker_value = (32'(k % 8) << 8) | 32'(40 + k);
        write_with_board_reset(ADDR_TRACKER, tracker_value, offsets[k]);
      end
      wait_status_clear(32'h0000_0004, "after a board reset during a hand-over");
      expect_configuration(config_value, tracker_value, $sformatf("after a board reset %.0f ns into a hand-over", offsets[k]));
    end
  endtask

  // Board resets swept across table word hand-overs
  task automatic phase_table_handover();
    realtime offsets [SWEEP_POINTS];
    offsets = '{1.0, 3.0, 5.0, 7.0, 9.0, 11.0, 13.0, 15.0, 17.0, 19.0, 22.0, 26.0};
    note("phase table_handover: board resets swept across table word hand-overs");
    stream_loop = 1'b1;
    ring_write(ADDR_TABLE_CONTROL, 32'd1);
    request_load();
    wait_loading();

    // Keep the board resets away from responses
    wait_frame_done(last_header_frame);
    for (int k = 0; k < 256; k++) begin
      if (k < SWEEP_POINTS) begin
        write_with_board_reset(ADDR_TABLE_DATA, table_words[k], offsets[k]);
        wait_status_clear(32'h0000_0004, "after a board reset during a table word");
        expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'(k + 1) << 2) | 32'd2,
                        $sformatf("TABLE_CONTROL after a board reset %.0f ns into a table word", offsets[k]));
      end else begin
        ring_write(ADDR_TABLE_DATA, table_words[k]);
      end
    end
    ring_write(ADDR_TABLE_CONTROL, 32'd2);
    table_valid = 1'b1;
    table_commit_time = $realtime;
    expect_register(ADDR_TABLE_CONTROL, 32'h0000_07FF, (32'd256 << 2) | 32'd3, "TABLE_CONTROL after the swept load");

    // The table must hold every word
    check_counters();
    wait_first_response(0);
    wait_response_end();
  endtask

  // Hold a response of branch 0 across two header ends
  // The second header comes into the capture half that the held response still
  // reads its slopes from, so those beats must be left out. Quarter point 3 is
  // held because quarter point 0 does not read the slopes.
  task automatic phase_two_headers();
    int frame;
    int skipped;
    note("phase two_headers: branch 0's quarter point 3 response held across two header ends");

    // Stop the port inside the response
    while (!(response_active && response_branch == 0 && response_quarter == 3 && response_tap >= 64 &&
             expected_count[response_frame] == 16)) begin
      @(progress);
    end
    frame = response_frame;
    drops_allowed[frame] = 1'b1;
    drops_allowed[frame + 1] = 1'b1;
    skipped = expected_skipped;
    note($sformatf("out_ready held low at tap %0d of frame %0d branch 0 quarter point 3", response_tap, frame));
    ready_hold = 1'b1;
    holdoff_release_time = 1.0e15;

    // Release after the second header end
    wait_header(frame + 2);
    wait_cycles(1000);
    holdoff_release_time = $realtime;
    ready_hold = 1'b0;
    note("out_ready released");

    // Check the rest of the held response and the next frame
    wait_frame_done(frame + 2);
    if (done_count[frame] != expected_count[frame] - 3 || expected_count[frame + 1] != 12 ||
        expected_count[frame + 2] != 12 || expected_skipped != skipped + 1) begin
      fail("two-header hold did not run as planned");
    end
    check_counters();
  endtask

  // Hold a tap through a core reset
  task automatic phase_held_port();
    note("phase held_port: out_ready low with a tap held through a core reset");
    wait_first_response(100);
    ready_hold = 1'b1;
    holdoff_release_time = $realtime + 64 * BRD_PERIOD;
    repeat (3) @(posedge brd_clk);
    if (!stalled) begin
      fail("no tap is held before the core reset");
    end
    #1;
    core_rst_n = 1'b0;
    core_reset_effects("core_rst_n with out_ready low");
    repeat (20) @(posedge brd_clk);
    #1;
    core_rst_n = 1'b1;
    core_release();
    repeat (4) @(posedge brd_clk);
    #5;
    ready_hold = 1'b0;
    note("out_ready raised after the reset");
    wait_response_end_within(PAD_LIMIT, "after out_ready rose");
    wait_status_clear(32'h0000_0006, "after the core reset");
    check_counters();
  endtask

  task automatic pulse_core_reset(realtime width, realtime phase);
    #(phase);
    core_rst_n = 1'b0;
    core_reset_effects($sformatf("%.3f ns core_rst_n pulse %.0f ns after a board edge", width, phase));
    #(width);
    core_rst_n = 1'b1;
    core_release();
  endtask

  // Pulse core_rst_n during a STATUS read that executes STATUS_EDGE board edges after the release
  task automatic short_core_reset(realtime width, realtime phase);
    logic [39:0] command;
    logic [39:0] result;
    int shift_index;
    command = {1'b0, ADDR_STATUS, 32'd0};
    shift_index = int'($floor((phase + width) / BRD_PERIOD)) + STATUS_EDGE - 1;
    ring_align();
    for (int index = 39; index >= 0; index--) begin
      ring_en = 1'b1;
      ring_in = command[index];
      @(posedge brd_clk);
      if (index == shift_index) begin
        fork
          pulse_core_reset(width, phase);
        join_none
      end
      #5;
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
    ring_execute();
    ring_access(1'b0, ADDR_ID, 32'd0, result);
    check_result(result, ADDR_STATUS);
    if (result[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %08x at board edge %0d after a %.3f ns core reset %.0f ns after a board edge",
                     result[31:0], STATUS_EDGE, width, phase));
    end
    note($sformatf("STATUS reads %08x at board edge %0d after the reset", result[31:0], STATUS_EDGE));
  endtask

  // Core resets from 5 ns to two board periods, each during a response
  task automatic phase_short_resets();
    realtime widths [5];
    realtime phases [5];
    widths = '{5.0, 15.0, CORE_PERIOD, BRD_PERIOD, 2.0 * BRD_PERIOD};
    phases = '{2.0, 1.0, 30.0, 45.0, 20.0};
    note("phase short_resets: core resets from 5 ns to two board periods");
    stream_loop = 1'b1;
    for (int k = 0; k < 5; k++) begin
      if (!table_valid) begin
        reload_table();
        check_counters();
      end
      wait_first_response(20);
      short_core_reset(widths[k], phases[k]);
      wait_response_end_within(PAD_LIMIT, $sformatf("after a %.3f ns core reset", widths[k]));
      wait_status_clear(32'h0000_0006, "after a short core reset");
      expect_configuration((32'd1 << 16) | 32'(body_len), (32'(alpha) << 8) | 32'(thr_mult), "after a short core reset");
    end

    // Later frames use the settings handed over again
    reload_table();
    check_counters();
    wait_first_response(0);
    wait_response_end();
  endtask

  function automatic int next_case_frame(int frame);
    return (frame % frame_count + 1) % frame_count;
  endfunction

  // Jump to the next frame's mark the given beats after a header end, and for two marks
  // jump again before the new header ends
  task automatic early_marks(int marks, int first_beats, int second_beats, string name);
    int frame;
    int first_case;
    int second_case;
    int followed;
    note($sformatf("phase %s: %0d early mark(s), %0d beats after a header end", name, marks, first_beats));
    stream_loop = 1'b1;

    // Pick a frame that sends all 16 responses and whose jump point lies ahead
    frame = -1;
    while (frame < 0) begin
      first_case = next_case_frame(open_frame);
      second_case = next_case_frame(first_case);
      if (open_frame >= 0 && expected_count[open_frame] == 16 && cycles_since(header_time_of(open_frame)) < 4 * first_beats - 400 &&
          estimate_line[marks == 2 ? next_case_frame(second_case) : second_case][0] >= 0) begin
        frame = open_frame;
      end else begin
        wait_header(last_header_frame + 1);
      end
    end
    followed = frame + marks + 1;
    for (int f = frame; f <= followed; f++) begin
      drops_allowed[f] = 1'b1;
    end

    jump_from_beat = frame_start_beat[frame % frame_count] + 1024 + first_beats;
    jump_to_beat = frame_start_beat[first_case];
    while (jump_from_beat >= 0) begin
      @(progress);
    end
    if (marks == 2) begin
      jump_from_beat = frame_start_beat[first_case] + second_beats;
      jump_to_beat = frame_start_beat[second_case];
      while (jump_from_beat >= 0) begin
        @(progress);
      end
    end

    // The next header end closes the frame after the marks, and the counters are read at the end of the run
    wait_header(followed + 1);
    note($sformatf("frames %0d to %0d sent %0d, %0d and %0d responses", frame, followed, done_count[frame],
                   done_count[frame + 1], done_count[followed]));
  endtask

  task automatic phase_early_marks();
    if (phase_on("early_mark_boundary")) begin
      early_marks(1, 1600, 0, "early_mark_boundary");
    end
    if (phase_on("early_mark_inside")) begin
      early_marks(1, 520, 0, "early_mark_inside");
    end
    if (phase_on("early_marks_two")) begin
      early_marks(2, 400, 250, "early_marks_two");
    end

    // Branch states after the marks
    wait_frame_done(last_header_frame);
  endtask

  // Watchdog

  initial begin
    #20ms;
    fail("watchdog expired");
  end

  // Main

  initial begin
    for (int b = 0; b < 4; b++) begin
      tail_valid[b] = 1'b0;
      state_valid[0][b] = 1'b0;
      state_valid[1][b] = 1'b0;
    end
    for (int f = 0; f < MAX_RUN_FRAMES; f++) begin
      expected_count[f] = 0;
      started_count[f] = 0;
      done_count[f] = 0;
      frame_cut[f] = 1'b0;
      drops_allowed[f] = 1'b0;
      drops_counted[f] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        expected_branch[f][b] = 1'b0;
        sent_count[f][b] = 0;
      end
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_start_beat[f] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("phase=%s", only_phase));

    // Run the shift test on the tester's single clock
    if (test_name == "shift_reset") begin
      core_half = SHIFT_PERIOD / 2.0;
      smp_half = SHIFT_PERIOD / 2.0;
      brd_half = SHIFT_PERIOD / 2.0;
      smp_offset = core_offset;
      brd_offset = core_offset;
      clocks_set = 1'b1;
      note("test shift_reset on the 50 ns tester clock");
      run_shift_reset();
    end else begin
      clocks_set = 1'b1;
      case (test_name)
        "workload": case_name = "workload";
        "operation": case_name = "operation";
        "saturate": case_name = "saturate";
        "overload": case_name = "overload";
        "core_reset", "board_reset", "lock_loss", "holdoff", "table_load", "bist", "body_mark": case_name = "disturb";
        default: fail({"unknown test ", test_name});
      endcase
      note($sformatf("test %s on case %s", test_name, case_name));

      start_case();
      case (test_name)
        "workload": run_workload();
        "operation": run_operation();
        "core_reset": run_core_reset();
        "board_reset": run_board_reset();
        "lock_loss": run_lock_loss();
        "holdoff": run_holdoff();
        "table_load": run_table_load();
        "bist": run_bist();
        "saturate", "overload": run_case_frames();
        "body_mark": run_body_mark();
        default: fail({"unknown test ", test_name});
      endcase
    end
  end

endmodule

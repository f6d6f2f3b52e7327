// Sequencer unit bench

`timescale 1ns / 1ps

module tb_sequencer;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.134 clk = !clk;

  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_kind = '0;
  logic [31:0] cmd_data = '0;
  logic        frame_start = 1'b0;
  logic        locked = 1'b0;
  logic        parity = 1'b0;
  logic [11:0] body_len;
  logic        header_end = 1'b0;
  logic [3:0]  tail_valid = '0;
  logic [3:0]  estimate_mask;
  logic        engine_start;
  logic [1:0]  engine_branch;
  logic        engine_half;
  logic        engine_busy = 1'b0;
  logic        engine_done = 1'b0;
  logic [1:0]  engine_done_branch = '0;
  logic [22:0] engine_noise_sum = '0;
  logic        tracker_start;
  logic [1:0]  tracker_branch;
  logic        tracker_half;
  logic [22:0] tracker_noise_sum;
  logic [7:0]  tracker_thr_mult;
  logic [2:0]  tracker_alpha;
  logic        tracker_state_valid;
  logic        tracker_busy = 1'b0;
  logic        tracker_done = 1'b0;
  logic [7:0]  queued_halves;
  logic        responses_ready;
  logic [1:0]  responses_ready_branch;
  logic        responses_cancel;
  logic [1:0]  responses_cancel_branch;
  logic [3:0]  sender_busy = '0;
  logic [5:0]  sender_drops = '0;
  logic        table_req;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [1:0]  table_state;
  logic [8:0]  table_words;
  logic [15:0] dropped;
  logic [15:0] skipped;

  // Drive the inputs 1 ns after the edge
  // The bench assigns its stimulus at the rising edge. Verilator lets a register
  // behind a gated clock take a value assigned in that time step, so the
  // sequencer sees each input 1 ns later, as a synchronous input would arrive.
  logic        test_enable = 1'b0;
  logic        test_enable_in;
  logic        rst_n_in;
  logic        cmd_valid_in;
  logic [1:0]  cmd_kind_in;
  logic [31:0] cmd_data_in;
  logic        frame_start_in;
  logic        locked_in;
  logic        parity_in;
  logic        header_end_in;
  logic [3:0]  tail_valid_in;
  logic        engine_busy_in;
  logic        engine_done_in;
  logic [1:0]  engine_done_branch_in;
  logic [22:0] engine_noise_sum_in;
  logic        tracker_busy_in;
  logic        tracker_done_in;
  logic [3:0]  sender_busy_in;
  logic [5:0]  sender_drops_in;

  assign #1 test_enable_in = test_enable;
  assign #1 rst_n_in = rst_n;
  assign #1 cmd_valid_in = cmd_valid;
  assign #1 cmd_kind_in = cmd_kind;
  assign #1 cmd_data_in = cmd_data;
  assign #1 frame_start_in = frame_start;
  assign #1 locked_in = locked;
  assign #1 parity_in = parity;
  assign #1 header_end_in = header_end;
  assign #1 tail_valid_in = tail_valid;
  assign #1 engine_busy_in = engine_busy;
  assign #1 engine_done_in = engine_done;
  assign #1 engine_done_branch_in = engine_done_branch;
  assign #1 engine_noise_sum_in = engine_noise_sum;
  assign #1 tracker_busy_in = tracker_busy;
  assign #1 tracker_done_in = tracker_done;
  assign #1 sender_busy_in = sender_busy;
  assign #1 sender_drops_in = sender_drops;

  sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n_in),
    .test_enable             (test_enable_in),
    .cmd_valid               (cmd_valid_in),
    .cmd_kind                (cmd_kind_in),
    .cmd_data                (cmd_data_in),
    .frame_start             (frame_start_in),
    .locked                  (locked_in),
    .parity                  (parity_in),
    .body_len                (body_len),
    .header_end              (header_end_in),
    .tail_valid              (tail_valid_in),
    .estimate_mask           (estimate_mask),
    .engine_start            (engine_start),
    .engine_branch           (engine_branch),
    .engine_half             (engine_half),
    .engine_busy             (engine_busy_in),
    .engine_done             (engine_done_in),
    .engine_done_branch      (engine_done_branch_in),
    .engine_noise_sum        (engine_noise_sum_in),
    .tracker_start           (tracker_start),
    .tracker_branch          (tracker_branch),
    .tracker_half            (tracker_half),
    .tracker_noise_sum       (tracker_noise_sum),
    .tracker_thr_mult        (tracker_thr_mult),
    .tracker_alpha           (tracker_alpha),
    .tracker_state_valid     (tracker_state_valid),
    .tracker_busy            (tracker_busy_in),
    .tracker_done            (tracker_done_in),
    .queued_halves           (queued_halves),
    .responses_ready         (responses_ready),
    .responses_ready_branch  (responses_ready_branch),
    .responses_cancel        (responses_cancel),
    .responses_cancel_branch (responses_cancel_branch),
    .sender_busy             (sender_busy_in),
    .sender_drops            (sender_drops_in),
    .table_req               (table_req),
    .table_gnt               (table_req),
    .table_addr              (table_addr),
    .table_wdata             (table_wdata),
    .table_state             (table_state),
    .table_words             (table_words),
    .dropped                 (dropped),
    .skipped                 (skipped)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic expect_value(input string name, input longint got, input longint want);
    if (got != want) begin
      fail($sformatf("%s: %0d, expected %0d", name, got, want));
    end
  endtask

  // Stand-in engine, 200 cycles a branch
  int engine_left = 0;
  logic [1:0] engine_running = '0;
  logic engine_half_taken = 1'b0;
  int engine_order [$];

  always @(posedge clk) begin
    engine_done <= 1'b0;
    if (engine_start) begin
      if (engine_busy) begin
        fail("engine started while busy");
      end
      engine_busy <= 1'b1;
      engine_left = 200;
      engine_running = engine_branch;
      engine_half_taken = engine_half;
      engine_order.push_back(engine_branch);
    end else if (engine_busy) begin
      engine_left--;
      if (engine_left == 0) begin
        engine_busy <= 1'b0;
        engine_done <= 1'b1;
        engine_done_branch <= engine_running;
        engine_noise_sum <= 23'(1000 + engine_running);
      end
    end
  end

  // Stand-in tracker, 60 cycles a pass
  int tracker_left = 0;
  int tracker_order [$];
  logic [3:0] valid_seen = '0;
  logic [3:0] ready_seen = '0;

  always @(posedge clk) begin
    tracker_done <= 1'b0;
    if (tracker_start) begin
      tracker_busy <= 1'b1;
      tracker_left = 60;
      tracker_order.push_back(tracker_branch);
      valid_seen[tracker_branch] = tracker_state_valid;
      if (tracker_noise_sum != 23'(1000 + tracker_branch)) begin
        fail("tracker got the wrong noise sum");
      end
      if (tracker_half != engine_half_taken) begin
        fail("tracker got the wrong half");
      end
    end else if (tracker_busy) begin
      tracker_left--;
      if (tracker_left == 0) begin
        tracker_busy <= 1'b0;
        tracker_done <= 1'b1;
      end
    end
    if (responses_ready) begin
      ready_seen[responses_ready_branch] = 1'b1;
    end
  end

  // Follow the transform queue
  // A branch waits from the header end that estimates it to its transform's
  // start, on the half of that header.
  logic [3:0] queue_model = '0;
  logic       queue_half = 1'b0;
  int         queue_checks = 0;

  always @(posedge clk) begin
    if (header_end_in) begin
      queue_model = estimate_mask;
      queue_half = parity_in;
    end
  end

  always @(negedge clk) begin
    logic [7:0] expected;
    if (engine_start) begin
      queue_model[engine_branch] = 1'b0;
    end
    expected = queue_half ? {queue_model, 4'd0} : {4'd0, queue_model};
    if (queued_halves !== expected) begin
      fail($sformatf("queued_halves %b, expected %b", queued_halves, expected));
    end
    if (queued_halves != 8'd0) begin
      queue_checks++;
    end
  end

  // Table writes
  int table_writes = 0;
  always @(posedge clk) begin
    if (table_req) begin
      if (table_addr != 8'(table_writes) || table_wdata != 32'hA5000000 + 32'(table_writes)) begin
        fail("table word out of order");
      end
      table_writes++;
    end
  end

  // Count the edges that pass each gate
  int gate_edges [6];
  always @(posedge u_sequencer.config_clk) gate_edges[0]++;
  always @(posedge u_sequencer.frame_clk) gate_edges[1]++;
  always @(posedge u_sequencer.track_clk) gate_edges[2]++;
  always @(posedge u_sequencer.dispatch_clk) gate_edges[3]++;
  always @(posedge u_sequencer.drop_clk) gate_edges[4]++;
  always @(posedge u_sequencer.word_clk) gate_edges[5]++;

  localparam string GATE_NAMES [6] = '{"config", "frame", "track", "dispatch", "drop", "word"};

  task automatic expect_gate_edges(input string phase, input int earlier [6], input int want);
    for (int gate = 0; gate < 6; gate++) begin
      if (gate_edges[gate] - earlier[gate] != want) begin
        fail($sformatf("%s: %0d edges passed the %s gate, expected %0d", phase, gate_edges[gate] - earlier[gate],
                       GATE_NAMES[gate], want));
      end
    end
  endtask

  task automatic command(input logic [1:0] kind, input logic [31:0] data);
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_kind <= kind;
    cmd_data <= data;
    @(posedge clk);
    cmd_valid <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  task automatic pulse_frame_start();
    @(posedge clk);
    frame_start <= 1'b1;
    parity <= !parity;
    @(posedge clk);
    frame_start <= 1'b0;
  endtask

  task automatic pulse_header_end();
    @(posedge clk);
    header_end <= 1'b1;
    @(posedge clk);
    header_end <= 1'b0;
  endtask

  task automatic load_table(input int words, input logic commit);
    table_writes = 0;
    for (int word = 0; word < words; word++) begin
      command(2'd3, 32'hA5000000 + 32'(word));
    end
    if (commit) begin
      command(2'd2, 32'd0);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    $display("reset values");
    expect_value("body_len", body_len, 3780);
    expect_value("table_state", table_state, 0);
    expect_value("thr_mult", tracker_thr_mult, 32);
    expect_value("alpha", tracker_alpha, 2);

    $display("configuration waits for the frame start");
    command(2'd0, {8'd0, 3'd5, 8'd77, 1'b1, 12'd2048});
    expect_value("body_len", body_len, 2048);
    expect_value("thr_mult before frame start", tracker_thr_mult, 32);
    locked = 1'b1;
    pulse_frame_start();
    @(posedge clk);
    expect_value("thr_mult after frame start", tracker_thr_mult, 77);
    expect_value("alpha after frame start", tracker_alpha, 5);

    $display("table words outside a load are ignored");
    load_table(3, 1'b1);
    expect_value("table_words", table_words, 0);
    expect_value("table writes", table_writes, 0);
    expect_value("table_state", table_state, 0);

    $display("load starts at the next frame start when locked");
    command(2'd1, 32'd1);
    expect_value("table_state requested", table_state, 1);
    load_table(2, 1'b0);
    expect_value("words while requested", table_words, 0);
    pulse_frame_start();
    @(posedge clk);
    expect_value("table_state loading", table_state, 2);
    load_table(256, 1'b1);
    expect_value("table writes", table_writes, 256);
    expect_value("table_state valid", table_state, 3);

    $display("frame with tails 1011");
    tail_valid = 4'b1011;
    @(posedge clk);
    expect_value("estimate mask", estimate_mask, 4'b1011);
    pulse_header_end();
    wait (tracker_order.size() == 3);
    wait (!tracker_busy);
    repeat (5) @(posedge clk);
    expect_value("engine order", {engine_order[0], engine_order[1], engine_order[2]}, {32'd0, 32'd1, 32'd3});
    expect_value("first passes see invalid states", valid_seen, 4'b0000);
    expect_value("responses released", ready_seen, 4'b1011);

    $display("second frame, branch 1 still in flight");
    engine_order.delete();
    tracker_order.delete();
    ready_seen = '0;
    pulse_frame_start();
    tail_valid = 4'b1111;
    sender_busy = 4'b0010;
    pulse_header_end();
    wait (engine_order.size() == 4);
    wait (!engine_busy);
    repeat (100) @(posedge clk);
    sender_busy = 4'b0000;
    expect_value("tracker passes", tracker_order.size(), 3);
    expect_value("skipped", skipped, 1);
    expect_value("states seen", valid_seen, 4'b1001);
    expect_value("responses released", ready_seen, 4'b1101);

    $display("drops are summed");
    @(posedge clk);
    sender_drops <= 6'd13;
    @(posedge clk);
    sender_drops <= 6'd2;
    @(posedge clk);
    sender_drops <= 6'd0;
    @(posedge clk);
    expect_value("dropped", dropped, 15);

    $display("commit after 255 words leaves the table invalid");
    command(2'd1, 32'd1);
    pulse_frame_start();
    load_table(255, 1'b1);
    expect_value("table_state", table_state, 0);
    expect_value("estimate mask", estimate_mask, 0);

    $display("a load asked for while unlocked waits for the engine");
    command(2'd1, 32'd1);
    pulse_frame_start();
    load_table(256, 1'b1);
    expect_value("table_state", table_state, 3);
    tail_valid = 4'b0001;
    pulse_header_end();
    locked = 1'b0;
    repeat (20) @(posedge clk);
    command(2'd1, 32'd1);
    expect_value("requested while the engine runs", table_state, 1);
    wait (!engine_busy);
    repeat (5) @(posedge clk);
    expect_value("loading once idle", table_state, 2);
    load_table(300, 1'b0);
    expect_value("words saturate past the table", table_words, 300);
    expect_value("table writes", table_writes, 256);
    command(2'd2, 32'd0);
    expect_value("table_state after 300 words", table_state, 0);

    $display("enable low stops estimation");
    locked = 1'b1;
    command(2'd1, 32'd1);
    pulse_frame_start();
    load_table(256, 1'b1);
    command(2'd0, {8'd0, 3'd2, 8'd32, 1'b0, 12'd2048});
    tail_valid = 4'b1111;
    @(posedge clk);
    expect_value("mask before frame start", estimate_mask, 4'b1111);
    pulse_frame_start();
    @(posedge clk);
    expect_value("mask after frame start", estimate_mask, 4'b0000);

    $display("idle gates hold, test_enable opens them");
    begin
      int earlier [6];
      logic [31:0] held [5];
      logic [31:0] later [5];
      wait (!engine_busy && !tracker_busy);
      repeat (10) @(posedge clk);
      earlier = gate_edges;
      held = '{32'(body_len), 32'(tracker_thr_mult), 32'(tracker_noise_sum), 32'(dropped), table_wdata};
      for (int cycle = 0; cycle < 30; cycle++) begin
        @(posedge clk);
        cmd_kind <= 2'(cycle);
        cmd_data <= $urandom;
        engine_done_branch <= 2'(cycle);
        engine_noise_sum <= 23'($urandom);
      end
      @(posedge clk);
      expect_gate_edges("idle", earlier, 0);
      later = '{32'(body_len), 32'(tracker_thr_mult), 32'(tracker_noise_sum), 32'(dropped), table_wdata};
      if (held != later) begin
        fail("registers changed behind closed gates");
      end
      @(posedge clk);
      test_enable <= 1'b1;
      earlier = gate_edges;
      repeat (10) @(posedge clk);
      test_enable <= 1'b0;
      #1;
      expect_gate_edges("test_enable high", earlier, 10);
      earlier = gate_edges;
      repeat (10) @(posedge clk);
      expect_gate_edges("after test_enable", earlier, 0);
    end

    $display("queued_halves followed the queue in %0d cycles with a transform waiting", queue_checks);
    if (queue_checks == 0) begin
      fail("no transform ever waited in the queue");
    end

    if (errors == 0) begin
      $display("PASS tb_sequencer");
    end else begin
      $display("FAIL tb_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_sequencer: timeout");
    $finish;
  end

endmodule

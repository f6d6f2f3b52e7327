// Register ring bench

`timescale 1ns / 1ps

module tb_register_ring;

  localparam int BRD_HALF_PS = 33069;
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

  logic brd_clk = 1'b0;
  logic brd_rst_n = 1'b0;
  logic ring_en = 1'b0;
  logic host_out = 1'b0;
  logic host_in;
  logic [1:0] ring_link;

  logic [1:0]  core_clk = '0;
  logic [1:0]  core_rst_n_pin = '0;
  logic [1:0]  core_rst_n;
  logic [1:0]  core_in_reset_brd;
  logic [1:0]  cmd_valid;
  logic [1:0]  cmd_kind [2];
  logic [31:0] cmd_data [2];
  logic [1:0]  status_locked = '0;
  logic [1:0]  status_table_state [2];
  logic [8:0]  status_table_words [2];
  logic [15:0] status_lock_losses [2];
  logic [15:0] status_dropped [2];
  logic [15:0] status_skipped [2];
  logic [15:0] status_frames [2];
  logic [15:0] padded_count [2];
  logic [1:0]  core_reset_seen;
  logic [1:0]  core_reset_held;
  logic [23:0] core_config [2];

  int unsigned core_half_ps [2];
  logic [33:0] received [2][$];
  int errors = 0;
  int brd_cycle = 0;
  logic test_enable = 1'b0;

  always #(BRD_HALF_PS * 1ps) brd_clk = ~brd_clk;
  // Number the board edges at which chip 0 executes or sees its core in reset
  int execute_edge = 0;
  int last_reset_edge = 0;

  always @(posedge brd_clk) begin
    brd_cycle++;
    if (g_chip[0].dut.execute) begin
      execute_edge = brd_cycle;
    end
    if (core_in_reset_brd[0]) begin
      last_reset_edge = brd_cycle;
    end
  end

  // Build two chips on one ring
  for (genvar chip = 0; chip < 2; chip++) begin : g_chip
    logic bist_rst_n;
    logic core_running_q;
    logic core_ready_brd;
    logic core_reset_req_q;
    logic [3:0] core_reset_hold_q;
    logic core_reset_req_brd;
    logic core_reset_ack_q;
    logic core_reset_ack_core;

    always #(core_half_ps[chip] * 1ps) core_clk[chip] = ~core_clk[chip];

    // Cross the core reset as the core does
    // The request stays up until the board side has acknowledged it and the
    // core has run for 16 cycles.
    reset_sync u_bist_reset_sync (
      .clk       (core_clk[chip]),
      .rst_n_in  (core_rst_n_pin[chip]),
      .test_mode (1'b0),
      .rst_n_out (bist_rst_n)
    );

    reset_sync u_run_reset_sync (
      .clk       (core_clk[chip]),
      .rst_n_in  (bist_rst_n),
      .test_mode (1'b0),
      .rst_n_out (core_rst_n[chip])
    );

    always_ff @(posedge core_clk[chip] or negedge core_rst_n[chip]) begin
      if (!core_rst_n[chip]) begin
        core_running_q <= 1'b0;
        core_reset_req_q <= 1'b1;
        core_reset_hold_q <= '0;
      end else begin
        core_running_q <= 1'b1;
        if (core_reset_hold_q != 4'd15) begin
          core_reset_hold_q <= core_reset_hold_q + 4'd1;
        end
        if (core_reset_hold_q == 4'd15 && core_reset_ack_core) begin
          core_reset_req_q <= 1'b0;
        end
      end
    end

    sync_cell u_core_ready_sync (
      .clk   (brd_clk),
      .rst_n (brd_rst_n),
      .d     (core_running_q),
      .q     (core_ready_brd)
    );

    sync_cell u_core_reset_req_sync (
      .clk   (brd_clk),
      .rst_n (brd_rst_n),
      .d     (core_reset_req_q),
      .q     (core_reset_req_brd)
    );

    always_ff @(posedge brd_clk or negedge brd_rst_n) begin
      if (!brd_rst_n) begin
        core_reset_ack_q <= 1'b0;
      end else begin
        core_reset_ack_q <= core_reset_req_brd;
      end
    end

    sync_cell u_core_reset_ack_sync (
      .clk   (core_clk[chip]),
      .rst_n (core_rst_n[chip]),
      .d     (core_reset_ack_q),
      .q     (core_reset_ack_core)
    );

    assign core_in_reset_brd[chip] = !core_ready_brd || core_reset_req_brd;
    assign core_reset_seen[chip] = core_reset_req_brd;
    assign core_reset_held[chip] = core_reset_req_q;

    // Keep the configuration last handed to the core, as its sequencer does
    always_ff @(posedge core_clk[chip] or negedge core_rst_n[chip]) begin
      if (!core_rst_n[chip]) begin
        core_config[chip] <= {12'd3780, 1'b1, 8'd32, 3'd2};
      end else if (cmd_valid[chip] && cmd_kind[chip] == 2'd0) begin
        core_config[chip] <= {cmd_data[chip][11:0], cmd_data[chip][12], cmd_data[chip][20:13],
                              cmd_data[chip][23:21]};
      end
    end

    register_ring dut (
      .brd_clk            (brd_clk),
      .brd_rst_n          (brd_rst_n),
      .test_enable        (test_enable),
      .ring_in            (chip == 0 ? host_out : ring_link[0]),
      .ring_en            (ring_en),
      .ring_out           (ring_link[chip]),
      .core_clk           (core_clk[chip]),
      .core_rst_n         (core_rst_n[chip]),
      .core_in_reset_brd  (core_in_reset_brd[chip]),
      .core_reset_seen    (core_reset_seen[chip]),
      .core_reset_held    (core_reset_held[chip]),
      .cmd_valid          (cmd_valid[chip]),
      .cmd_kind           (cmd_kind[chip]),
      .cmd_data           (cmd_data[chip]),
      .status_locked      (status_locked[chip]),
      .status_table_state (status_table_state[chip]),
      .status_table_words (status_table_words[chip]),
      .status_lock_losses (status_lock_losses[chip]),
      .status_dropped     (status_dropped[chip]),
      .status_skipped     (status_skipped[chip]),
      .status_frames      (status_frames[chip]),
      .status_body_len    (core_config[chip][23:12]),
      .status_enable      (core_config[chip][11]),
      .status_thr_mult    (core_config[chip][10:3]),
      .status_alpha       (core_config[chip][2:0]),
      .padded_count       (padded_count[chip])
    );

    // Collect commands handed to the core
    always @(posedge core_clk[chip]) begin
      if (cmd_valid[chip]) begin
        received[chip].push_back({cmd_kind[chip], cmd_data[chip]});
      end
    end
  end

  assign host_in = ring_link[1];

  // Count the edges that pass chip 0's gates
  // The mirror gate must pass exactly the core edges on which the snapshot
  // request rises, and the status gate the board edges on which it is taken.
  int gate_edges [5];
  int mirror_rises = 0;
  int mirror_takes = 0;
  int core_edges_shifting = 0;
  int brd_edges_shifting = 0;

  always @(posedge g_chip[0].dut.config_clk) gate_edges[0]++;
  always @(posedge g_chip[0].dut.handover_clk) gate_edges[1]++;
  always @(posedge g_chip[0].dut.status_clk) gate_edges[2]++;
  always @(posedge g_chip[0].dut.command_clk) gate_edges[3]++;
  always @(posedge g_chip[0].dut.mirror_clk) gate_edges[4]++;
  always @(posedge g_chip[0].dut.mirror_req_q) mirror_rises++;
  always @(posedge g_chip[0].dut.mirror_ack_q) mirror_takes++;
  always @(posedge core_clk[0]) if (test_enable) core_edges_shifting++;
  always @(posedge brd_clk) if (test_enable) brd_edges_shifting++;

  task automatic check_idle_gates();
    int start [5];
    int rises_start;
    int takes_start;
    logic [11:0] body_len_held;
    logic [33:0] command_held;

    // Idle with the status inputs changing
    @(negedge brd_clk);
    start = gate_edges;
    rises_start = mirror_rises;
    takes_start = mirror_takes;
    body_len_held = g_chip[0].dut.body_len_q;
    command_held = {g_chip[0].dut.cmd_kind_q, g_chip[0].dut.cmd_data_q};
    repeat (200) begin
      @(negedge brd_clk);
      status_frames[0] = 16'($urandom);
      status_lock_losses[0] = 16'($urandom);
    end
    for (int gate = 0; gate < 4; gate++) begin
      if (gate != 2 && gate_edges[gate] != start[gate]) begin
        $display("ERROR: %0d edges passed idle ring gate %0d", gate_edges[gate] - start[gate], gate);
        errors++;
      end
    end
    if (gate_edges[2] - start[2] != mirror_takes - takes_start) begin
      $display("ERROR: status gate passed %0d edges for %0d snapshots taken", gate_edges[2] - start[2],
               mirror_takes - takes_start);
      errors++;
    end
    if (gate_edges[4] - start[4] != mirror_rises - rises_start || mirror_rises == rises_start) begin
      $display("ERROR: mirror gate passed %0d edges for %0d snapshot requests", gate_edges[4] - start[4],
               mirror_rises - rises_start);
      errors++;
    end
    if (g_chip[0].dut.body_len_q !== body_len_held ||
        {g_chip[0].dut.cmd_kind_q, g_chip[0].dut.cmd_data_q} !== command_held) begin
      $display("ERROR: ring registers changed behind a closed gate");
      errors++;
    end

    // Open every gate with test_enable
    start = gate_edges;
    core_edges_shifting = 0;
    brd_edges_shifting = 0;
    test_enable = 1'b1;
    repeat (10) @(negedge brd_clk);
    test_enable = 1'b0;
    for (int gate = 0; gate < 5; gate++) begin
      int want;
      want = gate < 3 ? brd_edges_shifting : core_edges_shifting;
      if (gate_edges[gate] - start[gate] != want) begin
        $display("ERROR: ring gate %0d passed %0d of %0d edges with test_enable high", gate,
                 gate_edges[gate] - start[gate], want);
        errors++;
      end
    end
    $display("idle ring gates held for 200 board cycles, %0d snapshots; open with test_enable",
             mirror_takes - takes_start);
  endtask

  function automatic logic [39:0] command(input logic write, input logic [6:0] address,
                                          input logic [31:0] data);
    return {write, address, data};
  endfunction

  function automatic logic [31:0] config_word(input logic [11:0] body_len, input logic enable,
                                              input logic [7:0] thr_mult, input logic [2:0] alpha);
    return {8'd0, alpha, thr_mult, enable, body_len};
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR: %s: read %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // Shift one command into each chip and return what each chip held
  // The far chip's command goes first. Bits change on the falling edge.
  task automatic transfer(input logic [39:0] to_chip0, input logic [39:0] to_chip1,
                          output logic [39:0] from_chip0, output logic [39:0] from_chip1);
    logic [79:0] outgoing;
    logic [79:0] incoming;
    outgoing = {to_chip1, to_chip0};
    for (int bit_index = 79; bit_index >= 0; bit_index--) begin
      @(negedge brd_clk);
      ring_en = 1'b1;
      host_out = outgoing[bit_index];
      incoming[bit_index] = host_in;
    end
    @(negedge brd_clk);
    ring_en = 1'b0;
    host_out = 1'b0;
    @(negedge brd_clk);
    from_chip1 = incoming[79:40];
    from_chip0 = incoming[39:0];
  endtask

  // Execute on one chip and read the result back with a second pass
  task automatic access(input int chip, input logic write, input logic [6:0] address,
                        input logic [31:0] data, output logic [31:0] value);
    logic [39:0] idle;
    logic [39:0] response0;
    logic [39:0] response1;
    idle = command(1'b0, ADDR_ID, 32'd0);
    if (chip == 0) begin
      transfer(command(write, address, data), idle, response0, response1);
    end else begin
      transfer(idle, command(write, address, data), response0, response1);
    end
    transfer(idle, idle, response0, response1);
    if (chip == 0) begin
      value = response0[31:0];
      check("response address", 32'(response0[38:32]), 32'(address));
    end else begin
      value = response1[31:0];
      check("response address", 32'(response1[38:32]), 32'(address));
    end
  endtask

  task automatic expect_commands(input int chip, input logic [33:0] expected [$]);
    if (received[chip].size() != expected.size()) begin
      $display("ERROR: chip %0d: %0d commands reached the core, expected %0d", chip,
               received[chip].size(), expected.size());
      errors++;
    end else begin
      foreach (expected[i]) begin
        if (received[chip][i] !== expected[i]) begin
          $display("ERROR: chip %0d: command %0d is %h, expected %h", chip, i,
                   received[chip][i], expected[i]);
          errors++;
        end
      end
    end
    received[chip].delete();
  endtask

  task automatic wait_idle(input int chip);
    repeat (400) begin
      @(negedge brd_clk);
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [39:0] response0;
    logic [39:0] response1;
    logic [33:0] none [$];
    int start_cycle;
    int busy_cycles;

    core_half_ps[0] = 4134;
    core_half_ps[1] = 3000 + $urandom_range(20000);
    $display("clocks: core 0 %0d ps, core 1 %0d ps", 2 * core_half_ps[0], 2 * core_half_ps[1]);
    for (int chip = 0; chip < 2; chip++) begin
      status_table_state[chip] = '0;
      status_table_words[chip] = '0;
      status_lock_losses[chip] = '0;
      status_dropped[chip] = '0;
      status_skipped[chip] = '0;
      status_frames[chip] = '0;
      padded_count[chip] = '0;
    end

    // Leave reset and shift at the first edge
    #200ns;
    core_rst_n_pin = 2'b11;
    #400ns;
    @(negedge brd_clk);
    brd_rst_n = 1'b1;
    $display("read defaults");
    access(0, 1'b0, ADDR_ID, 32'd0, value);
    check("chip 0 ID", value, 32'hCE57_0001);
    access(1, 1'b0, ADDR_ID, 32'd0, value);
    check("chip 1 ID", value, 32'hCE57_0001);
    access(0, 1'b0, ADDR_CONFIG, 32'd0, value);
    check("CONFIG reset", value, 32'h0001_0EC4);
    access(1, 1'b0, ADDR_TRACKER, 32'd0, value);
    check("TRACKER reset", value, 32'h0000_0220);
    access(0, 1'b0, ADDR_STATUS, 32'd0, value);
    check("STATUS reset", value, 32'h0);
    received[0].delete();
    received[1].delete();

    // Write both chips in one pass
    $display("write CONFIG on both chips in one pass");
    transfer(command(1'b1, ADDR_CONFIG, 32'h0000_0800), command(1'b1, ADDR_CONFIG, 32'h0001_0064),
             response0, response1);
    transfer(command(1'b0, ADDR_ID, 32'd0), command(1'b0, ADDR_ID, 32'd0), response0, response1);
    check("chip 0 CONFIG after write", response0[31:0], 32'h0000_0800);
    check("chip 1 CONFIG clamped", response1[31:0], 32'h0001_0800);
    check("chip 0 response", 32'(response0[39:32]), 32'h01);
    check("chip 1 response", 32'(response1[39:32]), 32'h01);
    wait_idle(1);
    expect_commands(0, '{{2'd0, config_word(12'd2048, 1'b0, 8'd32, 3'd2)}});
    expect_commands(1, '{{2'd0, config_word(12'd2048, 1'b1, 8'd32, 3'd2)}});

    // Hand over each command kind
    $display("hand over TRACKER and the table commands");
    access(0, 1'b1, ADDR_TRACKER, 32'hFFFF_F5A7, value);
    check("TRACKER after write", value, 32'h0000_05A7);
    access(0, 1'b1, ADDR_TABLE_CONTROL, 32'h1, value);
    access(0, 1'b1, ADDR_TABLE_DATA, 32'h1234_ABCD, value);
    check("TABLE_DATA reads 0", value, 32'h0);
    access(0, 1'b1, ADDR_TABLE_CONTROL, 32'h2, value);
    access(0, 1'b1, ADDR_TABLE_CONTROL, 32'h0, value);
    wait_idle(0);
    expect_commands(0, '{{2'd0, config_word(12'd2048, 1'b0, 8'hA7, 3'd5)},
                         {2'd1, 32'd0}, {2'd3, 32'h1234_ABCD}, {2'd2, 32'd0}});
    expect_commands(1, none);

    // Ignore writes to read-only and unused addresses
    $display("write read-only and unused addresses");
    access(1, 1'b1, ADDR_ID, 32'h0, value);
    check("ID after write", value, 32'hCE57_0001);
    access(1, 1'b1, 7'h0B, 32'hFFFF_FFFF, value);
    check("unused address", value, 32'h0);
    access(1, 1'b1, 7'h7F, 32'hFFFF_FFFF, value);
    check("unused address", value, 32'h0);
    access(1, 1'b1, ADDR_LOCK_LOSSES, 32'hFFFF_FFFF, value);
    check("LOCK_LOSSES after write", value, 32'h0);

    // Measure the hand-over time
    $display("measure the hand-over");
    fork
      access(0, 1'b1, ADDR_CONFIG, 32'h0001_0900, value);
      begin
        @(posedge tb_register_ring.g_chip[0].dut.handover_busy);
        start_cycle = brd_cycle;
        @(negedge tb_register_ring.g_chip[0].dut.handover_busy);
        busy_cycles = brd_cycle - start_cycle + 1;
      end
    join
    $display("FIGURE handover_brd_cycles %0d", busy_cycles);
    if (busy_cycles > 10) begin
      $display("ERROR: hand-over took %0d brd_clk cycles", busy_cycles);
      errors++;
    end
    wait_idle(0);
    received[0].delete();

    // Drop a write while the hand-over is busy
    $display("drop a write while busy");
    core_half_ps[1] = 10_000_000;
    access(1, 1'b1, ADDR_TRACKER, 32'h0000_0310, value);
    access(1, 1'b1, ADDR_CONFIG, 32'h0000_0A00, value);
    check("CONFIG of dropped write", value, 32'h0001_0800);
    access(1, 1'b0, ADDR_STATUS, 32'd0, value);
    check("STATUS dropped and busy", value & 32'hC, 32'hC);
    access(1, 1'b1, ADDR_STATUS, 32'h0000_0008, value);
    check("STATUS cleared", value & 32'h8, 32'h0);
    repeat (30) @(posedge core_clk[1]);
    core_half_ps[1] = 5000;
    wait_idle(1);
    expect_commands(1, '{{2'd0, config_word(12'd2048, 1'b1, 8'h10, 3'd3)}});
    access(1, 1'b0, ADDR_STATUS, 32'd0, value);
    check("STATUS idle", value, 32'h0);

    // Drop a write while the core is in reset, then resend on release
    $display("drop a write during core reset, resend after it");
    core_rst_n_pin[0] = 1'b0;
    access(0, 1'b1, ADDR_TABLE_DATA, 32'h5555_5555, value);
    access(0, 1'b1, ADDR_CONFIG, 32'h0001_0FFF, value);
    check("CONFIG kept in core reset", value, 32'h0001_0900);
    access(0, 1'b0, ADDR_STATUS, 32'd0, value);
    check("STATUS in core reset", value, 32'h0000_000A);
    expect_commands(0, none);

    // Release so that a ring write lands on the first edge after the core leaves reset
    // The board side sees the core out of reset about four edges after the
    // pin rises, once the core's reset request has been acknowledged.
    fork
      transfer(command(1'b1, ADDR_TABLE_CONTROL, 32'h1), command(1'b0, ADDR_ID, 32'd0),
               response0, response1);
      begin
        repeat (77) @(negedge brd_clk);
        core_rst_n_pin[0] = 1'b1;
      end
    join
    if (execute_edge != last_reset_edge + 1) begin
      $display("ERROR: the write executed %0d edges after the last edge in core reset, expected 1",
               execute_edge - last_reset_edge);
      errors++;
    end
    if (tb_register_ring.g_chip[0].dut.handover_kind_q !== 2'd1) begin
      $display("ERROR: ring write not taken on the first edge after the core reset");
      errors++;
    end
    wait_idle(0);
    expect_commands(0, '{{2'd1, 32'd0}, {2'd0, config_word(12'd2304, 1'b1, 8'hA7, 3'd5)}});
    access(0, 1'b1, ADDR_STATUS, 32'h0000_0008, value);
    check("STATUS cleared", value, 32'h0);

    // Reset the core in mid-hand-over
    $display("reset the core during a hand-over");
    core_half_ps[0] = 5_000_000;
    access(0, 1'b1, ADDR_TRACKER, 32'h0000_0140, value);
    core_rst_n_pin[0] = 1'b0;
    #3us;
    core_half_ps[0] = 4134;
    core_rst_n_pin[0] = 1'b1;
    wait_idle(0);
    expect_commands(0, '{{2'd0, config_word(12'd2304, 1'b1, 8'h40, 3'd1)}});
    access(0, 1'b1, ADDR_TABLE_CONTROL, 32'h1, value);
    wait_idle(0);
    expect_commands(0, '{{2'd1, 32'd0}});

    // Mirror the core status within 32 cycles
    $display("mirror the status");
    fork
      transfer(command(1'b0, ADDR_LOCK_LOSSES, 32'd0), command(1'b0, ADDR_FRAMES, 32'd0),
               response0, response1);
      begin
        repeat (48) @(negedge brd_clk);
        @(posedge core_clk[0]);
        status_lock_losses[0] <= 16'hBEEF;
        status_locked[0] <= 1'b1;
        status_table_state[0] <= 2'd3;
        status_table_words[0] <= 9'd256;
        status_dropped[0] <= 16'd7;
        status_skipped[0] <= 16'd9;
        @(posedge core_clk[1]);
        status_frames[1] <= 16'hF00D;
        status_dropped[1] <= 16'h0102;
        padded_count[1] = 16'd3;
      end
    join
    transfer(command(1'b0, ADDR_STATUS, 32'd0), command(1'b0, ADDR_PADDED, 32'd0),
             response0, response1);
    check("LOCK_LOSSES within 32 cycles", response0[31:0], 32'hBEEF);
    check("FRAMES within 32 cycles", response1[31:0], 32'hF00D);
    transfer(command(1'b0, ADDR_TABLE_CONTROL, 32'd0), command(1'b0, ADDR_DROPPED, 32'd0),
             response0, response1);
    check("STATUS locked", response0[31:0], 32'h1);
    check("PADDED", response1[31:0], 32'h3);
    transfer(command(1'b0, ADDR_DROPPED, 32'd0), command(1'b0, ADDR_ID, 32'd0),
             response0, response1);
    check("TABLE_CONTROL state and words", response0[31:0], {21'd0, 9'd256, 2'd3});
    check("chip 1 DROPPED", response1[31:0], 32'h0102);
    transfer(command(1'b0, ADDR_SKIPPED, 32'd0), command(1'b0, ADDR_ID, 32'd0),
             response0, response1);
    check("DROPPED", response0[31:0], 32'd7);
    transfer(command(1'b0, ADDR_ID, 32'd0), command(1'b0, ADDR_ID, 32'd0), response0, response1);
    check("SKIPPED", response0[31:0], 32'd9);

    // Clear the copy while the core is in reset
    core_rst_n_pin[0] = 1'b0;
    access(0, 1'b0, ADDR_LOCK_LOSSES, 32'd0, value);
    check("LOCK_LOSSES in core reset", value, 32'h0);
    core_rst_n_pin[0] = 1'b1;
    wait_idle(0);
    access(0, 1'b0, ADDR_LOCK_LOSSES, 32'd0, value);
    check("LOCK_LOSSES after core reset", value, 32'hBEEF);
    received[0].delete();

    // Reset the board side in mid-hand-over
    // The hand-over completes, and the ring reads back what the core holds.
    $display("reset the board side during a hand-over and shift at once");
    core_half_ps[0] = 5_000_000;
    access(0, 1'b1, ADDR_TRACKER, 32'h0000_0733, value);
    if (tb_register_ring.g_chip[0].dut.handover_req_q !== 1'b1) begin
      $display("ERROR: hand-over already done before the board reset");
      errors++;
    end
    brd_rst_n = 1'b0;
    #1ns;
    if (tb_register_ring.g_chip[0].dut.handover_req_q !== 1'b1) begin
      $display("ERROR: board reset withdrew the hand-over");
      errors++;
    end
    #1us;
    core_half_ps[0] = 4134;
    #20us;
    fork
      access(0, 1'b0, ADDR_TRACKER, 32'd0, value);
      begin
        @(negedge brd_clk);
        brd_rst_n = 1'b1;
      end
    join
    check("TRACKER after board reset", value, 32'h0000_0733);
    access(0, 1'b0, ADDR_CONFIG, 32'd0, value);
    check("CONFIG after board reset", value, 32'h0001_0900);
    access(0, 1'b1, ADDR_CONFIG, 32'h0000_0C00, value);
    check("CONFIG write after board reset", value, 32'h0000_0C00);
    access(0, 1'b0, ADDR_STATUS, 32'd0, value);
    check("STATUS after board reset", value, 32'h1);
    wait_idle(0);
    expect_commands(0, '{{2'd0, config_word(12'd2304, 1'b1, 8'h33, 3'd7)},
                         {2'd0, config_word(12'd3072, 1'b0, 8'h33, 3'd7)}});
    access(1, 1'b0, ADDR_DROPPED, 32'd0, value);
    check("chip 1 DROPPED after board reset", value, 32'h0102);

    // Complete a write with a one-cycle shift
    // A read of address 41h leaves {0, 41h, 0} in chip 0's shift register, so
    // one more bit of 1 turns it into a write of 1 to TRACKER. The execute edge
    // then follows a single shifted cycle, the shortest the gates must cover.
    $display("complete a write with a one-cycle shift");
    wait_idle(0);
    received[0].delete();
    received[1].delete();
    transfer(command(1'b0, 7'h41, 32'd0), command(1'b0, ADDR_ID, 32'd0), response0, response1);
    @(negedge brd_clk);
    ring_en = 1'b1;
    host_out = 1'b1;
    @(negedge brd_clk);
    ring_en = 1'b0;
    host_out = 1'b0;
    wait_idle(0);
    if (received[0].size() != 1 || received[0][0][33:32] !== 2'd0 || received[0][0][23:13] !== {3'd0, 8'd1}) begin
      $display("ERROR: chip 0: %0d commands after the one-cycle shift, first %h, expected thr_mult 1 and alpha 0",
               received[0].size(), received[0].size() > 0 ? received[0][0] : 34'd0);
      errors++;
    end
    received[0].delete();
    expect_commands(1, none);
    access(0, 1'b0, ADDR_TRACKER, 32'd0, value);
    check("TRACKER after a one-cycle shift", value, 32'h0000_0001);

    $display("clock gates of an idle ring");
    wait_idle(0);
    check_idle_gates();

    if (errors != 0) begin
      $fatal(1, "FAIL tb_register_ring: %0d errors", errors);
    end
    $display("PASS tb_register_ring");
    $finish;
  end

endmodule

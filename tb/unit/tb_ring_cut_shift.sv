// Board reset cutting a ring shift

`timescale 1ns / 1ps

module tb_ring_cut_shift;

  localparam int BRD_HALF_PS = 33069;
  localparam int BRD_PERIOD_PS = 2 * BRD_HALF_PS;
  localparam int CORE_HALF_PS = 4134;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_TRACKER = 7'h02;
  localparam logic [6:0] ADDR_TABLE_CONTROL = 7'h03;
  localparam logic [6:0] ADDR_TABLE_DATA = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [31:0] TABLE_LOADED = 32'h0000_0403;
  localparam int PRELOADS = 5;
  localparam int POSITIONS = 3;
  localparam int WIDTHS = 2;
  localparam int SHOWN_ERRORS = 6;
  localparam int RING_VALID_PS = 26000;
  localparam int HOST_DRIVE_PS = 20000;
  localparam int HOST_STOP_PS = 1000;

  // A command that executes less than this after the pad of brd_rst_n falls
  // is either taken once or lost, and one that executes later is lost
  localparam int FALL_WINDOW_PS = 2500;

  // CONFIG and TRACKER before each cut, as they read back, and the TRACKER write
  // With the write of 0x7FF, TRACKER 0x440 makes a cut after 33 bits a CONFIG
  // write, 0x410 after 29 bits a TRACKER write and after 35 a table word, and
  // 0x041 after 33 bits a table start. The write of 0x77F turns the last into
  // a table commit.
  localparam logic [31:0] PRELOAD_CONFIG [PRELOADS] = '{32'h0001_0800, 32'h0001_0800, 32'h0001_0800,
                                                        32'h0001_0800, 32'h0000_0EC4};
  localparam logic [31:0] PRELOAD_TRACKER [PRELOADS] = '{32'h0000_0440, 32'h0000_0410, 32'h0000_0041,
                                                         32'h0000_0041, 32'h0000_0220};
  localparam logic [31:0] WRITE_TRACKER [PRELOADS] = '{32'h0000_07FF, 32'h0000_07FF, 32'h0000_07FF,
                                                       32'h0000_077F, 32'h0000_07FF};
  localparam string POSITION_NAME [POSITIONS] = '{"early", "mid", "late"};
  localparam string WIDTH_NAME [WIDTHS] = '{"short", "long"};
  localparam string KIND_NAME [4] = '{"config", "start", "commit", "word"};

  logic brd_clk = 1'b0;
  logic core_clk = 1'b0;
  logic brd_rst_pad_n = 1'b0;
  logic core_rst_pad_n = 1'b0;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;

  int errors = 0;
  int core_phase_ps = 0;
  bit late_reset = 1'b0;

  always #(BRD_HALF_PS * 1ps) brd_clk = ~brd_clk;

  initial begin
    if ($test$plusargs("random_phase")) begin
      core_phase_ps = $urandom_range(2 * CORE_HALF_PS - 1);
    end
    #(core_phase_ps * 1ps);
    forever #(CORE_HALF_PS * 1ps) core_clk = ~core_clk;
  end

  // Make the resets as estimator_core does
  logic bist_rst_n;
  logic run_rst_n;
  logic brd_sync_rst_n;
  logic brd_edge_rst_n;
  logic brd_edge_sync_d;
  int brd_edges = 0;
  int brd_late_edge = -1;
  realtime brd_edge_time = 0.0;

  reset_sync u_bist_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (bist_rst_n)
  );

  reset_sync u_run_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (bist_rst_n),
    .test_mode (1'b0),
    .rst_n_out (run_rst_n)
  );

  reset_sync u_brd_reset_sync (
    .clk       (brd_clk),
    .rst_n_in  (brd_rst_pad_n),
    .test_mode (1'b0),
    .rst_n_out (brd_sync_rst_n)
  );

  // Let the second synchronizer settle late on request
  // With +late_reset a fall that comes less than FALL_WINDOW_PS before a
  // brd_clk edge is first sampled at the edge after it, as the routed
  // synchronizer may do inside its aperture. The mark holds the input high
  // through the first edge only. Any other fall is sampled at the first edge
  // after it, as without the switch.
  always @(posedge brd_clk) begin
    brd_edges <= brd_edges + 1;
    brd_edge_time <= $realtime;
  end

  always @(negedge brd_sync_rst_n) begin
    if (late_reset && int'((brd_edge_time - $realtime) * 1000.0) + BRD_PERIOD_PS < FALL_WINDOW_PS) begin
      brd_late_edge = brd_edges;
    end
  end

  assign brd_edge_sync_d = brd_sync_rst_n | (brd_edges == brd_late_edge);

  sync_cell u_brd_edge_reset_sync (
    .clk   (brd_clk),
    .rst_n (1'b1),
    .d     (brd_edge_sync_d),
    .q     (brd_edge_rst_n)
  );

  // Hold every core reset until the board side has seen it
  logic core_running_q;
  logic core_ready_brd;
  logic core_reset_req_q;
  logic [3:0] core_reset_hold_q;
  logic core_reset_req_brd;
  logic core_reset_ack_q;
  logic core_reset_ack_core;
  logic core_in_reset_brd;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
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
    .rst_n (brd_edge_rst_n),
    .d     (core_running_q),
    .q     (core_ready_brd)
  );

  sync_cell u_core_reset_req_sync (
    .clk   (brd_clk),
    .rst_n (brd_edge_rst_n),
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

  // Keep the configuration and table state of the core
  // The core is never locked here, so a requested load begins at once.
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] cmd_data;
  logic [23:0] core_config;
  logic [1:0]  table_state;
  logic [8:0]  table_words;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_config <= {12'd3780, 1'b1, 8'd32, 3'd2};
      table_state <= 2'd0;
      table_words <= '0;
    end else begin
      if (table_state == 2'd1) begin
        table_state <= 2'd2;
      end
      if (cmd_valid) begin
        case (cmd_kind)
          2'd0: begin
            core_config <= {cmd_data[11:0], cmd_data[12], cmd_data[20:13], cmd_data[23:21]};
          end
          2'd1: begin
            table_state <= 2'd1;
            table_words <= '0;
          end
          2'd2: begin
            if (table_state == 2'd2) begin
              table_state <= (table_words == 9'd256) ? 2'd3 : 2'd0;
            end
          end
          default: begin
            if (table_state == 2'd2 && table_words != 9'd511) begin
              table_words <= table_words + 9'd1;
            end
          end
        endcase
      end
    end
  end

  register_ring dut (
    .brd_clk            (brd_clk),
    .brd_rst_n          (brd_edge_rst_n),
    .test_enable        (1'b0),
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
    .status_locked      (1'b0),
    .status_table_state (table_state),
    .status_table_words (table_words),
    .status_lock_losses (16'd0),
    .status_dropped     (16'd0),
    .status_skipped     (16'd0),
    .status_frames      (16'd0),
    .status_body_len    (core_config[23:12]),
    .status_enable      (core_config[11]),
    .status_thr_mult    (core_config[10:3]),
    .status_alpha       (core_config[2:0]),
    .padded_count       (16'd0)
  );

  // Collect what is handed to the core
  logic [33:0] received [$];

  always @(posedge core_clk) begin
    if (cmd_valid) begin
      received.push_back({cmd_kind, cmd_data});
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR %0t: %s", $time, message);
    end else if (errors == SHOWN_ERRORS + 1) begin
      $display("ERROR: further errors are counted but not shown");
    end
  endtask

  // Shift one command in and execute it, returning what the ring held before
  task automatic transfer(input logic [39:0] command, output logic [39:0] held);
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      @(negedge brd_clk);
      ring_en = 1'b1;
      ring_in = command[bit_index];
      held[bit_index] = ring_out;
    end
    @(negedge brd_clk);
    ring_en = 1'b0;
    ring_in = 1'b0;
    @(negedge brd_clk);
  endtask

  // Execute a command and shift its result out with a read of ID
  task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    logic [39:0] held;
    transfer({write, address, data}, held);
    transfer({1'b0, ADDR_ID, 32'd0}, held);
    if (held[38:32] != address) begin
      fail($sformatf("response to address %h carries address %h", address, held[38:32]));
    end
    value = held[31:0];
  endtask

  // Read STATUS until bits 1 and 2 are clear
  task automatic wait_ring_idle(input string after, output logic [31:0] value);
    for (int poll = 0; poll < 40; poll++) begin
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value[2:1] == 2'b00) begin
        return;
      end
    end
    fail($sformatf("STATUS reads %h long after %s", value, after));
  endtask

  // Write CONFIG and TRACKER and wait until the core holds them
  task automatic write_preload(input int preload);
    logic [31:0] value;
    access(1'b1, ADDR_CONFIG, PRELOAD_CONFIG[preload], value);
    wait_ring_idle("the CONFIG write", value);
    access(1'b1, ADDR_TRACKER, PRELOAD_TRACKER[preload], value);
    wait_ring_idle("the TRACKER write", value);
    if (core_config != {PRELOAD_CONFIG[preload][11:0], PRELOAD_CONFIG[preload][16], PRELOAD_TRACKER[preload][7:0],
                        PRELOAD_TRACKER[preload][10:8]}) begin
      fail($sformatf("the core holds %h after the preload writes", core_config));
    end
  endtask

  // Load a whole reciprocal table through the ring
  task automatic load_table();
    logic [31:0] value;
    logic [39:0] held;
    access(1'b1, ADDR_TABLE_CONTROL, 32'h1, value);
    wait_ring_idle("the table start", value);
    for (int word = 0; word < 256; word++) begin
      transfer({1'b1, ADDR_TABLE_DATA, 32'(word)}, held);
    end
    access(1'b1, ADDR_TABLE_CONTROL, 32'h2, value);
    wait_ring_idle("the table commit", value);
    access(1'b0, ADDR_TABLE_CONTROL, 32'd0, value);
    if (value != TABLE_LOADED) begin
      fail($sformatf("TABLE_CONTROL reads %h after a full load, expected %h", value, TABLE_LOADED));
    end
  endtask

  // Pick the pad's fall after the last shift edge, and its width
  function automatic int fall_delay_ps(input int position);
    case (position)
      0: return $urandom_range(10000, 3000);
      1: return $urandom_range(38000, 28000);
      default: return $urandom_range(BRD_PERIOD_PS - 500, BRD_PERIOD_PS - 6000);
    endcase
  endfunction

  function automatic int width_ps(input int width);
    if (width == 0) begin
      return $urandom_range(45000, 35000);
    end
    return $urandom_range(6 * BRD_PERIOD_PS, 4 * BRD_PERIOD_PS);
  endfunction

  // Read TRACKER, then cut the TRACKER write that follows after some bits
  // The read leaves {0, TRACKER, value} in the register, and the write's
  // first bits shift in behind it. The host's own reset arrives with the pad's
  // fall and lowers ring_en for the next edge that the pin timing still
  // allows, so a fall late in the period lets one more bit shift in. After all
  // 40 bits the pad falls before the edge that would execute the write.
  int whole_taken = 0;
  int whole_lost = 0;
  int window_executed = 0;
  int window_taken = 0;
  int window_lost = 0;
  logic [31:0] last_config;
  logic [31:0] last_tracker;
  logic [31:0] last_table;

  task automatic cut_shift(input int preload, input int bits, input int position, input int width, output bit failed,
                           output string outcome);
    logic [39:0] read_back;
    logic [39:0] write_command;
    logic [39:0] cut_command;
    logic [31:0] status;
    logic [31:0] config_value;
    logic [31:0] tracker_value;
    logic [31:0] table_value;
    int fall_ps;
    int low_ps;
    int received_before;
    int handed;
    int shifted;
    int since_fall_ps;
    bit host_stopped;
    bit in_window;
    realtime fall_time;
    realtime execute_time;
    string label;

    read_back = {1'b0, ADDR_TRACKER, PRELOAD_TRACKER[preload]};
    write_command = {1'b1, ADDR_TRACKER, WRITE_TRACKER[preload]};
    fall_ps = fall_delay_ps(position);
    low_ps = width_ps(width);
    label = $sformatf("TRACKER %h, write of %h cut after %0d bits, pad low %0d ps after the last edge for %0d ps",
                      PRELOAD_TRACKER[preload], WRITE_TRACKER[preload], bits, fall_ps, low_ps);
    failed = 1'b0;
    outcome = $sformatf(" %0d", bits);
    received_before = received.size();

    // Read TRACKER back to back with the shift that is cut
    for (int bit_index = 39; bit_index >= 0; bit_index--) begin
      @(negedge brd_clk);
      ring_en = 1'b1;
      ring_in = read_back[bit_index];
    end
    @(negedge brd_clk);
    ring_en = 1'b0;
    ring_in = 1'b0;
    for (int bit_index = 39; bit_index >= 40 - bits; bit_index--) begin
      @(negedge brd_clk);
      if (ring_out !== read_back[bit_index]) begin
        fail($sformatf("%s: read-back bit %0d is %b, expected %b", label, bit_index, ring_out,
                       read_back[bit_index]));
      end
      ring_en = 1'b1;
      ring_in = write_command[bit_index];
    end
    @(posedge brd_clk);

    // Pulse the pad and stop the host
    // The host drives its next bit before RING_VALID_PS, the latest that the
    // pins allow after an edge. A reset that arrives later can lower ring_en
    // only after the next edge.
    host_stopped = 1'b0;
    shifted = bits;
    fork
      begin
        #(fall_ps * 1ps);
        brd_rst_pad_n = 1'b0;
        fall_time = $realtime;
        #(low_ps * 1ps);
        brd_rst_pad_n = 1'b1;
      end
      begin
        #(HOST_DRIVE_PS * 1ps);
        if (!host_stopped) begin
          ring_en = bits < 40;
          ring_in = bits < 40 ? write_command[39 - bits] : 1'b0;
        end
      end
      begin
        #(fall_ps * 1ps);
        host_stopped = 1'b1;
        if (fall_ps > RING_VALID_PS) begin
          @(posedge brd_clk);
          #(HOST_STOP_PS * 1ps);
        end
        ring_en = 1'b0;
        ring_in = 1'b0;
      end

      // Find the edge that executes the cut command
      begin
        @(posedge brd_clk);
        while (ring_en) begin
          shifted++;
          @(posedge brd_clk);
        end
        execute_time = $realtime;
      end
    join
    cut_command = shifted >= 40 ? write_command : (read_back << shifted) | 40'(write_command >> (40 - shifted));
    since_fall_ps = int'((execute_time - fall_time) * 1000.0);
    in_window = since_fall_ps < FALL_WINDOW_PS;
    if (in_window) begin
      window_executed++;
    end

    // Read the registers once the status copy has reloaded them
    repeat (6) @(negedge brd_clk);
    wait_ring_idle(label, status);
    access(1'b0, ADDR_CONFIG, 32'd0, config_value);
    access(1'b0, ADDR_TRACKER, 32'd0, tracker_value);
    access(1'b0, ADDR_TABLE_CONTROL, 32'd0, table_value);
    repeat (20) @(posedge core_clk);
    handed = received.size() - received_before;
    last_config = config_value;
    last_tracker = tracker_value;
    last_table = table_value;

    // Accept a command lost, or a whole one taken once inside the window
    // A cut of fewer bits executes at least 40 ns after the fall, because the
    // host lowers ring_en no later than 26 ns into a period, so only the whole
    // write can be taken.
    if (in_window && bits == 40 && handed == 1 && received[received_before] ==
        {2'd0, 8'd0, WRITE_TRACKER[preload][10:0], PRELOAD_CONFIG[preload][16], PRELOAD_CONFIG[preload][11:0]} &&
        config_value == PRELOAD_CONFIG[preload] && tracker_value == WRITE_TRACKER[preload] &&
        table_value == TABLE_LOADED) begin
      whole_taken++;
      window_taken++;
    end else if (handed == 0 && config_value == PRELOAD_CONFIG[preload] &&
                 tracker_value == PRELOAD_TRACKER[preload] && table_value == TABLE_LOADED) begin
      if (bits == 40) begin
        whole_lost++;
      end
      if (in_window) begin
        window_lost++;
      end
    end else begin
      failed = 1'b1;
      for (int index = received_before; index < received.size(); index++) begin
        outcome = {outcome, " ", KIND_NAME[received[index][33:32]]};
      end
      fail($sformatf("%s: register held %h (write %0d, address %h, data %h), executed %0d ps after the fall, %0d hand-overs%s, then CONFIG %h, TRACKER %h, TABLE_CONTROL %h",
                     label, cut_command, cut_command[39], cut_command[38:32], cut_command[31:0], since_fall_ps,
                     handed, handed > 0 ? $sformatf(" (first kind %0d data %h)", received[received_before][33:32],
                                                    received[received_before][31:0]) : "",
                     config_value, tracker_value, table_value));
    end
    if (status[3]) begin
      fail($sformatf("%s: STATUS reads %h after the board reset", label, status));
    end
  endtask

  initial begin
    logic [31:0] value;
    int failed_bits [PRELOADS][POSITIONS][WIDTHS];
    string failed_list [PRELOADS][POSITIONS][WIDTHS];
    int total_failed;
    bit failed;
    string outcome;

    late_reset = $test$plusargs("late_reset");
    if (late_reset) begin
      $display("clocks: core_clk starts %0d ps after brd_clk, board reset settles late", core_phase_ps);
    end else begin
      $display("clocks: core_clk starts %0d ps after brd_clk", core_phase_ps);
    end
    #300ns;
    core_rst_pad_n = 1'b1;
    @(negedge brd_clk);
    brd_rst_pad_n = 1'b1;
    repeat (4) @(negedge brd_clk);
    wait_ring_idle("power-up", value);

    $display("load the table");
    load_table();

    // Sweep every cut for each preload, fall position and width
    total_failed = 0;
    for (int preload = 0; preload < PRELOADS; preload++) begin
      $display("preload CONFIG %h, TRACKER %h, then a TRACKER write of %h", PRELOAD_CONFIG[preload],
               PRELOAD_TRACKER[preload], WRITE_TRACKER[preload]);
      write_preload(preload);
      for (int position = 0; position < POSITIONS; position++) begin
        for (int width = 0; width < WIDTHS; width++) begin
          failed_bits[preload][position][width] = 0;
          failed_list[preload][position][width] = "";
          for (int bits = 0; bits <= 40; bits++) begin
            cut_shift(preload, bits, position, width, failed, outcome);
            if (failed && bits < 40) begin
              failed_bits[preload][position][width]++;
              failed_list[preload][position][width] = {failed_list[preload][position][width], outcome};
            end

            // Restore what a faulty cut changed
            if (last_table != TABLE_LOADED) begin
              load_table();
            end
            if (last_config != PRELOAD_CONFIG[preload] || last_tracker != PRELOAD_TRACKER[preload]) begin
              write_preload(preload);
            end
          end
          total_failed += failed_bits[preload][position][width];
          $display("  fall %s, pulse %s: %0d of 40 cuts fail%s", POSITION_NAME[position], WIDTH_NAME[width],
                   failed_bits[preload][position][width],
                   failed_bits[preload][position][width] > 0 ? {", bits", failed_list[preload][position][width]} : "");
        end
      end
    end
    $display("whole command at the cut: %0d taken once, %0d lost, %0d failed", whole_taken, whole_lost,
             PRELOADS * POSITIONS * WIDTHS - whole_taken - whole_lost);
    $display("executed less than %0d ps after the fall: %0d, %0d taken once, %0d lost", FALL_WINDOW_PS,
             window_executed, window_taken, window_lost);
    $display("cuts that failed: %0d of %0d", total_failed, PRELOADS * POSITIONS * WIDTHS * 40);

    if (errors != 0) begin
      $fatal(1, "FAIL tb_ring_cut_shift: %0d errors, %0d of %0d cuts fail", errors, total_failed,
             PRELOADS * POSITIONS * WIDTHS * 40);
    end
    $display("PASS tb_ring_cut_shift");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL tb_ring_cut_shift: timeout");
  end

endmodule

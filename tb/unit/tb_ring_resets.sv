// Register ring reset bench

`timescale 1ns / 1ps

module tb_ring_resets;

  localparam int BRD_HALF_PS = 33069;
  localparam int CORE_HALF_PS = 4134;
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_TRACKER = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_FRAMES = 7'h0A;
  localparam logic [31:0] HOST_CONFIG = 32'h0001_0800;
  localparam logic [31:0] HOST_TRACKER = 32'h0000_0328;
  localparam logic [31:0] RESET_CONFIG = 32'h0001_0EC4;
  localparam logic [31:0] RESET_TRACKER = 32'h0000_0220;
  localparam logic [15:0] CORE_FRAMES = 16'd5;

  logic brd_clk = 1'b0;
  logic core_clk = 1'b0;
  logic brd_rst_pad_n = 1'b0;
  logic core_rst_pad_n = 1'b0;
  logic ring_en = 1'b0;
  logic ring_in = 1'b0;
  logic ring_out;

  int errors = 0;
  int core_phase_ps = 0;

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
  logic board_rst_n;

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

  sync_cell u_brd_edge_reset_sync (
    .clk   (brd_clk),
    .rst_n (1'b1),
    .d     (brd_sync_rst_n),
    .q     (brd_edge_rst_n)
  );

  // Give the board side the reset of the ring under test
  // A ring with a hand-over reset port took the first synchronizer's output,
  // and its core reset the hand-over through a board synchronizer.
`ifdef RING_HANDOVER_RESET
  logic handover_rst_n;

  assign board_rst_n = brd_sync_rst_n;

  reset_sync u_handover_reset_sync (
    .clk       (brd_clk),
    .rst_n_in  (run_rst_n),
    .test_mode (1'b0),
    .rst_n_out (handover_rst_n)
  );
`else
  assign board_rst_n = brd_edge_rst_n;
`endif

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
    .rst_n (board_rst_n),
    .d     (core_running_q),
    .q     (core_ready_brd)
  );

  sync_cell u_core_reset_req_sync (
    .clk   (brd_clk),
    .rst_n (board_rst_n),
    .d     (core_reset_req_q),
    .q     (core_reset_req_brd)
  );

  always_ff @(posedge brd_clk or negedge board_rst_n) begin
    if (!board_rst_n) begin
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

  // Keep the configuration and status of the core
  // The configuration takes every CONFIG hand-over at once and returns to the
  // core's reset values on a core reset, as the sequencer's next values do.
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] cmd_data;
  logic [23:0] core_config;
  logic        core_locked;
  logic [15:0] core_frames;
  logic        lock_core = 1'b0;
  logic [31:0] last_config_data;
  int          config_handovers = 0;

  always_ff @(posedge core_clk or negedge run_rst_n) begin
    if (!run_rst_n) begin
      core_config <= {12'd3780, 1'b1, 8'd32, 3'd2};
      core_locked <= 1'b0;
      core_frames <= '0;
    end else begin
      if (cmd_valid && cmd_kind == 2'd0) begin
        core_config <= {cmd_data[11:0], cmd_data[12], cmd_data[20:13], cmd_data[23:21]};
      end
      core_locked <= lock_core;
      core_frames <= lock_core ? CORE_FRAMES : 16'd0;
    end
  end

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_kind == 2'd0) begin
      last_config_data = cmd_data;
      config_handovers++;
    end
  end

  register_ring dut (
    .brd_clk            (brd_clk),
    .brd_rst_n          (board_rst_n),
    .test_enable        (1'b0),
    .ring_in            (ring_in),
    .ring_en            (ring_en),
    .ring_out           (ring_out),
    .core_clk           (core_clk),
    .core_rst_n         (run_rst_n),
    .core_in_reset_brd  (core_in_reset_brd),
    .core_reset_seen    (core_reset_req_brd),
`ifdef RING_HANDOVER_RESET
    .handover_rst_n     (handover_rst_n),
`else
    .core_reset_held    (core_reset_req_q),
`endif
    .cmd_valid          (cmd_valid),
    .cmd_kind           (cmd_kind),
    .cmd_data           (cmd_data),
    .status_locked      (core_locked),
    .status_table_state (2'd0),
    .status_table_words (9'd0),
    .status_lock_losses (16'd0),
    .status_dropped     (16'd0),
    .status_skipped     (16'd0),
    .status_frames      (core_frames),
    .status_body_len    (core_config[23:12]),
    .status_enable      (core_config[11]),
    .status_thr_mult    (core_config[10:3]),
    .status_alpha       (core_config[2:0]),
    .padded_count       (16'd0)
  );

  // Number the board edges and note what the ring sampled at each
  // Each block reads the values from before the edge, as the ring's registers do.
  int brd_edge = 0;
  int execute_edge = 0;
  bit execute_in_reset = 1'b0;
  bit previous_in_reset = 1'b0;
  bit before_execute_in_reset = 1'b0;

  always @(posedge brd_clk) begin
    brd_edge++;
    if (dut.execute) begin
      execute_edge = brd_edge;
      execute_in_reset = core_in_reset_brd;
      before_execute_in_reset = previous_in_reset;
    end
    previous_in_reset = core_in_reset_brd;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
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
  task automatic wait_ring_idle(input string after);
    logic [31:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value[2:1] == 2'b00) begin
        return;
      end
    end
    fail($sformatf("STATUS reads %h long after %s", value, after));
  endtask

  // Write the host's configuration and wait until the core holds it
  task automatic write_host_config();
    logic [31:0] value;
    access(1'b1, ADDR_CONFIG, HOST_CONFIG, value);
    wait_ring_idle("the CONFIG write");
    access(1'b1, ADDR_TRACKER, HOST_TRACKER, value);
    wait_ring_idle("the TRACKER write");
    if (core_config != {HOST_CONFIG[11:0], HOST_CONFIG[16], HOST_TRACKER[7:0], HOST_TRACKER[10:8]}) begin
      fail($sformatf("the core holds %h after the host's writes", core_config));
    end
  endtask

  // Board reset, then a core reset a few board edges after its release
  // After both, CONFIG and TRACKER must read one consistent set, the host's or
  // the core's reset values, and the core must hold exactly what they read.
  int host_outcomes = 0;
  int reset_outcomes = 0;

  task automatic board_then_core(input int edge_after, input int width_ns);
    logic [31:0] config_value;
    logic [31:0] tracker_value;
    logic [23:0] read_config;
    string label;
    string outcome;

    label = $sformatf("core reset of %0d ns 5 ns after board edge %0d", width_ns, edge_after);
    write_host_config();

    // Pulse the board reset for two periods
    @(negedge brd_clk);
    brd_rst_pad_n = 1'b0;
    repeat (2) @(negedge brd_clk);
    brd_rst_pad_n = 1'b1;

    // Pulse the core reset after the chosen edge
    repeat (edge_after) @(posedge brd_clk);
    #5ns;
    core_rst_pad_n = 1'b0;
    #(width_ns * 1ns);
    core_rst_pad_n = 1'b1;
    config_handovers = 0;

    // Read both registers once the ring is idle
    repeat (4) @(negedge brd_clk);
    wait_ring_idle(label);
    repeat (100) @(posedge core_clk);
    access(1'b0, ADDR_CONFIG, 32'd0, config_value);
    access(1'b0, ADDR_TRACKER, 32'd0, tracker_value);
    if (config_value == HOST_CONFIG && tracker_value == HOST_TRACKER) begin
      outcome = "host";
      host_outcomes++;
    end else if (config_value == RESET_CONFIG && tracker_value == RESET_TRACKER) begin
      outcome = "reset";
      reset_outcomes++;
    end else begin
      outcome = "other";
      fail($sformatf("%s: CONFIG reads %h and TRACKER %h, expected the host's or the reset values", label,
                     config_value, tracker_value));
    end

    // Compare with the last hand-over and the core
    read_config = {config_value[11:0], config_value[16], tracker_value[7:0], tracker_value[10:8]};
    if (config_handovers == 0) begin
      fail($sformatf("%s: no CONFIG hand-over after the core reset", label));
    end else if (last_config_data != {8'd0, tracker_value[10:0], config_value[16], config_value[11:0]}) begin
      fail($sformatf("%s: the core was handed %h, CONFIG and TRACKER read %h and %h", label, last_config_data,
                     config_value, tracker_value));
    end
    if (core_config != read_config) begin
      fail($sformatf("%s: the core holds body_len %0d, enable %0d, thr_mult %0d and alpha %0d, not what the ring reads",
                     label, core_config[23:12], core_config[11], core_config[10:3], core_config[2:0]));
    end
    $display("%s: CONFIG %h, TRACKER %h (%s values), %0d hand-overs", label, config_value, tracker_value, outcome,
             config_handovers);
  endtask

  // Lock the core's status and wait for the ring's copy
  task automatic lock_status();
    logic [31:0] value;
    @(posedge core_clk);
    lock_core = 1'b1;
    for (int poll = 0; poll < 10; poll++) begin
      access(1'b0, ADDR_STATUS, 32'd0, value);
      if (value == 32'h1) begin
        return;
      end
    end
    fail($sformatf("STATUS reads %h with the core locked", value));
  endtask

  // Execute a read while a core reset arrives
  // The pin falls 5 ns after the board edge that comes lead edges before the
  // execute edge. STATUS[1] reads 1 from the third edge after the pin falls.
  // The shift starts delay cycles after the ring takes a status copy, which it
  // does about every five board edges, so the reads meet every phase of it.
  int first_edge_reads [2];

  task automatic read_at_core_reset(input logic [6:0] address, input int lead, input int delay);
    logic [39:0] held;
    logic [31:0] value;
    bit in_reset;
    bit first_edge;
    string label;

    lock_status();
    @(posedge dut.mirror_ack_q);
    repeat (delay + 1) @(negedge brd_clk);
    fork
      transfer({1'b0, address, 32'd0}, held);
      begin
        repeat (41 - lead) @(negedge brd_clk);
        @(posedge brd_clk);
        #5ns;
        lock_core = 1'b0;
        core_rst_pad_n = 1'b0;
      end
    join
    in_reset = execute_in_reset;
    first_edge = execute_in_reset && !before_execute_in_reset;
    transfer({1'b0, ADDR_ID, 32'd0}, held);
    value = held[31:0];
    label = $sformatf("%s shifted %0d cycles after a copy with the core reset %0d edges before it",
                      address == ADDR_STATUS ? "STATUS" : "FRAMES", delay, lead);
    if (first_edge) begin
      label = {label, ", at the first edge with STATUS[1] at 1"};
      first_edge_reads[address == ADDR_STATUS ? 0 : 1]++;
    end

    // Require the copy to read 0 whenever STATUS[1] reads 1
    // Before that the copy can already show the core's cleared state.
    if (address == ADDR_STATUS) begin
      if (in_reset && value != 32'h2) begin
        fail($sformatf("%s: STATUS reads %h, expected 00000002", label, value));
      end else if (!in_reset && value > 32'h1) begin
        fail($sformatf("%s: STATUS reads %h, expected 00000001 or 0", label, value));
      end
    end else begin
      if (in_reset && value != 32'd0) begin
        fail($sformatf("%s: FRAMES reads %h, expected 00000000", label, value));
      end else if (!in_reset && value != 32'(CORE_FRAMES) && value != 32'd0) begin
        fail($sformatf("%s: FRAMES reads %h, expected %h or 0", label, value, 32'(CORE_FRAMES)));
      end
    end
    $display("%s: %h", label, value);

    repeat (3) @(negedge brd_clk);
    core_rst_pad_n = 1'b1;
    wait_ring_idle(label);
  endtask

  initial begin
    logic [31:0] value;
    string test;

    $display("clocks: core_clk starts %0d ps after brd_clk", core_phase_ps);
    #300ns;
    core_rst_pad_n = 1'b1;
    @(negedge brd_clk);
    brd_rst_pad_n = 1'b1;
    repeat (4) @(negedge brd_clk);
    wait_ring_idle("power-up");
    access(1'b0, ADDR_CONFIG, 32'd0, value);
    if (value != RESET_CONFIG) begin
      fail($sformatf("CONFIG reads %h after power-up", value));
    end

    // Sweep the core reset over the arrival of the status copy
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "all" || test == "config_after_resets") begin
      $display("board reset, then a core reset");
      for (int width = 0; width < 2; width++) begin
        for (int edge_after = 8; edge_after <= 11; edge_after++) begin
          board_then_core(edge_after, width == 0 ? 100 : 2000);
        end
      end
      $display("outcomes: %0d with the host's values, %0d with the reset values", host_outcomes, reset_outcomes);
    end

    // Read the status copy at the core reset
    if (test == "all" || test == "status_at_core_reset") begin
      $display("status reads at a core reset");
      for (int delay = 0; delay < 5; delay++) begin
        for (int lead = 1; lead <= 4; lead++) begin
          read_at_core_reset(ADDR_STATUS, lead, delay);
          read_at_core_reset(ADDR_FRAMES, lead, delay);
        end
      end
      if (first_edge_reads[0] == 0 || first_edge_reads[1] == 0) begin
        fail($sformatf("%0d STATUS and %0d FRAMES reads at the first edge with STATUS[1] at 1, expected some of each",
                       first_edge_reads[0], first_edge_reads[1]));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL tb_ring_resets: %0d errors", errors);
    end
    $display("PASS tb_ring_resets");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_ring_resets: timeout");
  end

endmodule

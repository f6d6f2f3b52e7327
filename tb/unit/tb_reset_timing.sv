// Reset timing bench

`timescale 1ns / 1ps

/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off ZERODLY */

module tb_reset_timing;

  localparam longint CORE_PS = 8267;
  localparam longint SMP_PS = 33069;
  localparam longint BRD_PS = 66137;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONFIG = 7'h01;
  localparam logic [6:0] ADDR_TRACKER = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_PADDED = 7'h09;

  localparam logic [31:0] HOST_CONFIG = 32'h0001_0800;
  localparam logic [31:0] HOST_TRACKER = 32'h0000_0328;
  localparam logic [31:0] RESET_CONFIG = 32'h0001_0EC4;
  localparam logic [31:0] RESET_TRACKER = 32'h0000_0220;

  // Trace names
  localparam int T_OUT_VALID = 0;
  localparam int T_RING_OUT = 1;
  localparam int T_SHIFT = 2;
  localparam int T_RING_CONFIG = 3;
  localparam int T_CORE_CONFIG = 4;
  localparam int T_IN_RESET = 5;
  localparam int T_BUSY = 6;
  localparam int T_DROPPED = 7;
  localparam int T_BOARD_READY = 8;
  localparam int T_CMD_VALID = 9;
  localparam int T_PADDED = 10;
  localparam int TRACES = 11;

  // Run settings

  string   test_name = "board_fall";
  longint  core_offset_ps = 3100;
  longint  smp_offset_ps = 11300;
  longint  brd_offset_ps = 23900;
  real     fall_phase = 0.5;
  real     rise_phase = 0.5;
  bit      clocks_set = 1'b0;
  int      anomalies = 0;

  // Clocks
  // Each period is split into whole picoseconds, so edge k of brd_clk is at
  // exactly brd_offset_ps + k * BRD_PS.

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic brd_clk = 1'b0;

  initial begin
    wait (clocks_set);
    #(core_offset_ps * 1ps);
    forever begin
      core_clk = 1'b1;
      #((CORE_PS - CORE_PS / 2) * 1ps);
      core_clk = 1'b0;
      #((CORE_PS / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_set);
    #(smp_offset_ps * 1ps);
    forever begin
      smp_clk = 1'b1;
      #((SMP_PS - SMP_PS / 2) * 1ps);
      smp_clk = 1'b0;
      #((SMP_PS / 2) * 1ps);
    end
  end

  initial begin
    wait (clocks_set);
    #(brd_offset_ps * 1ps);
    forever begin
      brd_clk = 1'b1;
      #((BRD_PS - BRD_PS / 2) * 1ps);
      brd_clk = 1'b0;
      #((BRD_PS / 2) * 1ps);
    end
  end

  // Device under test

  logic core_rst_n = 1'b0;
  logic brd_rst_n = 1'b0;
  logic out_ready = 1'b1;
  logic ring_in = 1'b0;
  logic ring_en = 1'b0;

  wire [11:0] out_i;
  wire [11:0] out_q;
  wire [1:0]  out_branch;
  wire        out_start;
  wire        out_valid;
  wire        ring_out;
  wire        bist_done;
  wire        bist_fail;

  channel_estimator dut (
    .smp_clk    (smp_clk),
    .smp_frame  (1'b0),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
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
    .test_mode  (1'b0),
    .bist_mode  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // Probes inside the core
  wire [23:0] ring_config = {dut.u_core.u_ring.alpha_q, dut.u_core.u_ring.thr_mult_q, dut.u_core.u_ring.enable_q,
                             dut.u_core.u_ring.body_len_q};
  wire [23:0] core_config = {dut.u_core.config_alpha, dut.u_core.config_thr_mult, dut.u_core.config_enable,
                             dut.u_core.body_len};
  wire [39:0] shift_reg = dut.u_core.u_ring.shift_q;
  wire        in_reset_brd = dut.u_core.core_in_reset_brd;
  wire        busy = dut.u_core.u_ring.handover_busy;
  wire        dropped = dut.u_core.u_ring.dropped_q;
  wire        board_ready = dut.u_core.board_ready;
  wire        output_full = dut.u_core.output_full;
  wire        cmd_valid = dut.u_core.cmd_valid;
  wire [15:0] padded = dut.u_core.padded_count;

  // Time and brd_clk edges

  // Read $realtime into a variable first, since Verilator rounds it to the
  // time unit inside a larger expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Index of the last brd_clk edge at or before a time
  function automatic longint brd_index(longint time_ps);
    if (time_ps < brd_offset_ps) begin
      return -1;
    end
    return (time_ps - brd_offset_ps) / BRD_PS;
  endfunction

  function automatic longint brd_edge_ps(longint index);
    return brd_offset_ps + index * BRD_PS;
  endfunction

  // Count the brd_clk edges after one time up to and including another
  // A change on the edge itself counts as that edge, one between edges as the
  // edge before it, so 0 means at once.
  function automatic longint edges_after(longint from_ps, longint to_ps);
    return brd_index(to_ps) - brd_index(from_ps);
  endfunction

  task automatic wait_edges(int count);
    repeat (count) @(posedge brd_clk);
  endtask

  // Wait until a fraction of a period after the edge with the given index
  task automatic wait_until_edge(longint index, real phase);
    longint target;
    target = brd_edge_ps(index) + longint'(phase * real'(BRD_PS));
    if (target > now_ps()) begin
      #((target - now_ps()) * 1ps);
    end else begin
      $display("ANOMALY t=%0.3f ns wait for a past time", $realtime);
      anomalies++;
    end
  endtask

  // Wait until the next time at a fraction of a period after an edge
  task automatic wait_phase(real phase);
    longint index;
    index = brd_index(now_ps());
    if (brd_edge_ps(index) + longint'(phase * real'(BRD_PS)) <= now_ps()) begin
      index++;
    end
    wait_until_edge(index, phase);
  endtask

  // Traces
  // Every watched signal keeps the times and values of its changes.

  longint      trace_time [$];
  int          trace_id [$];
  logic [63:0] trace_value [$];

  function automatic void note_change(int id, logic [63:0] value);
    trace_time.push_back(now_ps());
    trace_id.push_back(id);
    trace_value.push_back(value);
  endfunction

  always @(out_valid) note_change(T_OUT_VALID, 64'(out_valid));
  always @(ring_out) note_change(T_RING_OUT, 64'(ring_out));
  always @(shift_reg) note_change(T_SHIFT, 64'(shift_reg));
  always @(ring_config) note_change(T_RING_CONFIG, 64'(ring_config));
  always @(core_config) note_change(T_CORE_CONFIG, 64'(core_config));
  always @(in_reset_brd) note_change(T_IN_RESET, 64'(in_reset_brd));
  always @(busy) note_change(T_BUSY, 64'(busy));
  always @(dropped) note_change(T_DROPPED, 64'(dropped));
  always @(board_ready) note_change(T_BOARD_READY, 64'(board_ready));
  always @(cmd_valid) note_change(T_CMD_VALID, 64'(cmd_valid));
  always @(padded) note_change(T_PADDED, 64'(padded));

  // Find the first change to a value at or after a time, -1 if none
  function automatic longint first_change(int id, longint from_ps, logic [63:0] value);
    for (int index = 0; index < trace_time.size(); index++) begin
      if (trace_id[index] == id && trace_time[index] >= from_ps && trace_value[index] == value) begin
        return trace_time[index];
      end
    end
    return -1;
  endfunction

  // Find the first change away from a value at or after a time
  function automatic longint first_change_from(int id, longint from_ps, logic [63:0] value);
    for (int index = 0; index < trace_time.size(); index++) begin
      if (trace_id[index] == id && trace_time[index] >= from_ps && trace_value[index] != value) begin
        return trace_time[index];
      end
    end
    return -1;
  endfunction

  // Count the changes to a value from a time on
  function automatic int count_changes(int id, longint from_ps, logic [63:0] value);
    int count;
    count = 0;
    for (int index = 0; index < trace_time.size(); index++) begin
      if (trace_id[index] == id && trace_time[index] >= from_ps && trace_value[index] == value) begin
        count++;
      end
    end
    return count;
  endfunction

  // Last change in a window that held for a while, -1 if none
  // A value that is replaced in the same time step never acted.
  function automatic longint last_lasting_change(int id, longint from_ps, longint to_ps);
    longint found;
    longint candidate;
    found = -1;
    candidate = -1;
    for (int index = 0; index < trace_time.size(); index++) begin
      if (trace_id[index] == id) begin
        if (candidate >= 0 && trace_time[index] > candidate) begin
          found = candidate;
        end
        candidate = (trace_time[index] >= from_ps && trace_time[index] < to_ps) ? trace_time[index] : -1;
      end
    end
    if (candidate >= 0) begin
      found = candidate;
    end
    return found;
  endfunction

  function automatic void measure(string name, longint value);
    $display("MEASURE %s %0d", name, value);
  endfunction

  function automatic void anomaly(string what);
    $display("ANOMALY t=%0.3f ns %s", $realtime, what);
    anomalies++;
  endfunction

  // Response words
  // Real taps carry their index, so a real tap is never zero.
  function automatic logic [27:0] tap_word(int branch, int quarter, int tap);
    logic [11:0] tap_i;
    logic [11:0] tap_q;
    tap_i = 12'h400 | 12'(tap);
    tap_q = 12'h800 | 12'(quarter << 8) | 12'(tap);
    return {tap == 0 && quarter == 0, tap == 0, 2'(branch), tap_i, tap_q};
  endfunction

  // Traffic in place of the response sender
  // The words enter the output FIFO as the sender's registers write them: on
  // core_clk edges, only while the FIFO has room and the board side runs, and
  // never again after core_rst_n falls, which resets the sender at once.
  bit          inject_on = 1'b0;
  logic        inject_write = 1'b0;
  logic [27:0] inject_data = '0;
  int          inject_response = 0;
  int          inject_tap = 0;
  int          inject_wait = 0;

  initial begin
    force dut.u_core.output_write = inject_write;
    force dut.u_core.output_write_data = inject_data;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inject_on = 1'b0;
    end
    if (inject_on && !board_ready) begin
      inject_on = 1'b0;
    end
    if (inject_on && !output_full && inject_wait == 0) begin
      inject_write <= 1'b1;
      inject_data <= tap_word(inject_response % 4, (inject_response / 4) % 4, inject_tap);
      inject_wait = 4;
      if (inject_tap == 255) begin
        inject_tap = 0;
        inject_response++;
      end else begin
        inject_tap++;
      end
    end else begin
      inject_write <= 1'b0;
      if (inject_wait > 0) begin
        inject_wait--;
      end
    end
  end

  task automatic start_traffic();
    inject_tap = 0;
    inject_response++;
    inject_wait = 0;
    inject_on = 1'b1;
  endtask

  // Port monitor
  // A tap moves on an edge with out_valid and out_ready high. Each response
  // must be 256 taps of one branch, real taps in order, then zero taps only.
  longint moved_real_ps [$];
  longint moved_zero_ps [$];
  longint last_move_edge = -10;
  int     port_tap = 0;
  int     port_branch = 0;
  bit     port_padding = 1'b0;

  logic [26:0] held_word;
  bit          held = 1'b0;

  always @(posedge brd_clk) begin
    if (!brd_rst_n) begin
      port_tap = 0;
      port_padding = 1'b0;
      held = 1'b0;
    end
    if (held && (!out_valid || {out_start, out_branch, out_i, out_q} != held_word)) begin
      anomaly("port changed while a tap waited for out_ready");
    end
    held = out_valid && !out_ready;
    held_word = {out_start, out_branch, out_i, out_q};
    if (out_valid && out_ready) begin
      last_move_edge = brd_index(now_ps());
      if (out_i == 12'd0 && out_q == 12'd0) begin
        moved_zero_ps.push_back(now_ps());
        if (port_tap == 0) begin
          anomaly("zero tap starts a response");
        end
        port_padding = 1'b1;
      end else begin
        moved_real_ps.push_back(now_ps());
        if (port_padding) begin
          anomaly($sformatf("real tap %0d after zero taps", out_i[7:0]));
        end else if (int'(out_i[7:0]) != port_tap) begin
          anomaly($sformatf("real tap %0d in place of tap %0d", out_i[7:0], port_tap));
        end
      end
      if (port_tap == 0) begin
        port_branch = int'(out_branch);
      end else if (int'(out_branch) != port_branch) begin
        anomaly($sformatf("branch %0d inside a response of branch %0d", out_branch, port_branch));
      end
      port_tap++;
      if (port_tap == 256) begin
        port_tap = 0;
        port_padding = 1'b0;
      end
    end
  end

  // Check that out_valid falls only after a move or with brd_rst_n low
  always @(negedge out_valid) begin
    if (brd_rst_n && !(now_ps() == brd_edge_ps(brd_index(now_ps())) && last_move_edge == brd_index(now_ps()))) begin
      anomaly("out_valid fell without a move");
    end
  end

  function automatic int count_after(ref longint times [$], input longint from_ps);
    int count;
    count = 0;
    foreach (times[index]) begin
      if (times[index] > from_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic longint last_after(ref longint times [$], input longint from_ps);
    longint found;
    found = -1;
    foreach (times[index]) begin
      if (times[index] > from_ps) begin
        found = times[index];
      end
    end
    return found;
  endfunction

  // Register ring host
  // Bits change 5 ns after a brd_clk edge. The edge after the last shift
  // executes the command.

  longint last_execute_edge = 0;

  task automatic ring_command(input logic [39:0] command, output logic [39:0] previous);
    @(posedge brd_clk);
    #5;
    for (int index = 39; index >= 0; index--) begin
      previous[index] = ring_out;
      ring_en = 1'b1;
      ring_in = command[index];
      @(posedge brd_clk);
      #5;
    end
    ring_en = 1'b0;
    ring_in = 1'b0;
    @(posedge brd_clk);
    last_execute_edge = brd_index(now_ps());
    #5;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    logic [39:0] previous;
    ring_command({1'b1, address, data}, previous);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [39:0] previous;
    ring_command({1'b0, address, 32'd0}, previous);
    ring_command({1'b0, ADDR_ID, 32'd0}, previous);
    if (previous[39:32] != {1'b0, address}) begin
      anomaly($sformatf("ring returned %010x for address %02x", previous, address));
    end
    value = previous[31:0];
  endtask

  // Wait until STATUS[1] and STATUS[2] have read 0 for 20 edges
  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    for (int edge_index = 0; edge_index < 4000 && quiet < 20; edge_index++) begin
      @(posedge brd_clk);
      quiet = (!in_reset_brd && !busy && brd_rst_n && core_rst_n) ? quiet + 1 : 0;
    end
    if (quiet < 20) begin
      anomaly("ring never settled");
    end
  endtask

  function automatic logic [23:0] as_config(logic [31:0] config_word, logic [31:0] tracker_word);
    return {tracker_word[10:8], tracker_word[7:0], config_word[16], config_word[11:0]};
  endfunction

  // Write the host's values and wait until the core holds them
  task automatic set_host_values();
    ring_write(ADDR_CONFIG, HOST_CONFIG);
    ring_write(ADDR_TRACKER, HOST_TRACKER);
    wait_quiet();
    if (core_config != as_config(HOST_CONFIG, HOST_TRACKER)) begin
      anomaly($sformatf("core holds %06x after the host's writes", core_config));
    end
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    brd_rst_n = 1'b0;
    wait_edges(8);
    #5;
    brd_rst_n = 1'b1;
    wait_edges(8);

    // Drop one write while the core is held, so that STATUS[3] reads 1
    ring_write(ADDR_CONFIG, HOST_CONFIG);
    @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;
    wait_quiet();
    set_host_values();
    $display("out of reset at %0.1f ns", $realtime);
  endtask

  // Hold ring_en high and shift a pattern, alternating or all ones
  bit shifter_on = 1'b0;
  bit shifter_ones = 1'b0;

  always @(posedge brd_clk) begin
    if (shifter_on) begin
      #5;
      ring_en = 1'b1;
      ring_in = shifter_ones ? 1'b1 : ~ring_in;
    end
  end

  task automatic stop_shifter();
    @(posedge brd_clk);
    #5;
    shifter_on = 1'b0;
    #1;
    ring_en = 1'b0;
    ring_in = 1'b0;
  endtask

  // Board reset across traffic and shifting

  task automatic test_board_fall();
    longint fall_ps;
    longint rise_ps;
    longint found;
    longint reset_ps;
    int taps_before;

    power_up();
    start_traffic();
    shifter_ones = 1'b0;
    shifter_on = 1'b1;
    wait_edges(50);
    if (!out_valid || !dropped) begin
      anomaly("port idle or STATUS[3] low before the board reset");
    end

    // Assert the pad between two edges
    wait_phase(fall_phase);
    brd_rst_n = 1'b0;
    fall_ps = now_ps();
    taps_before = moved_real_ps.size() + moved_zero_ps.size();
    wait_edges(3);
    #6;
    shifter_ones = 1'b1;
    wait_until_edge(brd_index(fall_ps) + 6, rise_phase);
    brd_rst_n = 1'b1;
    rise_ps = now_ps();
    wait_edges(60);
    stop_shifter();
    wait_quiet();

    // After the fall
    found = first_change(T_OUT_VALID, fall_ps, 0);
    measure("fall.out_valid_low", found < 0 ? 99 : edges_after(fall_ps, found));
    measure("fall.taps_after_pad", moved_real_ps.size() + moved_zero_ps.size() - taps_before -
                                   count_after(moved_real_ps, rise_ps) - count_after(moved_zero_ps, rise_ps));
    reset_ps = first_change(T_SHIFT, fall_ps, 0);
    measure("fall.shift_reset", reset_ps < 0 ? 99 : edges_after(fall_ps, reset_ps));
    found = last_lasting_change(T_SHIFT, fall_ps, reset_ps);
    measure("fall.last_shift", found < 0 ? -1 : edges_after(fall_ps, found));
    found = last_lasting_change(T_RING_OUT, fall_ps, reset_ps);
    measure("fall.last_ring_out_change", found < 0 ? -1 : edges_after(fall_ps, found));
    found = first_change(T_RING_CONFIG, fall_ps, 64'(as_config(RESET_CONFIG, RESET_TRACKER)));
    measure("fall.config_reset", found < 0 ? 99 : edges_after(fall_ps, found));
    found = first_change(T_DROPPED, fall_ps, 0);
    measure("fall.status3_clear", found < 0 ? 99 : edges_after(fall_ps, found));
    found = first_change(T_BUSY, fall_ps, 1);
    measure("fall.status2_high", found < 0 ? 99 : edges_after(fall_ps, found));

    // After the rise
    found = first_change_from(T_SHIFT, rise_ps, 0);
    measure("rise.first_kept_shift", found < 0 ? 99 : edges_after(rise_ps, found));
    found = first_change(T_RING_OUT, rise_ps, 1);
    measure("rise.ring_out_first_one_less_39", found < 0 ? 99 : edges_after(rise_ps, found) - 39);
    found = first_change(T_RING_CONFIG, rise_ps, 64'(as_config(HOST_CONFIG, HOST_TRACKER)));
    measure("rise.config_from_copy", found < 0 ? 99 : edges_after(rise_ps, found));
    found = first_change(T_BUSY, rise_ps, 0);
    measure("rise.status2_low", found < 0 ? 99 : edges_after(rise_ps, found));
    measure("rise.core_config_kept", core_config == as_config(HOST_CONFIG, HOST_TRACKER));

    // A response after the reset must come out whole
    start_traffic();
    wait_edges(300);
    measure("rise.port_restarts", moved_real_ps.size() > 0 && last_after(moved_real_ps, rise_ps) > 0);
  endtask

  // Write executing at edges around the board reset

  task automatic test_board_write();
    logic [31:0] value;
    logic [31:0] read_back;
    logic [39:0] previous;
    longint execute_edge;
    int last_acting;

    power_up();
    last_acting = -99;
    for (int position = -2; position <= 5; position++) begin
      value = HOST_CONFIG + 32'(16 * (position + 3));
      @(posedge brd_clk);
      execute_edge = brd_index(now_ps()) + 42;
      fork
        ring_command({1'b1, ADDR_CONFIG, value}, previous);
        begin
          // The execute edge is the given edge after the pad, or before it
          wait_until_edge(execute_edge - position, fall_phase);
          brd_rst_n = 1'b0;
          wait_edges(4);
          wait_phase(rise_phase);
          brd_rst_n = 1'b1;
        end
      join
      if (last_execute_edge != execute_edge) begin
        anomaly($sformatf("write executed at edge %0d, not %0d", last_execute_edge, execute_edge));
      end
      wait_quiet();
      ring_read(ADDR_CONFIG, read_back);
      measure($sformatf("write.%0d.core_takes", position), core_config[11:0] == value[11:0]);
      measure($sformatf("write.%0d.handovers", position), count_changes(T_CMD_VALID, brd_edge_ps(execute_edge - 45), 1));
      measure($sformatf("write.%0d.config_reads", position), read_back == value);
      if (read_back != {15'd0, core_config[12], 4'd0, core_config[11:0]}) begin
        anomaly($sformatf("CONFIG reads %08x while the core holds %06x", read_back, core_config));
      end
      if (core_config[11:0] == value[11:0]) begin
        last_acting = position;
      end
    end
    measure("write.last_acting", last_acting);
  endtask

  // Board reset pulses of several widths between two edges

  task automatic test_board_pulse();
    longint widths [8] = '{1, 100, 1000, 5000, 10000, 30000, 66137, 132274};
    logic [31:0] value;
    logic [39:0] previous;
    longint start_ps;
    longint width_ps;
    longint found;
    bit ring_reset;
    bit status_cleared;
    bit padded_cleared;
    bit busy_rose;
    bit core_saw;
    bit config_kept;

    power_up();
    foreach (widths[index]) begin
      width_ps = widths[index];

      // Get PADDED and STATUS[3] to 1 with a core reset in a response
      start_traffic();
      wait_edges(40);
      core_rst_n = 1'b0;
      ring_write(ADDR_CONFIG, HOST_CONFIG);
      core_rst_n = 1'b1;
      wait_quiet();
      wait_edges(300);
      ring_read(ADDR_STATUS, value);
      if (!value[3] || padded == 0) begin
        anomaly($sformatf("STATUS %08x PADDED %0d before the pulse", value, padded));
      end
      ring_command({1'b0, ADDR_ID, 32'd0}, previous);
      wait_edges(3);

      // Pulse between two edges where it fits
      if (width_ps < BRD_PS) begin
        wait_phase(fall_phase * real'(BRD_PS - width_ps - 2) / real'(BRD_PS));
      end else begin
        wait_phase(fall_phase);
      end
      start_ps = now_ps();
      brd_rst_n = 1'b0;
      #(width_ps * 1ps);
      brd_rst_n = 1'b1;
      wait_edges(30);
      wait_quiet();

      // The first command shifts out what the ring held
      ring_command({1'b0, ADDR_STATUS, 32'd0}, previous);
      ring_reset = previous == 40'd0;
      ring_command({1'b0, ADDR_PADDED, 32'd0}, previous);
      status_cleared = previous[38:32] == ADDR_STATUS && previous[3] == 1'b0;
      ring_command({1'b0, ADDR_ID, 32'd0}, previous);
      padded_cleared = previous[38:32] == ADDR_PADDED && previous[15:0] == 16'd0;
      busy_rose = first_change(T_BUSY, start_ps, 1) >= 0;
      core_saw = first_change(T_BOARD_READY, start_ps, 0) >= 0;
      ring_read(ADDR_CONFIG, value);
      config_kept = value == HOST_CONFIG && core_config == as_config(HOST_CONFIG, HOST_TRACKER);
      measure($sformatf("pulse.%0d.resets_all", width_ps),
              ring_reset && status_cleared && padded_cleared && busy_rose && core_saw);
      measure($sformatf("pulse.%0d.config_kept", width_ps), config_kept);
      found = first_change(T_RING_CONFIG, start_ps, 64'(as_config(HOST_CONFIG, HOST_TRACKER)));
      measure($sformatf("pulse.%0d.config_from_copy", width_ps),
              found < 0 ? 99 : edges_after(start_ps + width_ps, found));
      found = first_change(T_BUSY, start_ps, 0);
      measure($sformatf("pulse.%0d.status2_low", width_ps), found < 0 ? 99 : edges_after(start_ps + width_ps, found));
      if ((ring_reset || status_cleared || padded_cleared || busy_rose || core_saw) &&
          !(ring_reset && status_cleared && padded_cleared && busy_rose && core_saw)) begin
        anomaly($sformatf("pulse of %0d ps reset part of the board side: ring %0d STATUS[3] %0d PADDED %0d busy %0d core %0d",
                          width_ps, ring_reset, status_cleared, padded_cleared, busy_rose, core_saw));
      end
    end
  endtask

  // Core reset pulses across a response

  task automatic test_core_fall(bit ready_low);
    longint widths [6] = '{5000, 15000, 100000, 66137, 200000, 1322740};
    longint fall_ps;
    longint rise_ps;
    longint found;
    int raise_choices;
    int padded_before;
    string name;

    power_up();
    raise_choices = ready_low ? 4 : 1;
    foreach (widths[index]) begin
      for (int raise = 0; raise < raise_choices; raise++) begin
        name = ready_low ? $sformatf("core_low.%0d.%0d", widths[index], raise) : $sformatf("core.%0d", widths[index]);
        start_traffic();
        wait_edges(40);
        if (ready_low) begin
          @(posedge brd_clk);
          #5;
          out_ready = 1'b0;
          wait_edges(6);
        end
        padded_before = padded;

        // Assert the pad between two edges, and raise out_ready during or after the pulse
        wait_phase(fall_phase);
        fall_ps = now_ps();
        rise_ps = fall_ps + widths[index];
        fork
          begin
            core_rst_n = 1'b0;
            #(widths[index] * 1ps);
            core_rst_n = 1'b1;
          end
          if (ready_low) begin
            case (raise)
              0: wait_until_edge(brd_index(fall_ps) + 1, 0.1);
              1: wait_until_edge(brd_index(fall_ps) + 5, 0.1);
              2: wait_until_edge(brd_index(rise_ps) + 2, 0.1);
              default: wait_until_edge(brd_index(rise_ps) + 40, 0.1);
            endcase
            out_ready = 1'b1;
          end
        join
        wait_quiet();
        wait_edges(300);

        found = first_change(T_IN_RESET, fall_ps, 1);
        measure({name, ".status1_high"}, found < 0 ? 99 : edges_after(fall_ps, found));
        found = first_change(T_IN_RESET, rise_ps, 0);
        measure({name, ".status1_low_after_rise"}, found < 0 ? 99 : edges_after(rise_ps, found));
        measure({name, ".status1_low_after_fall"}, found < 0 ? 99 : edges_after(fall_ps, found));
        measure({name, ".real_taps_after_pad"}, count_after(moved_real_ps, fall_ps));
        found = last_after(moved_real_ps, fall_ps);
        measure({name, ".last_real_tap"}, found < 0 ? -1 : edges_after(fall_ps, found));
        measure({name, ".padded_count_step"}, padded - padded_before);
        if (port_tap != 0) begin
          anomaly($sformatf("%s: response left open at tap %0d", name, port_tap));
        end
        moved_real_ps.delete();
        moved_zero_ps.delete();
      end
    end
  endtask

  // Hand-over length

  task automatic test_handover();
    logic [31:0] value;
    longint execute_ps;
    longint found;
    longint taken;
    int longest;

    power_up();
    longest = 0;
    for (int index = 0; index < 8; index++) begin
      value = index[0] ? (HOST_TRACKER ^ 32'(index)) : (HOST_CONFIG + 32'(index));
      ring_write(index[0] ? ADDR_TRACKER : ADDR_CONFIG, value);
      execute_ps = brd_edge_ps(last_execute_edge);
      wait_edges(30);
      found = first_change(T_BUSY, execute_ps, 0);
      taken = first_change(T_CMD_VALID, execute_ps, 1);
      measure("handover.cycles", found < 0 ? 99 : edges_after(execute_ps, found));
      measure("handover.core_takes_ps", taken < 0 ? -1 : taken - execute_ps);
      if (found >= 0 && edges_after(execute_ps, found) > longest) begin
        longest = edges_after(execute_ps, found);
      end
    end
    measure("handover.longest", longest);
  endtask

  // Board reset against the hand-over after a core reset
  // core_clk drifts against brd_clk by about 1 ps a period, so every offset is
  // taken right after an undisturbed pulse at the same phase that gives the
  // edge at which STATUS[1] falls.

  task automatic core_pulse(output longint rise_ps);
    wait_until_edge(brd_index(now_ps()) + 2, fall_phase);
    core_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    rise_ps = now_ps();
  endtask

  task automatic test_cancel();
    logic [31:0] config_read;
    logic [31:0] tracker_read;
    longint core_fall_ps;
    longint core_rise_ps;
    longint found;
    longint fall_edge;
    int status1_edge;
    int outcome;
    int latest_cancel;

    power_up();
    latest_cancel = -99;
    for (int offset = -8; offset <= 4; offset++) begin
      if (core_config != as_config(HOST_CONFIG, HOST_TRACKER)) begin
        set_host_values();
      end

      // Find the edge at which STATUS[1] falls
      core_pulse(core_rise_ps);
      wait_quiet();
      found = first_change(T_IN_RESET, core_rise_ps, 0);
      status1_edge = edges_after(core_rise_ps, found);
      measure("cancel.status1_low", status1_edge);
      if (core_config != as_config(HOST_CONFIG, HOST_TRACKER)) begin
        anomaly("the core pulse alone lost the host's values");
      end

      // The same pulse, and the board pad falls after edge status1_edge + offset
      core_fall_ps = brd_edge_ps(brd_index(now_ps()) + 12) + longint'(fall_phase * real'(BRD_PS));
      core_rise_ps = core_fall_ps + 100000;
      fall_edge = brd_index(core_rise_ps) + status1_edge + offset;
      fork
        begin
          #((core_fall_ps - now_ps()) * 1ps);
          core_rst_n = 1'b0;
          #100;
          core_rst_n = 1'b1;
        end
        begin
          wait_until_edge(fall_edge, rise_phase);
          brd_rst_n = 1'b0;
          #(2 * BRD_PS * 1ps);
          brd_rst_n = 1'b1;
        end
      join
      wait_quiet();
      wait_edges(60);
      wait_quiet();
      ring_read(ADDR_CONFIG, config_read);
      ring_read(ADDR_TRACKER, tracker_read);

      // Classify: 0 cancelled, 1 handed over, 2 registers differ from the core
      if (as_config(config_read, tracker_read) != core_config) begin
        outcome = 2;
      end else if (core_config == as_config(RESET_CONFIG, RESET_TRACKER)) begin
        outcome = 0;
      end else if (core_config == as_config(HOST_CONFIG, HOST_TRACKER)) begin
        outcome = 1;
      end else begin
        outcome = 3;
      end
      measure($sformatf("cancel.%0d", offset), outcome);
      measure($sformatf("cancel.%0d.handovers", offset), count_changes(T_CMD_VALID, core_fall_ps, 1));
      $display("offset %0d: CONFIG %08x TRACKER %08x core %06x", offset, config_read, tracker_read, core_config);
      if (outcome == 0) begin
        latest_cancel = offset;
      end
      if (outcome >= 2) begin
        anomaly($sformatf("offset %0d: CONFIG %08x TRACKER %08x, core holds %06x", offset, config_read,
                          tracker_read, core_config));
      end
    end
    measure("cancel.latest", latest_cancel);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core_offset_ps=%d", core_offset_ps));
    void'($value$plusargs("smp_offset_ps=%d", smp_offset_ps));
    void'($value$plusargs("brd_offset_ps=%d", brd_offset_ps));
    void'($value$plusargs("fall_phase=%f", fall_phase));
    void'($value$plusargs("rise_phase=%f", rise_phase));
    $display("test %s core %0d smp %0d brd %0d ps, phases %0.3f %0.3f%s", test_name, core_offset_ps,
             smp_offset_ps, brd_offset_ps, fall_phase, rise_phase, $test$plusargs("late") ? ", late" : "");
    clocks_set = 1'b1;

    case (test_name)
      "board_fall":  test_board_fall();
      "board_write": test_board_write();
      "board_pulse": test_board_pulse();
      "core_fall":   test_core_fall(1'b0);
      "core_low":    test_core_fall(1'b1);
      "handover":    test_handover();
      "cancel":      test_cancel();
      default:       anomaly({"no test ", test_name});
    endcase

    $display("DONE %s anomalies %0d", test_name, anomalies);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    anomaly("timeout");
    $finish;
  end

endmodule

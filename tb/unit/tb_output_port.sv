// Output port bench

`timescale 1ns / 1ps

module tb_output_port;

  localparam int CORE_HALF_PS = 4134;
  localparam int BRD_HALF_PS = 33069;

  logic core_clk = 1'b0;
  logic brd_clk = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic brd_rst_n = 1'b0;
  logic [1:0] core_sync_q;
  logic [1:0] core_at_brd_q;
  logic core_rst_n;
  logic core_in_reset_brd;
  logic board_running_q;
  logic [1:0] board_clear_q;
  logic port_live_q;

  logic        wr_en = 1'b0;
  logic [27:0] wr_data = '0;
  logic        wr_full;
  logic        fifo_empty;
  logic [27:0] fifo_data;
  logic        fifo_pop;
  logic        out_ready = 1'b0;
  logic        out_valid;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [1:0]  out_branch;
  logic        out_start;
  logic [15:0] padded_count;

  int errors = 0;
  int responses_seen = 0;
  int padded_seen = 0;
  int ready_percent = 100;
  int write_percent = 100;
  int padded_before = 0;

  always #(CORE_HALF_PS * 1ps) core_clk = ~core_clk;
  always #(BRD_HALF_PS * 1ps) brd_clk = ~brd_clk;

  // Make the resets as the core does
  always_ff @(posedge core_clk or negedge core_rst_n_pin) begin
    if (!core_rst_n_pin) begin
      core_sync_q <= '0;
    end else begin
      core_sync_q <= {core_sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge brd_clk or negedge core_rst_n_pin) begin
    if (!core_rst_n_pin) begin
      core_at_brd_q <= '0;
    end else begin
      core_at_brd_q <= {core_at_brd_q[0], 1'b1};
    end
  end

  assign core_rst_n = core_sync_q[1];
  assign core_in_reset_brd = ~core_at_brd_q[1];

  // Clear the write side after a board reset and leave the FIFO alone in a core reset
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      board_running_q <= 1'b0;
      port_live_q <= 1'b0;
    end else begin
      board_running_q <= 1'b1;
      port_live_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    board_clear_q <= {board_clear_q[0], board_running_q};
  end

  async_fifo #(
    .WIDTH          (28),
    .DEPTH_LOG2     (3),
    .RD_SYNC_STAGES (3)
  ) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (1'b1),
    .wr_clear (~board_clear_q[1]),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (brd_clk),
    .rd_rst_n (brd_rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  output_port dut (
    .brd_clk           (brd_clk),
    .brd_rst_n         (brd_rst_n),
    .core_in_reset_brd (core_in_reset_brd),
    .port_live         (port_live_q),
    .fifo_empty        (fifo_empty),
    .fifo_data         (fifo_data),
    .fifo_pop          (fifo_pop),
    .out_ready         (out_ready),
    .out_valid         (out_valid),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_branch        (out_branch),
    .out_start         (out_start),
    .padded_count      (padded_count)
  );

  // Write responses as the sender does
  // Tap n of response r carries I = {r[3:0], n} and Q = ~I. A board reset leaves
  // the rest of the response to be written without its tap 0, which the port must discard.
  int writer_response = 0;
  int writer_tap = 0;
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_en <= 1'b0;
      if (writer_tap != 0) begin
        writer_tap = 0;
        writer_response++;
      end
    end else begin
      if (wr_en && !wr_full) begin
        writer_tap++;
        if (writer_tap == 256) begin
          writer_tap = 0;
          writer_response++;
        end
      end
      wr_en <= ($urandom_range(99) < write_percent);
      wr_data[27] <= (writer_tap == 0) && (writer_response % 4 == 0);
      wr_data[26] <= (writer_tap == 0);
      wr_data[25:24] <= 2'(writer_response);
      wr_data[23:12] <= {4'(writer_response), 8'(writer_tap)};
      wr_data[11:0] <= ~{4'(writer_response), 8'(writer_tap)};
    end
  end

  // Check the port
  int tap = 0;
  int response_branch = 0;
  int response_id = -1;
  bit padding = 1'b0;
  bit pad_allowed = 1'b0;
  bit held = 1'b0;
  logic [26:0] held_value;
  always @(posedge brd_clk) begin
    if (!brd_rst_n) begin
      tap = 0;
      padding = 1'b0;
      held = 1'b0;
      if (out_valid) begin
        $display("ERROR: out_valid in board reset");
        errors++;
      end
    end else begin
      if (held && (!out_valid || {out_start, out_branch, out_i, out_q} !== held_value)) begin
        $display("ERROR: port changed before the tap was taken");
        errors++;
      end
      held = out_valid && !out_ready;
      held_value = {out_start, out_branch, out_i, out_q};
      if (out_valid && out_ready) begin
        if (tap == 0) begin
          if (out_i[7:0] != 8'd0 || out_q != ~out_i) begin
            $display("ERROR: response starts with tap %h %h", out_i, out_q);
            errors++;
          end
          if (response_id >= 0 && 4'(out_i[11:8]) != 4'(response_id + 1) && !pad_allowed) begin
            $display("ERROR: response %0d follows %0d", out_i[11:8], response_id);
            errors++;
          end
          if (out_start != (out_i[9:8] == 2'd0)) begin
            $display("ERROR: out_start %b on response %0d", out_start, out_i[11:8]);
            errors++;
          end
          response_id = int'(out_i[11:8]);
          response_branch = int'(out_branch);
          padding = 1'b0;
          pad_allowed = 1'b0;
        end else begin
          if (out_i == 12'd0 && out_q == 12'd0 && !padding) begin
            padding = 1'b1;
            padded_seen++;
            if (!pad_allowed) begin
              $display("ERROR: zero taps without a core reset");
              errors++;
            end
          end
          if (padding && (out_i != 12'd0 || out_q != 12'd0)) begin
            $display("ERROR: data after padding began");
            errors++;
          end
          if (!padding && (out_i != {4'(response_id), 8'(tap)} || out_q != ~out_i)) begin
            $display("ERROR: tap %0d of response %0d is %h %h", tap, response_id, out_i, out_q);
            errors++;
          end
          if (out_start) begin
            $display("ERROR: out_start on tap %0d", tap);
            errors++;
          end
          if (int'(out_branch) != response_branch) begin
            $display("ERROR: branch changed in a response");
            errors++;
          end
        end
        tap = (tap + 1) % 256;
        if (tap == 0) begin
          responses_seen++;
        end
      end
      if (!core_rst_n_pin) begin
        pad_allowed = 1'b1;
      end
    end
  end

  always @(negedge brd_clk) begin
    out_ready <= ($urandom_range(99) < ready_percent);
  end

  int discarded = 0;
  always @(posedge brd_clk) begin
    if (dut.discard_head) begin
      discarded++;
    end
  end

  task automatic wait_taps(input int count);
    int target;
    target = responses_seen * 256 + tap + count;
    while (responses_seen * 256 + tap < target) begin
      @(posedge brd_clk);
    end
  endtask

  task automatic expect_padded(input int count);
    if (int'(padded_count) != count || padded_seen != count) begin
      $display("ERROR: PADDED %0d, bench saw %0d, expected %0d", padded_count, padded_seen, count);
      errors++;
    end
  endtask

  initial begin
    #200ns;
    core_rst_n_pin = 1'b1;
    @(negedge brd_clk);
    brd_rst_n = 1'b1;

    // Stream at full rate
    $display("stream with the port always ready");
    wait_taps(3 * 256);
    $display("stream with random ready and gaps");
    ready_percent = 60;
    write_percent = 30;
    wait_taps(6 * 256 + 17);
    ready_percent = 75;
    write_percent = 100;
    expect_padded(0);

    // Reset the core in mid-response
    $display("reset the core at tap %0d", tap);
    core_rst_n_pin = 1'b0;
    repeat (400) @(posedge brd_clk);
    if (tap != 0 || out_valid) begin
      $display("ERROR: port not quiet after padding, tap %0d valid %b", tap, out_valid);
      errors++;
    end
    expect_padded(1);
    if (!fifo_empty) begin
      $display("ERROR: FIFO words left after the core reset");
      errors++;
    end
    @(negedge core_clk);
    core_rst_n_pin = 1'b1;
    wait_taps(2 * 256 + 100);

    // Reset the core at the last tap
    wait (tap == 255 && out_valid && out_ready);
    $display("reset the core at tap %0d", tap);
    @(negedge brd_clk);
    core_rst_n_pin = 1'b0;
    repeat (50) @(posedge brd_clk);
    core_rst_n_pin = 1'b1;
    wait_taps(3 * 256);
    $display("PADDED after two core resets: %0d", padded_count);
    if (padded_count < 16'd1 || padded_count > 16'd2) begin
      $display("ERROR: PADDED %0d after two core resets", padded_count);
      errors++;
    end

    // Hold the port through a core reset
    // No later tap 0 is written, so the port must pad as soon as out_ready rises.
    wait_taps(100);
    $display("hold the port through a core reset at tap %0d", tap);
    padded_before = int'(padded_count);
    write_percent = 0;
    ready_percent = 0;
    repeat (4) @(posedge brd_clk);
    core_rst_n_pin = 1'b0;
    repeat (20) @(posedge brd_clk);
    core_rst_n_pin = 1'b1;
    repeat (20) @(posedge brd_clk);
    ready_percent = 100;
    repeat (300) @(posedge brd_clk);
    if (tap != 0 || out_valid) begin
      $display("ERROR: response not padded after out_ready rose, tap %0d valid %b", tap, out_valid);
      errors++;
    end
    if (int'(padded_count) != padded_before + 1) begin
      $display("ERROR: PADDED %0d after the held core reset, expected %0d", padded_count, padded_before + 1);
      errors++;
    end
    write_percent = 100;
    ready_percent = 75;
    wait_taps(2 * 256);

    // Reset the board side in mid-response
    wait_taps(40);
    $display("reset the board side at tap %0d", tap);
    @(negedge brd_clk);
    brd_rst_n = 1'b0;
    repeat (3) @(negedge brd_clk);
    brd_rst_n = 1'b1;
    response_id = -1;
    wait_taps(4 * 256);
    $display("FIGURE discarded_entries %0d", discarded);
    if (discarded == 0) begin
      $display("ERROR: no entry without tap 0 was discarded after the board reset");
      errors++;
    end
    if (padded_count != 16'd0) begin
      $display("ERROR: PADDED %0d after board reset", padded_count);
      errors++;
    end

    $display("FIGURE responses %0d", responses_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL tb_output_port: %0d errors", errors);
    end
    $display("PASS tb_output_port");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL tb_output_port: timeout");
  end

endmodule

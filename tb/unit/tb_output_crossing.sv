// Output FIFO reset crossing bench

`timescale 1ns / 1ps

module tb_output_crossing;

  localparam int CORE_HALF_PS = 4134;
  localparam int SMP_HALF_PS = 16534;
  localparam int BRD_HALF_PS = 33069;
  localparam int RESETS = 60;
  localparam int REAL_TAPS_AFTER_RESET = 3;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic brd_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic brd_rst_n = 1'b0;
  logic out_ready = 1'b0;
  logic out_valid;
  logic out_start;
  logic [1:0] out_branch;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic ring_out;
  logic bist_done;
  logic bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  int errors = 0;

  always #(CORE_HALF_PS * 1ps) core_clk = ~core_clk;
  always #(SMP_HALF_PS * 1ps) smp_clk = ~smp_clk;
  always #(BRD_HALF_PS * 1ps) brd_clk = ~brd_clk;

  estimator_core dut (
    .core_clk   (core_clk),
    .smp_clk    (smp_clk),
    .brd_clk    (brd_clk),
    .core_rst_n (core_rst_n),
    .brd_rst_n  (brd_rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out),
    .smp_frame  (1'b0),
    .smp_i      (12'd0),
    .smp_q      (12'd0),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_branch (out_branch),
    .out_i      (out_i),
    .out_q      (out_q),
    .ring_in    (1'b0),
    .ring_en    (1'b0),
    .ring_out   (ring_out),
    .bist_mode  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Write responses in place of the sender
  // Tap n of response r carries I = {r[3:0], n}, Q = ~I and branch r mod 4, and
  // quarter point (r / 4) mod 4. A core reset stops the writes at once, as it
  // resets the sender, and the writer starts the next response a while after
  // the reset, since the real sender has no response for long after one.
  logic        writer_on = 1'b0;
  logic        writer_q = 1'b0;
  logic [27:0] writer_data_q = '0;
  logic        writer_push;
  int          writer_response = 0;
  int          writer_tap = 0;
  int          write_percent = 100;

  assign writer_push = writer_q & dut.run_rst_n;

  always @(posedge core_clk or negedge dut.run_rst_n) begin
    if (!dut.run_rst_n) begin
      writer_q <= 1'b0;
      if (writer_tap != 0) begin
        writer_tap = 0;
        writer_response++;
      end
    end else begin
      if (writer_q && !dut.output_full) begin
        writer_tap++;
        if (writer_tap == 256) begin
          writer_tap = 0;
          writer_response++;
        end
      end
      writer_q <= writer_on && $urandom_range(99) < write_percent;
      writer_data_q <= {writer_tap == 0 && writer_response % 16 < 4, writer_tap == 0, 2'(writer_response),
                        4'(writer_response), 8'(writer_tap), ~{4'(writer_response), 8'(writer_tap)}};
    end
  end

  // Force the sender's outputs
  // Each change is forced again, because Verilator evaluates the value of a
  // force once.
  initial begin
    force dut.u_sender.fifo_write = writer_push;
    force dut.u_sender.fifo_data = writer_data_q;
  end

  always @(writer_push) force dut.u_sender.fifo_write = writer_push;
  always @(writer_data_q) force dut.u_sender.fifo_data = writer_data_q;

  // Require the FIFO outputs that the port samples to change on board edges
  // The read data may also change while the FIFO reads empty, when the writer
  // fills the slot under the read pointer.
  realtime last_edge = -1.0;
  bit      checking = 1'b0;
  int      empty_changes = 0;
  int      data_changes = 0;

  always @(posedge brd_clk) last_edge = $realtime;

  always @(dut.output_empty) begin
    if (checking) begin
      empty_changes++;
      if ($realtime != last_edge) begin
        fail($sformatf("output_empty changed to %b at %.3f ns, %.3f ns after a brd_clk edge", dut.output_empty,
                       $realtime, $realtime - last_edge));
      end
    end
  end

  always @(dut.output_read_data) begin
    if (checking) begin
      data_changes++;
      if ($realtime != last_edge && !dut.output_empty) begin
        fail($sformatf("output_read_data changed to %h at %.3f ns, %.3f ns after a brd_clk edge, with the FIFO not empty",
                       dut.output_read_data, $realtime, $realtime - last_edge));
      end
    end
  end

  // Check every tap that moves on the port
  // From a core reset until the first response after the writer resumes, at
  // most three real taps may still move, those the port took before it saw
  // the reset, and zero taps may complete the response. Outside that window
  // no tap is a zero tap.
  bit   in_response = 1'b0;
  int   tap_index = 0;
  int   response_id = -1;
  int   response_branch = 0;
  bit   padding = 1'b0;
  int   real_since_reset = -1;
  int   responses = 0;
  int   padded_responses = 0;
  int   moves = 0;

  bit   resumed = 1'b0;

  always @(negedge core_rst_n) begin
    real_since_reset = 0;
    resumed = 1'b0;
  end

  always @(posedge writer_on) resumed = 1'b1;

  always @(posedge brd_clk) begin
    if (out_valid && out_ready) begin
      moves++;
      if (!in_response && resumed) begin
        real_since_reset = -1;
      end
      if (!in_response) begin
        if (out_i[7:0] != 8'd0 || out_q != ~out_i) begin
          fail($sformatf("response starts with tap I %h Q %h branch %0d", out_i, out_q, out_branch));
        end
        if (int'(out_i[11:8]) == response_id) begin
          fail($sformatf("response %0d sent twice", response_id));
        end
        response_id = int'(out_i[11:8]);
        response_branch = int'(out_branch);
        if (out_branch != 2'(response_id)) begin
          fail($sformatf("response %0d on branch %0d", response_id, out_branch));
        end
        if (out_start != (response_id % 16 < 4)) begin
          fail($sformatf("out_start %b on tap 0 of response %0d", out_start, response_id));
        end
        in_response = 1'b1;
        tap_index = 0;
        padding = 1'b0;
      end else begin
        if (int'(out_branch) != response_branch) begin
          fail($sformatf("tap %0d of response %0d on branch %0d, tap 0 on branch %0d", tap_index, response_id,
                         out_branch, response_branch));
        end
        if (out_start) begin
          fail($sformatf("out_start on tap %0d of response %0d", tap_index, response_id));
        end
        if (out_i == 12'd0 && out_q == 12'd0) begin
          if (!padding) begin
            padding = 1'b1;
            padded_responses++;
            if (real_since_reset < 0) begin
              fail($sformatf("zero taps from tap %0d of response %0d without a core reset", tap_index, response_id));
            end
          end
        end else if (padding) begin
          fail($sformatf("tap %0d of response %0d is I %h Q %h after zero taps", tap_index, response_id, out_i, out_q));
        end else if (out_i != {4'(response_id), 8'(tap_index)} || out_q != ~out_i) begin
          fail($sformatf("tap %0d of response %0d is I %h Q %h, neither its own nor a zero tap", tap_index,
                         response_id, out_i, out_q));
        end
      end
      if (!padding && real_since_reset >= 0) begin
        real_since_reset++;
        if (real_since_reset > REAL_TAPS_AFTER_RESET) begin
          fail($sformatf("tap %0d of response %0d is real tap %0d after a core reset", tap_index, response_id,
                         real_since_reset));
        end
      end
      tap_index++;
      if (tap_index == 256) begin
        in_response = 1'b0;
        responses++;
      end
    end
  end

  // Compare PADDED with the padded responses while the port is idle
  always @(negedge brd_clk) begin
    if (checking && !in_response && !out_valid && int'(dut.padded_count) != padded_responses) begin
      fail($sformatf("PADDED %0d after %0d padded responses", dut.padded_count, padded_responses));
      padded_responses = int'(dut.padded_count);
    end
  end

  // Hold the port off at random
  int ready_percent = 100;

  always @(negedge brd_clk) begin
    out_ready <= $urandom_range(99) < ready_percent;
  end

  initial begin
    int reset_ps;
    int gap_ps;
    int width_ps;

    #300ns;
    core_rst_n = 1'b1;
    @(negedge brd_clk);
    brd_rst_n = 1'b1;
    wait (!dut.core_in_reset_brd);
    repeat (10) @(negedge brd_clk);
    checking = 1'b1;
    writer_on = 1'b1;

    // Reset the core at random phases while responses flow
    for (int reset = 0; reset < RESETS; reset++) begin
      ready_percent = reset % 4 == 3 ? 20 : 100 - 10 * (reset % 4);
      write_percent = reset % 5 == 4 ? 5 : reset % 5 == 2 ? 12 : 100;
      gap_ps = 2_000_000 + $urandom_range(40_000_000);
      #(gap_ps * 1ps);
      width_ps = reset % 3 == 0 ? 1000 + $urandom_range(20_000) : 20_000 + $urandom_range(3_000_000);
      reset_ps = $urandom_range(2 * BRD_HALF_PS);
      #(reset_ps * 1ps);
      core_rst_n = 1'b0;
      #(width_ps * 1ps);
      core_rst_n = 1'b1;

      // Resume the writes once the board side has seen the core run again
      writer_on = 1'b0;
      wait (!dut.core_in_reset_brd);
      repeat (20) @(negedge brd_clk);
      writer_on = 1'b1;
    end

    // Let the last response end
    writer_on = 1'b0;
    ready_percent = 100;
    repeat (400) @(negedge brd_clk);
    if (in_response || out_valid) begin
      fail($sformatf("response %0d open at tap %0d at the end", response_id, tap_index));
    end

    $display("%0d core resets, %0d responses with %0d padded, %0d taps moved", RESETS, responses, padded_responses,
             moves);
    $display("output_empty changed %0d times and output_read_data %0d times", empty_changes, data_changes);
    // A gap can end before the first tap after a resume reaches the port, at
    // the lowest write and ready rates, so the count asks for half the resets.
    if (responses < RESETS / 2 || padded_responses == 0) begin
      fail("too few responses or no padded response");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_output_crossing: %0d errors", errors);
    end
    $display("PASS tb_output_crossing");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL tb_output_crossing: timeout");
  end

endmodule

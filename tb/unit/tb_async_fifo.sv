// Asynchronous FIFO bench

`timescale 1ns / 1ps

module tb_async_fifo;

  localparam int WIDTH = 16;
  localparam int DEPTH_LOG2 = 3;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int TRANSFERS = 4000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_clear = 1'b0;
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  int unsigned wr_half_ps;
  int unsigned rd_half_ps;
  int unsigned wr_percent;
  int unsigned rd_percent;
  logic [WIDTH-1:0] expected [$];
  int pushed = 0;
  int popped = 0;
  int errors = 0;
  int full_seen = 0;
  bit in_reset = 1'b1;
  int rd_sync_stages = 2;

  // Build both read synchronizer depths and score the one chosen
  logic             wr_full_by [2];
  logic [WIDTH-1:0] rd_data_by [2];
  logic             rd_empty_by [2];

  for (genvar depth = 0; depth < 2; depth++) begin : g_depth
    async_fifo #(
      .WIDTH          (WIDTH),
      .DEPTH_LOG2     (DEPTH_LOG2),
      .RD_SYNC_STAGES (2 + depth)
    ) dut (
      .wr_clk   (wr_clk),
      .wr_rst_n (wr_rst_n),
      .wr_clear (wr_clear),
      .wr_en    (wr_en),
      .wr_data  (wr_data),
      .wr_full  (wr_full_by[depth]),
      .rd_clk   (rd_clk),
      .rd_rst_n (rd_rst_n),
      .rd_en    (rd_en),
      .rd_data  (rd_data_by[depth]),
      .rd_empty (rd_empty_by[depth])
    );
  end

  assign wr_full = wr_full_by[rd_sync_stages - 2];
  assign rd_data = rd_data_by[rd_sync_stages - 2];
  assign rd_empty = rd_empty_by[rd_sync_stages - 2];

  always #(wr_half_ps * 1ps) wr_clk = ~wr_clk;
  always #(rd_half_ps * 1ps) rd_clk = ~rd_clk;

  // Drive and score the write side
  always @(posedge wr_clk) begin
    if (wr_rst_n && !in_reset && !wr_clear) begin
      if (wr_en && !wr_full) begin
        expected.push_back(wr_data);
        pushed++;
      end
      if (wr_full) begin
        full_seen++;
      end
      if (expected.size() > DEPTH) begin
        $display("ERROR: %0d entries held, more than the depth", expected.size());
        errors++;
      end
    end
    wr_en <= ($urandom_range(99) < wr_percent) && (!in_reset || wr_clear);
    wr_data <= WIDTH'($urandom);
  end

  // Drive and score the read side
  always @(posedge rd_clk) begin
    if (rd_rst_n && !in_reset && rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR: read %h from a FIFO the bench thinks is empty", rd_data);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("ERROR: read %h, expected %h", rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      popped++;
    end
    rd_en <= ($urandom_range(99) < rd_percent) && !in_reset;
  end

  task automatic reset_both();
    in_reset = 1'b1;
    #1;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    expected.delete();
    #(4 * (wr_half_ps + rd_half_ps) * 1ps);
    if (!rd_empty || wr_full) begin
      $display("ERROR: FIFO not empty in reset");
      errors++;
    end
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    in_reset = 1'b0;
  endtask

  // Clear the write side while the read side is in reset, as after a board reset
  // The writer keeps writing through the clear, and none of those words may come out.
  task automatic clear_write();
    in_reset = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b0;
    repeat (2) @(negedge wr_clk);
    wr_clear = 1'b1;
    expected.delete();
    #(4 * (wr_half_ps + rd_half_ps) * 1ps);
    if (!rd_empty) begin
      $display("ERROR: FIFO not empty in the write clear");
      errors++;
    end
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    @(posedge rd_clk);
    repeat (2) @(negedge wr_clk);
    wr_clear = 1'b0;
    in_reset = 1'b0;
    #(4 * (wr_half_ps + rd_half_ps) * 1ps);
  endtask

  initial begin
    // Pick the clock ratio and the read synchronizer depth
    void'($value$plusargs("rd_sync_stages=%d", rd_sync_stages));
    if (!$value$plusargs("wr_half_ps=%d", wr_half_ps)) begin
      wr_half_ps = 1500 + $urandom_range(35000);
    end
    if (!$value$plusargs("rd_half_ps=%d", rd_half_ps)) begin
      rd_half_ps = 1500 + $urandom_range(35000);
    end
    wr_percent = 20 + $urandom_range(80);
    rd_percent = 20 + $urandom_range(80);
    $display("clocks: write %0d ps, read %0d ps; load: write %0d%%, read %0d%%; %0d read stages",
             2 * wr_half_ps, 2 * rd_half_ps, wr_percent, rd_percent, rd_sync_stages);

    // Run traffic, reset mid-way, run again
    reset_both();
    wait (pushed >= TRANSFERS / 2);
    $display("reset in mid-traffic after %0d writes", pushed);
    reset_both();
    pushed = 0;
    popped = 0;
    wait (pushed >= TRANSFERS / 4);
    $display("clear the write side in mid-traffic after %0d writes", pushed);
    clear_write();
    wait (pushed >= TRANSFERS / 2);

    // Fill with the reader stopped, then empty
    rd_percent = 0;
    wr_percent = 100;
    #(40 * (wr_half_ps + rd_half_ps) * 1ps);
    $display("filled to %0d words with the reader stopped", expected.size());
    if (expected.size() != DEPTH || !wr_full) begin
      $display("ERROR: FIFO holds %0d words when full, expected %0d", expected.size(), DEPTH);
      errors++;
    end

    // Drain
    wr_percent = 0;
    rd_percent = 100;
    #(40 * (wr_half_ps + rd_half_ps) * 1ps);
    $display("moved %0d words after the reset, %0d left, full seen %0d times",
             popped, expected.size(), full_seen);
    if (expected.size() != 0) begin
      $display("ERROR: %0d words never came out", expected.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL tb_async_fifo: %0d errors", errors);
    end
    $display("PASS tb_async_fifo");
    $finish;
  end

endmodule

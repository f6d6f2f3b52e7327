// Clock-gate cell bench

`timescale 1ns / 1ps

module tb_gate_cell;

  logic clk = 1'b0;
  logic gate = 1'b0;
  logic sce = 1'b0;
  wire  gclk;
  logic latched = 1'b0;
  int   errors = 0;
  int   rises = 0;
  int   samples = 0;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (sce),
    .GCLK (gclk)
  );

  always #5 clk = ~clk;

  // Follow the enable while the clock is low, as the Liberty statetable does
  always @(clk or gate or sce) begin
    if (!clk) begin
      latched = gate | sce;
    end
  end

  always @(posedge gclk) rises++;

  // Change the enables at random times, in both clock phases
  initial begin
    for (int step = 0; step < 4000; step++) begin
      #($urandom_range(1, 7) * 0.5);
      if ($urandom_range(0, 1) == 1) begin
        gate = 1'($urandom_range(0, 1));
      end else begin
        sce = 1'($urandom_range(0, 1));
      end
    end
  end

  // Compare the cell with the reference between events
  initial begin
    #2.125;
    while ($time < 12000) begin
      #0.25;
      samples++;
      if (gclk !== (clk & latched)) begin
        errors++;
        if (errors < 5) begin
          $display("ERROR %0t: GCLK %b with CLK %b, GATE %b, SCE %b, latched %b", $time, gclk, clk, gate, sce,
                   latched);
        end
      end
    end
    $display("%0d samples, %0d gated rising edges", samples, rises);
    if (errors == 0 && rises > 100) begin
      $display("PASS tb_gate_cell");
    end else begin
      $display("FAIL tb_gate_cell: %0d errors", errors);
    end
    $finish;
  end

endmodule

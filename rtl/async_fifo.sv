// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH          = 8,
  parameter int DEPTH_LOG2     = 3,
  parameter int RD_SYNC_STAGES = 2
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam logic [DEPTH_LOG2:0] FULL_MASK = (DEPTH_LOG2 + 1)'(3 << (DEPTH_LOG2 - 1));

  logic [WIDTH-1:0]      storage_q [DEPTH];
  logic [DEPTH_LOG2:0]   wr_gray_q;
  logic [DEPTH_LOG2:0]   wr_bin;
  logic [DEPTH_LOG2:0]   wr_bin_next;
  logic [DEPTH_LOG2:0]   rd_bin_q;
  logic [DEPTH_LOG2:0]   rd_gray_q;
  logic [DEPTH_LOG2:0]   rd_bin_next;
  logic [DEPTH_LOG2:0]   rd_gray_at_wr;
  logic [DEPTH_LOG2:0]   wr_gray_synced;
  logic [DEPTH_LOG2:0]   late_gray_q;
  logic [DEPTH_LOG2:0]   wr_gray_at_rd;
  logic                  push;
  logic                  pop;

  // Convert Gray to binary
  function automatic logic [DEPTH_LOG2:0] gray_to_bin(input logic [DEPTH_LOG2:0] gray);
    gray_to_bin[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      gray_to_bin[bit_index] = gray_to_bin[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // Cross the pointers
  sync_cell #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  sync_cell #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_synced)
  );

  // Add a third stage where the parameter asks for it
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      late_gray_q <= '0;
    end else begin
      late_gray_q <= wr_gray_synced;
    end
  end

  assign wr_gray_at_rd = (RD_SYNC_STAGES == 3) ? late_gray_q : wr_gray_synced;

  // Write side
  // The binary count is derived from the Gray register, so the two never
  // disagree, even after a write enable that changed at an edge.
  assign wr_full = (wr_gray_q == (rd_gray_at_wr ^ FULL_MASK));
  assign push = wr_en & ~wr_full;
  assign wr_bin = gray_to_bin(wr_gray_q);
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_gray_q <= '0;
    end else if (push) begin
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage_q[i] <= '0;
      end
    end else if (push && !wr_clear) begin
      storage_q[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // Read side
  assign rd_empty = (rd_gray_q == wr_gray_at_rd);
  assign pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin_q + 1'b1;
  assign rd_data = storage_q[rd_bin_q[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule

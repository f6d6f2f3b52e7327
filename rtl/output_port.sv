// Output port

module output_port (
  input  logic        brd_clk,
  input  logic        brd_rst_n,
  input  logic        core_in_reset_brd,
  input  logic        port_live,
  input  logic        fifo_empty,
  input  logic [27:0] fifo_data,
  output logic        fifo_pop,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [1:0]  out_branch,
  output logic        out_start,
  output logic [15:0] padded_count
);

  logic        head_start;
  logic        head_sop;
  logic [1:0]  head_branch;
  logic [11:0] head_i;
  logic [11:0] head_q;

  logic        valid_q;
  logic [11:0] i_q;
  logic [11:0] q_q;
  logic [1:0]  branch_q;
  logic        start_q;
  logic        in_response_q;
  logic        padding_q;
  logic        pad_pending_q;
  logic [7:0]  tap_count_q;
  logic [15:0] padded_count_q;
  logic        flush_q;

  logic advance;
  logic head_ready;
  logic pad_now;
  logic take_head;
  logic take_pad;
  logic discard_head;
  logic last_tap;
  logic flushing;
  logic flush_head;

  assign head_start = fifo_data[27];
  assign head_sop = fifo_data[26];
  assign head_branch = fifo_data[25:24];
  assign head_i = fifo_data[23:12];
  assign head_q = fifo_data[11:0];

  // Choose the next tap
  // A tap 0 in the middle of a response means its rest was lost upstream, so pad it as after a core reset.
  assign advance = ~valid_q | out_ready;
  assign flushing = core_in_reset_brd | flush_q;
  assign head_ready = ~fifo_empty & ~flushing;
  assign pad_now = in_response_q & (padding_q | pad_pending_q | core_in_reset_brd | (head_ready & head_sop));
  assign take_head = advance & ~pad_now & head_ready & (in_response_q | head_sop);
  assign take_pad = advance & pad_now;
  assign discard_head = ~in_response_q & head_ready & ~head_sop;
  assign last_tap = (tap_count_q == 8'd255);

  assign flush_head = flushing & ~fifo_empty;
  assign fifo_pop = take_head | discard_head | flush_head;

  // Discard the FIFO's words after a core reset
  // A core reset leaves the FIFO as it is, so the words written before it are
  // popped here, one an edge, until it is empty and the core runs again.
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= core_in_reset_brd | (flush_q & ~fifo_empty);
    end
  end

  // Load the port registers
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      valid_q <= 1'b0;
      i_q <= '0;
      q_q <= '0;
      branch_q <= '0;
      start_q <= 1'b0;
    end else if (take_head) begin
      valid_q <= 1'b1;
      i_q <= head_i;
      q_q <= head_q;
      branch_q <= head_branch;
      start_q <= head_start & head_sop;
    end else if (take_pad) begin
      valid_q <= 1'b1;
      i_q <= '0;
      q_q <= '0;
      start_q <= 1'b0;
    end else if (advance) begin
      valid_q <= 1'b0;
    end
  end

  // Count taps of the response
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      in_response_q <= 1'b0;
      padding_q <= 1'b0;
      tap_count_q <= '0;
    end else if (take_head && !in_response_q) begin
      in_response_q <= 1'b1;
      tap_count_q <= 8'd1;
    end else if (take_head || take_pad) begin
      tap_count_q <= tap_count_q + 8'd1;
      if (last_tap) begin
        in_response_q <= 1'b0;
        padding_q <= 1'b0;
      end else begin
        padding_q <= take_pad;
      end
    end
  end

  // Remember a core reset seen while the port was held
  // With out_ready low the pad cannot start yet, and the core may leave reset
  // before out_ready rises.
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      pad_pending_q <= 1'b0;
    end else if (take_pad) begin
      pad_pending_q <= 1'b0;
    end else if (in_response_q && core_in_reset_brd) begin
      pad_pending_q <= 1'b1;
    end
  end

  // Count padded responses
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      padded_count_q <= '0;
    end else if (take_pad && !padding_q) begin
      padded_count_q <= padded_count_q + 16'd1;
    end
  end

  // The flag falls with brd_rst_n, before these registers take their reset
  assign out_valid = valid_q & port_live;
  assign out_i = i_q;
  assign out_q = q_q;
  assign out_branch = branch_q;
  assign out_start = start_q;
  assign padded_count = padded_count_q;

endmodule

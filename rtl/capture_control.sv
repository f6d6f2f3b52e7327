// Beat counting and frame lock

module capture_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fifo_empty,
  input  logic [24:0] fifo_data,
  output logic        fifo_pop,

  input  logic [11:0] body_len,

  output logic        beat_valid,
  output logic [1:0]  beat_branch,
  output logic [7:0]  beat_sample,
  output logic        beat_header,
  output logic        beat_tail,
  output logic        beat_last_header,
  output logic [23:0] beat_data,
  output logic        parity,
  output logic        frame_start,
  output logic        lock_lost,

  output logic        locked,
  output logic [15:0] lock_losses,
  output logic [15:0] frames
);

  logic        popped_q;
  logic [24:0] raw_q;
  logic [14:0] next_index_q;
  logic [14:0] frame_beats_q;
  logic [14:0] index_q;
  logic        locked_q;
  logic        parity_q;

  logic        mark;
  logic        at_frame_end;
  logic        accept;
  logic        new_frame;
  logic        lost;
  logic        pop_clk;
  logic        beat_clk;

  // Pop at most every other cycle
  // Same-branch beats are then at least eight cycles apart, which the block
  // former's read-add-write relies on after a backlog in the FIFO.
  assign fifo_pop = !fifo_empty && !popped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= fifo_pop;
    end
  end

  // Clock the raw beat only on a pop
  // fifo_empty compares two registers, the read pointer and the synchronized
  // write pointer.
  clock_gate u_pop_clock_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    raw_q <= fifo_data;
  end

  // Clock the beat state in the cycle after a pop
  // Every load below needs popped_q, so the registers keep their own load
  // conditions. The gate also opens while rst_n is low, so that a reset held
  // from power-up reaches them on a clock edge in simulation.
  clock_gate u_beat_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | popped_q),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  // Classify the beat
  assign mark = raw_q[24];
  assign at_frame_end = next_index_q == frame_beats_q;

  always_comb begin
    accept = 1'b0;
    new_frame = 1'b0;
    lost = 1'b0;
    if (popped_q) begin
      if (!locked_q) begin
        accept = mark;
        new_frame = mark;
      end else if (at_frame_end) begin
        accept = mark;
        new_frame = mark;
        lost = !mark;
      end else begin
        accept = 1'b1;
        new_frame = mark;
        lost = mark;
      end
    end
  end

  // Track lock and the beat index
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q <= 1'b0;
      parity_q <= 1'b0;
      next_index_q <= '0;
      index_q <= '0;
      frame_beats_q <= '0;
    end else begin
      if (lost && !new_frame) begin
        locked_q <= 1'b0;
      end else if (new_frame) begin
        locked_q <= 1'b1;
      end

      if (new_frame) begin
        parity_q <= !parity_q;
        index_q <= '0;
        next_index_q <= 15'd1;
        frame_beats_q <= 15'd1024 + {1'b0, body_len, 2'b00};
      end else if (accept) begin
        index_q <= next_index_q;
        next_index_q <= next_index_q + 15'd1;
      end
    end
  end

  // Present the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      frame_start <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      beat_valid <= accept;
      frame_start <= new_frame;
      lock_lost <= lost;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (accept) begin
      beat_data <= raw_q[23:0];
    end
  end

  assign beat_branch = index_q[1:0];
  assign beat_sample = index_q[9:2];
  assign beat_header = index_q[14:10] == 5'd0;
  assign beat_tail = index_q[14:8] == 7'b0000100;
  assign beat_last_header = index_q == 15'd1023;
  assign parity = parity_q;
  assign locked = locked_q;

  // Count losses and frames
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_losses <= '0;
      frames <= '0;
    end else begin
      if (lost) begin
        lock_losses <= lock_losses + 16'd1;
      end
      if (new_frame) begin
        frames <= frames + 16'd1;
      end
    end
  end

endmodule

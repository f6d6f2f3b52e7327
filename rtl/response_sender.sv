// Response sender

module response_sender #(
  parameter int READ_DELAY = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_new,
  input  logic [3:0]  frame_mask,
  input  logic        frame_half,
  input  logic        ready_set,
  input  logic [1:0]  ready_branch,
  input  logic        cancel,
  input  logic [1:0]  cancel_branch,
  input  logic        board_reset,

  output logic [3:0]  busy_mask,
  output logic [5:0]  drops,
  output logic [1:0]  branch,
  output logic        half,
  output logic [7:0]  pending_halves,

  output logic        cap_req,
  output logic [8:0]  cap_addr,
  input  logic        cap_gnt,
  input  logic [31:0] cap_rdata,

  output logic        trk_req,
  output logic [8:0]  trk_addr,
  input  logic        trk_gnt,
  input  logic [31:0] trk_rdata,

  output logic        fifo_write,
  output logic [27:0] fifo_data,
  input  logic        fifo_full
);

  logic [15:0] pending_q;
  logic [3:0]  ready_q;
  logic        frame_half_q;

  logic        active_q;
  logic [1:0]  quarter_q;
  logic [8:0]  next_tap_q;
  logic [7:0]  tap_q;
  logic [READ_DELAY:0] tag_q;
  logic        have_q;
  logic [31:0] smooth_q;
  logic [31:0] slope_q;

  logic [15:0] candidates;
  logic [3:0]  choice;
  logic        choose;
  logic        granted;
  logic        in_pipe;
  logic        issue;
  logic        last_tap;

  logic [15:0] pending_next;
  logic [5:0]  drop_count;

  // Choose the lowest quarter point, then the lowest branch
  // Bit q * 4 + b of the pending mask stands for quarter point q of branch b.
  assign candidates = pending_q & {4{ready_q}};

  always_comb begin
    choice = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (candidates[index]) begin
        choice = 4'(index);
      end
    end
  end

  assign choose = !active_q && candidates != 16'd0 && !frame_new && !board_reset;

  // Update the pending responses and count drops
  function automatic logic [5:0] count_ones(input logic [15:0] bits);
    count_ones = '0;
    for (int index = 0; index < 16; index++) begin
      count_ones = count_ones + {5'd0, bits[index]};
    end
  endfunction

  always_comb begin
    pending_next = pending_q;
    drop_count = '0;
    if (frame_new) begin
      drop_count = count_ones(pending_q);
      pending_next = {4{frame_mask}};
    end
    if (choose) begin
      pending_next[choice] = 1'b0;
    end
    if (cancel) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        pending_next[quarter*4 + int'(cancel_branch)] = 1'b0;
      end
    end
    if (board_reset) begin
      drop_count = drop_count + count_ones(pending_next) + {5'd0, active_q};
      pending_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
      ready_q <= '0;
      frame_half_q <= 1'b0;
      drops <= '0;
    end else begin
      pending_q <= pending_next;
      drops <= drop_count;
      if (frame_new) begin
        ready_q <= '0;
        frame_half_q <= frame_half;
      end else if (ready_set) begin
        ready_q[ready_branch] <= 1'b1;
      end
    end
  end

  // Report the half that waiting responses will read
  always_comb begin
    pending_halves = '0;
    for (int index = 0; index < 4; index++) begin
      pending_halves[{frame_half_q, 2'(index)}] = pending_q[index] | pending_q[4 + index] |
                                                  pending_q[8 + index] | pending_q[12 + index];
    end
  end

  // Read one tap at a time
  // With nothing else in flight, a free FIFO slot seen now is still free
  // when the tap arrives, so no credit count is needed.
  assign granted = cap_req && cap_gnt && trk_gnt;
  assign in_pipe = cap_req || tag_q != '0 || have_q || fifo_write;
  assign issue = active_q && !in_pipe && !next_tap_q[8] && !fifo_full && !board_reset;
  assign last_tap = tap_q == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      branch <= '0;
      quarter_q <= '0;
      half <= 1'b0;
      next_tap_q <= '0;
      tap_q <= '0;
      cap_req <= 1'b0;
      tag_q <= '0;
    end else if (board_reset) begin
      active_q <= 1'b0;
      cap_req <= 1'b0;
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[READ_DELAY-1:0], granted};
      if (choose) begin
        active_q <= 1'b1;
        branch <= choice[1:0];
        quarter_q <= choice[3:2];
        half <= frame_half_q;
        next_tap_q <= '0;
      end else if (have_q && last_tap) begin
        active_q <= 1'b0;
      end
      if (issue) begin
        cap_req <= 1'b1;
      end else if (granted) begin
        cap_req <= 1'b0;
        tap_q <= next_tap_q[7:0];
        next_tap_q <= next_tap_q + 9'd1;
      end
    end
  end

  assign trk_req = cap_req;
  assign cap_addr = {half, next_tap_q[7:0]};
  assign trk_addr = {branch[1], next_tap_q[7:0]};
  assign busy_mask = active_q ? 4'd1 << branch : 4'd0;

  // Capture s and d
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_q <= 1'b0;
    end else begin
      have_q <= tag_q[READ_DELAY] && !board_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_q[READ_DELAY]) begin
      smooth_q <= trk_rdata;
      slope_q <= cap_rdata;
    end
  end

  // Extrapolate to the quarter point
  function automatic logic [11:0] extrapolate(input logic signed [15:0] smooth,
                                              input logic signed [15:0] slope,
                                              input logic [1:0] quarter);
    logic signed [17:0] scaled;
    logic signed [17:0] sum;
    logic signed [14:0] tap;
    case (quarter)
      2'd0: scaled = '0;
      2'd1: scaled = 18'(slope);
      2'd2: scaled = 18'(slope) <<< 1;
      default: scaled = 18'(slope) + (18'(slope) <<< 1);
    endcase
    sum = 18'(smooth) + (scaled >>> 2);
    tap = 15'(sum >>> 3);
    if (tap > 15'sd2047) begin
      extrapolate = 12'h7ff;
    end else if (tap < -15'sd2048) begin
      extrapolate = 12'h800;
    end else begin
      extrapolate = tap[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data <= '0;
    end else begin
      fifo_write <= have_q && !board_reset;
      if (have_q) begin
        fifo_data[27] <= tap_q == 8'd0 && quarter_q == 2'd0;
        fifo_data[26] <= tap_q == 8'd0;
        fifo_data[25:24] <= branch;
        fifo_data[23:12] <= extrapolate(smooth_q[31:16], slope_q[31:16], quarter_q);
        fifo_data[11:0] <= extrapolate(smooth_q[15:0], slope_q[15:0], quarter_q);
      end
    end
  end

endmodule

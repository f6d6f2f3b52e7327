// Cyclic-block former

module block_former #(
  parameter int READ_DELAY = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [1:0]   beat_branch,
  input  logic [7:0]   beat_sample,
  input  logic         beat_header,
  input  logic         beat_tail,
  input  logic         beat_last_header,
  input  logic [23:0]  beat_data,
  input  logic         parity,
  input  logic         lock_lost,

  input  logic [3:0]   sender_busy,
  input  logic         sender_half,
  input  logic [7:0]   work_halves,
  input  logic [7:0]   queued_halves,
  input  logic [7:0]   pending_halves,

  output logic [3:0]   cap_req,
  output logic [3:0]   cap_we,
  output logic [35:0]  cap_addr,
  output logic [127:0] cap_wdata,
  input  logic [127:0] cap_rdata,

  output logic         header_end,
  output logic [3:0]   tail_valid
);

  localparam int STAGES = READ_DELAY + 2;

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic        header_read;
  logic        last_tail;
  logic [3:0]  suppress_q;
  logic [3:0]  work_busy;

  assign sample_i = {{4{beat_data[23]}}, beat_data[23:12]};
  assign sample_q = {{4{beat_data[11]}}, beat_data[11:0]};
  assign header_read = beat_header && beat_sample < 8'd64;
  assign last_tail = beat_tail && beat_sample == 8'd63;

  // Per-branch request registers
  // A header sample below 64 is first read and then written back from the
  // same register, since the next sample of that branch is eight cycles away.
  for (genvar branch = 0; branch < 4; branch++) begin : g_branch
    logic                mine;
    logic                half_in_use;
    logic                write_header;
    logic                write_tail;
    logic [STAGES-1:0]   pending_q;
    logic [31:0]         stored;
    logic [31:0]         held;
    logic [15:0]         sum_i;
    logic [15:0]         sum_q;

    assign mine = beat_valid && beat_branch == branch;

    // Leave the header out of a half that running or waiting work still reads
    // A hold-off that keeps a response in flight across two header ends, or two
    // early frame marks, can bring the header to that half. The block is never
    // estimated then, because its tail was suppressed or lock was lost.
    assign half_in_use = (sender_busy[branch] && sender_half == parity) ||
                         work_halves[{parity, 2'(branch)}] || queued_halves[{parity, 2'(branch)}] ||
                         pending_halves[{parity, 2'(branch)}];
    assign write_header = mine && beat_header && !half_in_use;
    assign write_tail = mine && beat_tail && !suppress_q[branch];
    assign stored = cap_rdata[branch*32 +: 32];
    assign held = cap_wdata[branch*32 +: 32];

    // Add the stored tail
    assign sum_i = stored[31:16] + held[31:16];
    assign sum_q = stored[15:0] + held[15:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= '0;
      end else begin
        pending_q <= {pending_q[STAGES-2:0], write_header && header_read};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cap_req[branch] <= 1'b0;
        cap_we[branch] <= 1'b0;
        cap_addr[branch*9 +: 9] <= '0;
        cap_wdata[branch*32 +: 32] <= '0;
      end else begin
        cap_req[branch] <= 1'b0;
        if (pending_q[STAGES-1]) begin
          cap_req[branch] <= 1'b1;
          cap_we[branch] <= 1'b1;
          cap_wdata[branch*32 +: 32] <= {sum_i, sum_q};
        end else if (write_header) begin
          cap_req[branch] <= 1'b1;
          cap_we[branch] <= !header_read;
          cap_addr[branch*9 +: 9] <= {parity, beat_sample};
          cap_wdata[branch*32 +: 32] <= {sample_i, sample_q};
        end else if (write_tail) begin
          cap_req[branch] <= 1'b1;
          cap_we[branch] <= 1'b1;
          cap_addr[branch*9 +: 9] <= {!parity, beat_sample};
          cap_wdata[branch*32 +: 32] <= {sample_i, sample_q};
        end
      end
    end

    // Track the tail of this branch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_valid[branch] <= 1'b0;
      end else if (lock_lost || header_end) begin
        tail_valid[branch] <= 1'b0;
      end else if (write_tail && last_tail) begin
        tail_valid[branch] <= 1'b1;
      end
    end
  end

  // Mark the header end
  // The pulse comes with the request for the last header sample, so the
  // suppression mask is in place before the first tail beat. A branch whose
  // transform or tracker pass still runs gets no tail either, because after an
  // early frame mark the tail can go to the half that the pass uses.
  assign work_busy = work_halves[3:0] | work_halves[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_end <= 1'b0;
      suppress_q <= '0;
    end else begin
      header_end <= beat_valid && beat_last_header;
      if (header_end) begin
        suppress_q <= sender_busy | work_busy;
      end
    end
  end

endmodule

// Reciprocal pacing invariants

module engine_pacing_check #(
  parameter int LANES = 1
) (
  input logic        pipeline_clk,
  input logic        rst_n,
  input logic        busy_q,
  input logic [2:0]  pass_q,
  input logic [3:0]  stage_q,
  input logic [7:0]  write_count_q,
  input logic [8:0]  bin_q,
  input logic [8:0]  bin_next,
  input logic [6:0]  group_read_q,
  input logic [6:0]  group_next,
  input logic        rcp_req_q,
  input logic [7:0]  rcp_addr_q,
  input logic [10:0] tag0_q,
  input logic [10:0] tag1_q,
  input logic [10:0] tag2_q,
  input logic [11:0] stage1_q,
  input logic [11:0] stage2_q,
  input logic [11:0] stage3_q,
  input logic [9:0]  stage4_q
);

  localparam logic [2:0] PASS_IDLE = 3'd0;
  localparam logic [2:0] PASS_LOAD = 3'd1;
  localparam logic [2:0] PASS_FORWARD = 3'd2;
  localparam logic [2:0] PASS_MULTIPLY = 3'd3;
  localparam logic [2:0] PASS_INVERSE = 3'd4;

  // Cycles from the grant of an odd bin to its write-back
  localparam int DEPTH = (LANES == 2) ? 5 : 6;

  logic       multiply;
  logic [3:0] multiply_age_q;
  logic [3:0] since_multiply_q = 4'd15;
  logic [9:0] granted_bins;
  logic [9:0] read_bins;
  logic       read_pending;
  logic       odd_tag1;
  logic       odd_tag2;
  logic       odd_stage1;
  logic       odd_stage2;
  logic       odd_stage3;
  logic       odd_stage4;
  logic       write_back;
  logic       pacing;

  assign multiply = pass_q == PASS_MULTIPLY;

  // The compare under proof
  assign pacing = {1'b0, bin_next[7:2]} < group_next;

  // Count cycles in and after the multiply pass
  // These ghost counters run on the gated clock, so they count the engine's
  // own cycles. The start value matters only in a bench, where reset can end
  // before the gated clock first runs.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_age_q <= '0;
      since_multiply_q <= 4'd15;
    end else if (multiply) begin
      multiply_age_q <= (multiply_age_q == 4'd15) ? 4'd15 : multiply_age_q + 4'd1;
      since_multiply_q <= '0;
    end else begin
      multiply_age_q <= '0;
      since_multiply_q <= (since_multiply_q == 4'd15) ? 4'd15 : since_multiply_q + 4'd1;
    end
  end

  // Name the pipeline entries of odd bins
  // An odd bin's entry turns into a bank write when it leaves the chain.
  assign odd_tag1 = tag1_q[10] & tag1_q[8];
  assign odd_tag2 = tag2_q[10] & tag2_q[8];
  assign odd_stage1 = stage1_q[11] & stage1_q[9];
  assign odd_stage2 = stage2_q[11] & stage2_q[9];
  assign odd_stage3 = stage3_q[11] & stage3_q[9];
  assign odd_stage4 = stage4_q[9] & stage4_q[7];
  assign write_back = (LANES == 2) ? odd_stage3 : odd_stage4;

  assign granted_bins = {1'b0, bin_q};
  assign read_bins = {1'b0, group_read_q, 2'b00};
  assign read_pending = multiply & (group_read_q >= 7'd2) & ~group_read_q[6] &
                        ({1'b0, bin_q[8:2]} >= group_read_q - 7'd1);

  always_comb begin
    if (multiply) begin
      assert (pacing);
    end

    // Pass and request state
    assert (pass_q <= 3'd5);
    assert (busy_q == (pass_q != PASS_IDLE));
    assert (rcp_req_q == (~bin_q[8] & ({1'b0, bin_q[7:2]} < group_read_q)));
    assert (rcp_addr_q[0] == bin_q[1] && rcp_addr_q[7] == bin_q[0]);
    if (pass_q == PASS_LOAD || pass_q == PASS_FORWARD) begin
      assert (bin_q == '0 && group_read_q == '0);
    end

    // Bins and groups in the multiply pass
    if (multiply) begin
      assert (stage_q == 4'd2);
      assert (bin_q <= 9'd256 && group_read_q <= 7'd64);
      assert (group_read_q <= {1'b0, bin_q[8:2]} + 7'd2);
      if (multiply_age_q == 4'd0) begin
        assert (bin_q == '0 && group_read_q == '0);
      end else begin
        assert (granted_bins < read_bins || (bin_q == 9'd256 && group_read_q == 7'd64));
      end
      if (multiply_age_q == 4'd1) begin
        assert (bin_q == '0 && group_read_q == 7'd1);
      end
      if (multiply_age_q >= 4'd2) begin
        assert (group_read_q >= 7'd2);
      end
      if (multiply_age_q >= 4'd1 && multiply_age_q < 4'd15) begin
        assert (bin_q < 9'(multiply_age_q));
      end
    end

    // Stages carry no odd entry outside the multiply pass
    if (!multiply) begin
      if (since_multiply_q >= 4'd1) assert (!odd_stage1);
      if (since_multiply_q >= 4'd2) assert (!odd_stage2);
      if (since_multiply_q >= 4'd3) assert (!odd_stage3);
      if (since_multiply_q >= 4'd4) assert (!odd_stage4);
    end
    if (pass_q == PASS_INVERSE && since_multiply_q < 4'd4) begin
      assert (stage_q == 4'd2 && write_count_q <= 8'(since_multiply_q));
    end
    if (pass_q != PASS_MULTIPLY && pass_q != PASS_INVERSE) begin
      assert (since_multiply_q >= 4'd4);
    end

    // Entries left from the forward pass drain in order
    if (multiply) begin
      if (multiply_age_q == 4'd0) assert (!odd_stage1);
      if (multiply_age_q <= 4'd1) assert (!odd_stage2);
      if (multiply_age_q <= 4'd2) assert (!odd_stage3);
      if (multiply_age_q <= 4'd3) assert (!odd_stage4);
      if (multiply_age_q >= 4'd1) assert (!tag0_q[10]);
      if (multiply_age_q == 4'd2) assert (!odd_tag1);
      if (multiply_age_q == 4'd3) assert (!odd_tag2);
      if (multiply_age_q == 4'd4) assert (!odd_stage1);
      if (multiply_age_q == 4'd5) assert (!odd_stage2);
      if (multiply_age_q == 4'd6) assert (!odd_stage3);
      if (multiply_age_q == 4'd7 && LANES == 1) assert (!odd_stage4);
    end

    // Grants alternate between even and odd bins
    if (multiply && multiply_age_q >= 4'd2 && odd_tag1) begin
      assert (!bin_q[0]);
    end
    if (multiply) begin
      if (multiply_age_q >= 4'd3) assert (!(odd_tag1 && odd_tag2));
      if (multiply_age_q >= 4'd4) assert (!(odd_tag2 && odd_stage1));
      if (multiply_age_q >= 4'd5) assert (!(odd_stage1 && odd_stage2));
      if (multiply_age_q >= 4'd6) assert (!(odd_stage2 && odd_stage3));
      if (multiply_age_q >= 4'd7 && LANES == 1) assert (!(odd_stage3 && odd_stage4));
    end

    // A group read waits behind at most one write
    if (read_pending && multiply_age_q >= 4'(DEPTH + 2)) begin
      assert (granted_bins + 10'd3 <= read_bins);
      if (granted_bins + 10'd3 == read_bins) begin
        assert (!write_back);
      end
    end
  end

endmodule

bind transform_engine engine_pacing_check #(.LANES(LANES)) u_pacing_check (.*);

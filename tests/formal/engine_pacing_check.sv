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
  input logic [9:0]  stage4_q,
  input logic        rcp_grant,
  input logic        write_issue,
  input logic [5:0]  class_count_q [2],
  input logic [8:0]  tag3_q,
  input logic        accept,
  input logic [8:0]  load_index_q,
  input logic        cap_req_q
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
  logic       granted_tag1_q;
  logic       granted_tag2_q;
  logic       granted_stage1_q;
  logic       granted_stage2_q;
  logic       granted_stage3_q;
  logic       granted_stage4_q;
  logic       granted_write;
  logic [3:0] in_flight;
  logic [3:0] load_in_flight;
  logic [3:0] odd_in_flight;
  logic       pipeline_empty;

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

  // Follow each entry that a table grant started
  // A multiply-pass bank write must come from such an entry, never from a
  // read tag or lane entry left over from the last forward pass.
  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_tag1_q <= 1'b0;
      granted_tag2_q <= 1'b0;
      granted_stage1_q <= 1'b0;
      granted_stage2_q <= 1'b0;
      granted_stage3_q <= 1'b0;
      granted_stage4_q <= 1'b0;
    end else begin
      granted_tag1_q <= rcp_grant;
      granted_tag2_q <= granted_tag1_q;
      granted_stage1_q <= granted_tag2_q;
      granted_stage2_q <= granted_stage1_q;
      granted_stage3_q <= granted_stage2_q;
      granted_stage4_q <= granted_stage3_q;
    end
  end

  // Count the reads of a butterfly pass still in flight
  // With one lane a read turns into two lane entries, and only the second writes.
  always_comb begin
    if (LANES == 2) begin
      in_flight = 4'(tag0_q[10]) + 4'(tag1_q[10]) + 4'(tag2_q[10]) + 4'(stage1_q[11]) + 4'(stage2_q[11]) +
                  4'(stage3_q[11]);
    end else begin
      in_flight = 4'(tag0_q[10]) + 4'(tag1_q[10]) + 4'(tag2_q[10]) + 4'(tag3_q[8]) +
                  4'(stage1_q[11] & stage1_q[10]) + 4'(stage2_q[11] & stage2_q[10]) + 4'(stage3_q[11] & stage3_q[10]);
    end
  end

  // Count the pairs of the load pass still in flight
  always_comb begin
    load_in_flight = 4'(tag1_q[10] & tag1_q[8]) + 4'(tag2_q[10] & tag2_q[8]) + 4'(stage1_q[11]) +
                     4'(stage2_q[11]) + 4'(stage3_q[11]);
    if (LANES == 1) begin
      load_in_flight = load_in_flight + 4'(stage4_q[9]);
    end
  end

  // Count the odd bins of the multiply pass still in flight
  always_comb begin
    odd_in_flight = 4'(odd_tag1) + 4'(odd_tag2) + 4'(odd_stage1) + 4'(odd_stage2) + 4'(odd_stage3);
    if (LANES == 1) begin
      odd_in_flight = odd_in_flight + 4'(odd_stage4);
    end
  end

  assign pipeline_empty = !tag0_q[10] && !tag1_q[10] && !tag2_q[10] && !tag3_q[8] && !stage1_q[11] &&
                          !stage2_q[11] && !stage3_q[11] && !stage4_q[9];

  assign granted_write = (LANES == 2) ? granted_stage3_q : granted_stage4_q;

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

    // Start from an empty pipeline
    // The engine unit bench checks this at every start, because the proof
    // does not follow the output pass.
    if (accept) begin
      assume (pipeline_empty);
    end

    // Table requests belong to the multiply pass
    if (!multiply) begin
      assert (!rcp_req_q);
    end

    // The load pass writes once for every pair, and nothing else is in flight
    if (pass_q == PASS_LOAD) begin
      assert (!tag0_q[10] && load_index_q <= 9'd256 && write_count_q <= 8'd127);
      assert (!cap_req_q || load_index_q <= 9'd255);
      if (tag1_q[10] && !tag1_q[8]) assert (load_index_q[0]);
      if (tag2_q[10] && !tag2_q[8]) assert (load_index_q[0] || (tag1_q[10] && tag1_q[8]));
      assert (8'(load_index_q[8:1]) == write_count_q + 8'(load_in_flight));
    end

    // Forward passes write once for every read, and nothing else is in flight
    if (pass_q == PASS_FORWARD) begin
      assert (class_count_q[0] <= 6'd32 && class_count_q[1] <= 6'd32 && write_count_q <= 8'd63);
      assert (8'(class_count_q[0]) + 8'(class_count_q[1]) == write_count_q + 8'(in_flight));
    end
    if (pass_q == PASS_FORWARD && LANES == 1) begin
      if (stage1_q[11] && !stage1_q[10]) assert (tag3_q[8]);
      if (stage2_q[11] && !stage2_q[10]) assert (stage1_q[11] && stage1_q[10]);
      if (stage3_q[11] && !stage3_q[10]) assert (stage2_q[11] && stage2_q[10]);
      assert (!(tag0_q[10] && tag1_q[10]) && !(tag1_q[10] && tag2_q[10]) && !(tag2_q[10] && tag3_q[8]));
    end

    // The multiply pass starts with nothing of the forward pass but its last write
    if (multiply && multiply_age_q == 4'd0) begin
      assert (!tag0_q[10] && !tag1_q[10] && !tag2_q[10] && !tag3_q[8]);
      assert (!stage1_q[11] && !stage2_q[11] && !stage3_q[11] && !odd_stage4);
    end

    // The multiply pass writes once for every odd bin granted
    if (multiply) begin
      assert (write_count_q <= 8'd127);
      assert (8'(bin_q[8:1]) == write_count_q + 8'(odd_in_flight));
    end

    // Multiply-pass writes come from granted bins only
    if (multiply) begin
      if (tag1_q[10]) assert (granted_tag1_q);
      if (tag2_q[10]) assert (granted_tag2_q);
      if (odd_stage1) assert (granted_stage1_q);
      if (odd_stage2) assert (granted_stage2_q);
      if (odd_stage3) assert (granted_stage3_q);
      if (odd_stage4) assert (granted_stage4_q);
      if (write_issue) assert (granted_write);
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

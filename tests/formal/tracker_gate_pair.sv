// Tap tracker behind its gate and behind an open gate

module tracker_gate_pair (
  input  logic        clk,
  input  logic        first_step,
  input  logic        rst_n,
  input  logic        start,
  input  logic        branch_msb,
  input  logic        half,
  input  logic [22:0] noise_sum,
  input  logic [7:0]  thr_mult,
  input  logic [2:0]  alpha,
  input  logic        state_valid,
  input  logic        cap_gnt,
  input  logic [31:0] cap_rdata,
  input  logic        trk_gnt,
  input  logic [31:0] trk_rdata,
  output logic        busy,
  output logic        done
);

  logic gated_clk;
  logic open_clk;
  logic open_busy;
  logic open_done;
  logic [1:0] open_req;
  logic [1:0] gated_req;
  logic [1:0] open_we;
  logic [1:0] gated_we;
  logic [8:0] open_addr [2];
  logic [8:0] gated_addr [2];
  logic [31:0] open_wdata [2];
  logic [31:0] gated_wdata [2];

  // Gate one copy as the core does, and hold the other's gate open
  clock_gate u_gated_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | start | busy | done),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  clock_gate u_open_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | start | busy | done),
    .test_enable (1'b1),
    .gated_clk   (open_clk)
  );

  tap_tracker u_gated (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .start       (start),
    .branch_msb  (branch_msb),
    .half        (half),
    .noise_sum   (noise_sum),
    .thr_mult    (thr_mult),
    .alpha       (alpha),
    .state_valid (state_valid),
    .busy        (busy),
    .done        (done),
    .cap_req     (gated_req[0]),
    .cap_we      (gated_we[0]),
    .cap_addr    (gated_addr[0]),
    .cap_wdata   (gated_wdata[0]),
    .cap_gnt     (cap_gnt),
    .cap_rdata   (cap_rdata),
    .trk_req     (gated_req[1]),
    .trk_we      (gated_we[1]),
    .trk_addr    (gated_addr[1]),
    .trk_wdata   (gated_wdata[1]),
    .trk_gnt     (trk_gnt),
    .trk_rdata   (trk_rdata)
  );

  tap_tracker u_open (
    .clk         (open_clk),
    .rst_n       (rst_n),
    .start       (start),
    .branch_msb  (branch_msb),
    .half        (half),
    .noise_sum   (noise_sum),
    .thr_mult    (thr_mult),
    .alpha       (alpha),
    .state_valid (state_valid),
    .busy        (open_busy),
    .done        (open_done),
    .cap_req     (open_req[0]),
    .cap_we      (open_we[0]),
    .cap_addr    (open_addr[0]),
    .cap_wdata   (open_wdata[0]),
    .cap_gnt     (cap_gnt),
    .cap_rdata   (cap_rdata),
    .trk_req     (open_req[1]),
    .trk_we      (open_we[1]),
    .trk_addr    (open_addr[1]),
    .trk_wdata   (open_wdata[1]),
    .trk_gnt     (trk_gnt),
    .trk_rdata   (trk_rdata)
  );

  // Start both copies from one state
  // The slot registers have no reset, and nothing reads them before a pass
  // writes them, so both copies begin with the same unknown contents.
  always_comb begin
    if (first_step) begin
      assume (u_open.work_q == u_gated.work_q && u_open.keep_q == u_gated.keep_q);
      assume (u_open.old_q == u_gated.old_q);
    end
  end

  // Compare every output in every step
  always_comb begin
    assert (open_busy == busy && open_done == done);
    assert (open_req == gated_req && open_we == gated_we);
    assert (open_addr[0] == gated_addr[0] && open_addr[1] == gated_addr[1]);
    assert (open_wdata[0] == gated_wdata[0] && open_wdata[1] == gated_wdata[1]);
  end

  // Count the reads that have returned or wait
  logic [8:0] cap_have;
  logic [8:0] trk_have;
  logic       cap_pending;
  logic       trk_pending;

  assign cap_have = 9'($countones(u_gated.have_estimate_q));
  assign trk_have = 9'($countones(u_gated.have_old_q));
  assign cap_pending = u_gated.cap_req && !u_gated.cap_we;
  assign trk_pending = u_gated.trk_req && !u_gated.trk_we;

  // Hold the idle tracker's state, where the open gate passes edges
  always_comb begin
    if (!u_gated.busy) begin
      assert (u_gated.mult_count_q == 4'd0);
      assert (!u_gated.cap_req && !u_gated.trk_req);
      assert (u_gated.cap_tag_q == '0 && u_gated.trk_tag_q == '0);
      assert (u_gated.have_estimate_q == '0 && u_gated.have_old_q == '0);
      assert (u_gated.stage1_q == u_gated.stage2_q);
      assert (u_gated.cap_write_q == u_gated.stage2_q && u_gated.trk_write_q == u_gated.stage2_q);
      assert (u_gated.cap_written_q == u_gated.cap_write_q && u_gated.trk_written_q == u_gated.trk_write_q);
      assert (u_gated.stage1_q == 9'd0 || u_gated.stage1_q == 9'd256);
      assert (u_gated.cap_read_q == u_gated.stage1_q && u_gated.trk_read_q == u_gated.stage1_q);
    end


    // Order the pointers of a pass
    assert (u_gated.cap_write_q - u_gated.cap_written_q == 9'(u_gated.cap_req && u_gated.cap_we));
    assert (u_gated.trk_write_q - u_gated.trk_written_q == 9'(u_gated.trk_req && u_gated.trk_we));
    assert (u_gated.cap_write_q <= u_gated.stage2_q && u_gated.trk_write_q <= u_gated.stage2_q);
    assert (u_gated.stage2_q <= u_gated.stage1_q && u_gated.stage1_q <= u_gated.stage2_q + 9'd1);
    assert (u_gated.stage1_q <= 9'd256);
    assert (u_gated.cap_read_q <= 9'd256 && u_gated.trk_read_q <= 9'd256);
    assert (u_gated.cap_read_q <= u_gated.cap_write_q + 9'd4 && u_gated.cap_read_q <= u_gated.trk_write_q + 9'd4);
    assert (u_gated.trk_read_q <= u_gated.cap_write_q + 9'd4 && u_gated.trk_read_q <= u_gated.trk_write_q + 9'd4);
    if (u_gated.busy && u_gated.mult_count_q != 4'd8) begin
      assert (u_gated.read_limit_q <= u_gated.cap_write_q + 9'd4 && u_gated.read_limit_q <= u_gated.trk_write_q + 9'd4);
    end
    if (u_gated.busy && u_gated.mult_count_q == 4'd8) begin
      assert (u_gated.cap_read_q == 9'd0 && u_gated.trk_read_q == 9'd0 && u_gated.stage1_q == 9'd0);
      assert (u_gated.cap_write_q == 9'd0 && u_gated.trk_write_q == 9'd0 && !u_gated.cap_req && !u_gated.trk_req);
      assert (u_gated.cap_tag_q == '0 && u_gated.trk_tag_q == '0);
      assert (u_gated.have_estimate_q == '0 && u_gated.have_old_q == '0);
    end
    if (u_gated.mult_count_q != 4'd0) begin
      assert (u_gated.cap_read_q == 9'd0 && u_gated.cap_write_q == 9'd0 && u_gated.stage1_q == 9'd0);
      assert (u_gated.have_estimate_q == '0 && u_gated.cap_tag_q == '0 && !u_gated.cap_req);
      assert (u_gated.mult_count_q <= 4'd8 && u_gated.busy);
    end


    // Return reads in order, the oldest in the have flags
    assert (u_gated.cap_read_q == u_gated.stage1_q + cap_have + 9'(u_gated.cap_tag_q[1]) +
            9'(u_gated.cap_tag_q[0]) + 9'(cap_pending));
    assert (u_gated.trk_read_q == u_gated.stage1_q + trk_have + 9'(u_gated.trk_tag_q[1]) +
            9'(u_gated.trk_tag_q[0]) + 9'(trk_pending));
    for (int offset = 0; offset < 4; offset++) begin
      assert (u_gated.have_estimate_q[2'(u_gated.stage1_q[1:0] + 2'(offset))] == (offset < cap_have));
      assert (u_gated.have_old_q[2'(u_gated.stage1_q[1:0] + 2'(offset))] == (offset < trk_have));
    end
    if (u_gated.cap_tag_q[1]) begin
      assert (u_gated.cap_tag_slot_q[1] == 2'(u_gated.stage1_q + cap_have));
    end
    if (u_gated.cap_tag_q[0]) begin
      assert (u_gated.cap_tag_slot_q[0] == 2'(u_gated.stage1_q + cap_have + 9'(u_gated.cap_tag_q[1])));
    end
    if (cap_pending) begin
      assert (u_gated.cap_addr[1:0] == 2'(u_gated.cap_read_q - 9'd1));
    end
    if (u_gated.trk_tag_q[1]) begin
      assert (u_gated.trk_tag_slot_q[1] == 2'(u_gated.stage1_q + trk_have));
    end
    if (u_gated.trk_tag_q[0]) begin
      assert (u_gated.trk_tag_slot_q[0] == 2'(u_gated.stage1_q + trk_have + 9'(u_gated.trk_tag_q[1])));
    end
    if (trk_pending) begin
      assert (u_gated.trk_addr[1:0] == 2'(u_gated.trk_read_q - 9'd1));
    end

    // Clear busy before done
    if (u_gated.done) begin
      assert (!u_gated.busy);
    end
  end

  // Tie the state of both copies together
  // read_limit_q differs from reset to the first pass, and a read tag's slot
  // while the tag is clear, because the gated copy holds both then.
  always_comb begin
    assert (u_open.high_bank_q == u_gated.high_bank_q && u_open.half_q == u_gated.half_q);
    assert (u_open.alpha_q == u_gated.alpha_q && u_open.valid_q == u_gated.valid_q);
    assert (u_open.noise_q == u_gated.noise_q && u_open.mult_bits_q == u_gated.mult_bits_q);
    assert (u_open.mult_count_q == u_gated.mult_count_q && u_open.product_q == u_gated.product_q);
    assert (u_open.cap_read_q == u_gated.cap_read_q && u_open.trk_read_q == u_gated.trk_read_q);
    assert (u_open.cap_write_q == u_gated.cap_write_q && u_open.trk_write_q == u_gated.trk_write_q);
    assert (u_open.cap_written_q == u_gated.cap_written_q && u_open.trk_written_q == u_gated.trk_written_q);
    assert (u_open.stage1_q == u_gated.stage1_q && u_open.stage2_q == u_gated.stage2_q);
    assert (u_open.have_estimate_q == u_gated.have_estimate_q && u_open.have_old_q == u_gated.have_old_q);
    assert (u_open.work_q == u_gated.work_q && u_open.keep_q == u_gated.keep_q && u_open.old_q == u_gated.old_q);
    assert (u_open.cap_tag_q == u_gated.cap_tag_q && u_open.trk_tag_q == u_gated.trk_tag_q);
    if (busy) begin
      assert (u_open.read_limit_q == u_gated.read_limit_q);
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (u_gated.cap_tag_q[stage]) begin
        assert (u_open.cap_tag_slot_q[stage] == u_gated.cap_tag_slot_q[stage]);
      end
      if (u_gated.trk_tag_q[stage]) begin
        assert (u_open.trk_tag_slot_q[stage] == u_gated.trk_tag_slot_q[stage]);
      end
    end
  end

endmodule

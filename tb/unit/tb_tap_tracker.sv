// Tap tracker unit bench

`timescale 1ns / 1ps

module tb_tap_tracker;

  localparam int CASES = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.134 clk = !clk;

  logic        start = 1'b0;
  logic        branch_msb = 1'b0;
  logic        half = 1'b0;
  logic [22:0] noise_sum = '0;
  logic [7:0]  thr_mult = '0;
  logic [2:0]  alpha = '0;
  logic        state_valid = 1'b0;
  logic        busy;
  logic        done;

  logic        cap_req;
  logic        cap_we;
  logic [8:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        cap_gnt;
  logic [31:0] cap_rdata;
  logic        trk_req;
  logic        trk_we;
  logic [8:0]  trk_addr;
  logic [31:0] trk_wdata;
  logic        trk_gnt;
  logic [31:0] trk_rdata;

  // Gate the tracker as the core does
  logic test_enable = 1'b0;
  logic tracker_clk;

  clock_gate u_tracker_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | start | busy | done),
    .test_enable (test_enable),
    .gated_clk   (tracker_clk)
  );

  tap_tracker u_tracker (
    .clk         (tracker_clk),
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
    .cap_req     (cap_req),
    .cap_we      (cap_we),
    .cap_addr    (cap_addr),
    .cap_wdata   (cap_wdata),
    .cap_gnt     (cap_gnt),
    .cap_rdata   (cap_rdata),
    .trk_req     (trk_req),
    .trk_we      (trk_we),
    .trk_addr    (trk_addr),
    .trk_wdata   (trk_wdata),
    .trk_gnt     (trk_gnt),
    .trk_rdata   (trk_rdata)
  );

  // Refuse grants at random and read elsewhere instead
  // The foreign reads change the registered read data, as another unit would.
  int cap_refuse_percent = 0;
  int trk_refuse_percent = 0;
  logic cap_refused;
  logic trk_refused;
  logic [8:0] cap_other;
  logic [8:0] trk_other;

  always @(negedge clk) begin
    cap_refused = $urandom_range(99) < cap_refuse_percent;
    trk_refused = $urandom_range(99) < trk_refuse_percent;
    cap_other = 9'($urandom);
    trk_other = 9'($urandom);
  end

  assign cap_gnt = cap_req && !cap_refused;
  assign trk_gnt = trk_req && !trk_refused;

  unit_sram u_capture (
    .clk   (clk),
    .men   (cap_req || cap_refused),
    .wen   (cap_gnt && cap_we),
    .addr  (cap_gnt ? cap_addr : cap_other),
    .wdata (cap_wdata),
    .rdata (cap_rdata)
  );

  unit_sram u_state (
    .clk   (clk),
    .men   (trk_req || trk_refused),
    .wen   (trk_gnt && trk_we),
    .addr  (trk_gnt ? trk_addr : trk_other),
    .wdata (trk_wdata),
    .rdata (trk_rdata)
  );

  logic [34:0] params [CASES];
  logic [31:0] estimate [CASES*256];
  logic [31:0] state [CASES*256];
  logic [31:0] smooth [CASES*256];
  logic [31:0] slope [CASES*256];

  int errors = 0;
  int gated_edges = 0;

  always @(posedge tracker_clk) gated_edges++;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Check that the idle tracker holds with its gate closed, and shifts with test_enable
  // The pass inputs change meanwhile, and the registers must keep their values.
  task automatic check_idle_gate();
    int edges_before;
    logic [8:0] limit_before;
    logic [8:0] addresses_before [2];
    logic [22:0] noise_before;
    repeat (4) @(negedge clk);
    edges_before = gated_edges;
    limit_before = u_tracker.read_limit_q;
    addresses_before = '{cap_addr, trk_addr};
    noise_before = u_tracker.noise_q;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
      noise_sum = 23'($urandom);
      thr_mult = 8'($urandom);
      state_valid = 1'($urandom);
    end
    if (gated_edges != edges_before) begin
      fail($sformatf("%0d edges passed the idle tracker's gate", gated_edges - edges_before));
    end
    if (u_tracker.read_limit_q !== limit_before || u_tracker.noise_q !== noise_before ||
        cap_addr !== addresses_before[0] || trk_addr !== addresses_before[1]) begin
      fail("tracker registers changed behind the closed gate");
    end

    // Open the gate with test_enable, then close it again
    edges_before = gated_edges;
    test_enable = 1'b1;
    repeat (10) @(negedge clk);
    test_enable = 1'b0;
    if (gated_edges - edges_before != 10) begin
      fail($sformatf("%0d of 10 edges passed with test_enable high", gated_edges - edges_before));
    end
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    if (gated_edges != edges_before) begin
      fail("the gate stayed open after test_enable fell");
    end
    $display("idle gate closed for 20 cycles, open for 10 with test_enable");
  endtask

  initial begin
    string folder;
    int cycles;
    int bad;
    logic [31:0] junk_capture [512];
    logic [31:0] junk_state [512];

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "../vectors";
    end
    $readmemh({folder, "/tracker_params.hex"}, params);
    $readmemh({folder, "/tracker_estimate.hex"}, estimate);
    $readmemh({folder, "/tracker_state.hex"}, state);
    $readmemh({folder, "/tracker_smooth.hex"}, smooth);
    $readmemh({folder, "/tracker_slope.hex"}, slope);
    if ($isunknown(params[CASES-1]) || $isunknown(slope[CASES*256-1])) begin
      $display("FAIL tb_tap_tracker: vectors missing in %s", folder);
      $finish;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < CASES; index++) begin

      // Fill both SRAMs, the pass's words and the rest
      for (int address = 0; address < 512; address++) begin
        junk_capture[address] = $urandom;
        junk_state[address] = $urandom;
      end
      half = 1'($urandom);
      branch_msb = 1'($urandom);
      for (int address = 0; address < 512; address++) begin
        u_capture.mem[address] = junk_capture[address];
        u_state.mem[address] = junk_state[address];
      end
      for (int tap = 0; tap < 256; tap++) begin
        u_capture.mem[{half, 8'(tap)}] = estimate[index*256 + tap];
        u_state.mem[{branch_msb, 8'(tap)}] = state[index*256 + tap];
      end
      cap_refuse_percent = index == 0 ? 0 : index % 2 == 0 ? 30 : 10;
      trk_refuse_percent = index == 0 ? 0 : index % 2 == 0 ? 50 : 20;

      // Check the gate between passes
      if (index == 1) begin
        check_idle_gate();
      end

      // Run the pass
      // Drive start at the falling edge, because a register behind the gate
      // would take a value assigned at its own rising edge in Verilator.
      {state_valid, alpha, thr_mult, noise_sum} = params[index];
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 5000) begin
          fail("pass does not end");
          break;
        end
      end

      // Compare with the model
      bad = 0;
      for (int address = 0; address < 512; address++) begin
        logic [31:0] want_capture;
        logic [31:0] want_state;
        want_capture = address[8] == half ? slope[index*256 + address[7:0]] : junk_capture[address];
        want_state = address[8] == branch_msb ? smooth[index*256 + address[7:0]] : junk_state[address];
        if (u_capture.mem[address] !== want_capture) begin
          bad++;
          if (bad < 4) begin
            fail($sformatf("case %0d capture word %0d: %h, expected %h", index, address, u_capture.mem[address], want_capture));
          end
        end
        if (u_state.mem[address] !== want_state) begin
          bad++;
          if (bad < 4) begin
            fail($sformatf("case %0d state word %0d: %h, expected %h", index, address, u_state.mem[address], want_state));
          end
        end
      end
      if (bad != 0) begin
        fail($sformatf("case %0d: %0d words differ", index, bad));
      end
      $display("case %0d: valid %0d alpha %0d thr_mult %0d noise %0d, refusals %0d%%/%0d%%, %0d cycles, %0d bad words",
               index, state_valid, alpha, thr_mult, noise_sum, cap_refuse_percent, trk_refuse_percent, cycles, bad);
      if (index == 0 && cycles > 600) begin
        fail($sformatf("pass without refusals took %0d cycles", cycles));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_tap_tracker");
    end else begin
      $display("FAIL tb_tap_tracker: %0d errors", errors);
    end
    $finish;
  end

endmodule

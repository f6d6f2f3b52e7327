// Capture path unit bench

`timescale 1ns / 1ps

module tb_capture_path;

  localparam int BODY = 80;
  localparam int FRAME_BEATS = 4 * (256 + BODY);

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.134 core_clk = !core_clk;
  always #16.534 smp_clk = !smp_clk;

  logic        smp_frame;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        fifo_write;
  logic [24:0] fifo_wdata;
  logic        fifo_full;
  logic        fifo_empty;
  logic        fifo_empty_seen;
  logic        stall = 1'b0;
  logic [24:0] fifo_rdata;
  logic        fifo_pop;

  logic        beat_valid;
  logic [1:0]  beat_branch;
  logic [7:0]  beat_sample;
  logic        beat_header;
  logic        beat_tail;
  logic        beat_last_header;
  logic [23:0] beat_data;
  logic        parity;
  logic        frame_start;
  logic        lock_lost;
  logic        locked;
  logic [15:0] lock_losses;
  logic [15:0] frames;

  logic [3:0]   sender_busy;
  logic         sender_half;
  logic [7:0]   work_halves = '0;
  logic [7:0]   queued_halves = '0;
  logic [7:0]   pending_halves = '0;
  logic         gating_phase = 1'b0;
  logic [3:0]   cap_req;
  logic [3:0]   cap_we;
  logic [35:0]  cap_addr;
  logic [127:0] cap_wdata;
  logic [127:0] cap_rdata;
  logic         header_end;
  logic [3:0]   tail_valid;

  capture_input u_capture_input (
    .smp_clk    (smp_clk),
    .smp_rst_n  (rst_n),
    .smp_frame  (smp_frame),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_wdata)
  );

  async_fifo #(.WIDTH(25), .DEPTH_LOG2(3)) u_capture_fifo (
    .wr_clk   (smp_clk),
    .wr_rst_n (rst_n),
    .wr_clear (1'b0),
    .wr_en    (fifo_write),
    .wr_data  (fifo_wdata),
    .wr_full  (fifo_full),
    .rd_clk   (core_clk),
    .rd_rst_n (rst_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_rdata),
    .rd_empty (fifo_empty)
  );

  // Hide the FIFO for a while to build a backlog
  assign fifo_empty_seen = fifo_empty || stall;

  logic test_enable = 1'b0;

  capture_control u_capture_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .fifo_empty       (fifo_empty_seen),
    .fifo_data        (fifo_rdata),
    .fifo_pop         (fifo_pop),
    .body_len         (12'(BODY)),
    .beat_valid       (beat_valid),
    .beat_branch      (beat_branch),
    .beat_sample      (beat_sample),
    .beat_header      (beat_header),
    .beat_tail        (beat_tail),
    .beat_last_header (beat_last_header),
    .beat_data        (beat_data),
    .parity           (parity),
    .frame_start      (frame_start),
    .lock_lost        (lock_lost),
    .locked           (locked),
    .lock_losses      (lock_losses),
    .frames           (frames)
  );

  block_former u_block_former (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_branch      (beat_branch),
    .beat_sample      (beat_sample),
    .beat_header      (beat_header),
    .beat_tail        (beat_tail),
    .beat_last_header (beat_last_header),
    .beat_data        (beat_data),
    .parity           (parity),
    .lock_lost        (lock_lost),
    .sender_busy      (sender_busy),
    .sender_half      (sender_half),
    .work_halves      (work_halves),
    .queued_halves    (queued_halves),
    .pending_halves   (pending_halves),
    .cap_req          (cap_req),
    .cap_we           (cap_we),
    .cap_addr         (cap_addr),
    .cap_wdata        (cap_wdata),
    .cap_rdata        (cap_rdata),
    .header_end       (header_end),
    .tail_valid       (tail_valid)
  );

  for (genvar branch = 0; branch < 4; branch++) begin : g_sram
    unit_sram u_sram (
      .clk   (core_clk),
      .men   (cap_req[branch]),
      .wen   (cap_we[branch]),
      .addr  (cap_addr[branch*9 +: 9]),
      .wdata (cap_wdata[branch*32 +: 32]),
      .rdata (cap_rdata[branch*32 +: 32])
    );
  end

  int errors = 0;
  int pop_edges = 0;
  int beat_edges = 0;

  always @(posedge u_capture_control.pop_clk) pop_edges++;
  always @(posedge u_capture_control.beat_clk) beat_edges++;

  // Check both gates of the capture control with the FIFO empty
  // The FIFO's read data is forced to new values, which the raw beat must not take.
  task automatic check_idle_gates();
    int pop_start;
    int beat_start;
    logic [24:0] raw_held;
    logic [14:0] index_held;
    @(negedge core_clk);
    stall = 1'b1;
    repeat (4) @(negedge core_clk);
    pop_start = pop_edges;
    beat_start = beat_edges;
    raw_held = u_capture_control.raw_q;
    index_held = u_capture_control.index_q;
    for (int cycle = 0; cycle < 20; cycle++) begin
      force fifo_rdata = 25'($urandom);
      @(negedge core_clk);
    end
    release fifo_rdata;
    if (pop_edges != pop_start || beat_edges != beat_start) begin
      fail($sformatf("%0d pop and %0d beat edges passed with the FIFO empty", pop_edges - pop_start,
                     beat_edges - beat_start));
    end
    if (u_capture_control.raw_q !== raw_held || u_capture_control.index_q !== index_held) begin
      fail("raw beat or beat index changed behind a closed gate");
    end

    // Open both gates with test_enable, then close them again
    pop_start = pop_edges;
    beat_start = beat_edges;
    test_enable = 1'b1;
    repeat (10) @(negedge core_clk);
    test_enable = 1'b0;
    if (pop_edges - pop_start != 10 || beat_edges - beat_start != 10) begin
      fail($sformatf("%0d pop and %0d beat edges of 10 with test_enable high", pop_edges - pop_start,
                     beat_edges - beat_start));
    end
    pop_start = pop_edges;
    beat_start = beat_edges;
    repeat (10) @(negedge core_clk);
    if (pop_edges != pop_start || beat_edges != beat_start) begin
      fail("a gate stayed open after test_enable fell");
    end
    stall = 1'b0;
    $display("capture gates closed for 20 idle cycles, open for 10 with test_enable");
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Sample values of a frame
  function automatic logic [23:0] sample_value(input int frame, input int branch, input int index);
    logic [11:0] value_i;
    logic [11:0] value_q;
    value_i = 12'((frame * 613 + branch * 1021 + index * 37 + 5) * 11);
    value_q = 12'((frame * 271 + branch * 409 + index * 113 + 17) * 7);
    return {value_i, value_q};
  endfunction

  function automatic logic [31:0] widen(input logic [23:0] value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  function automatic logic [31:0] add_words(input logic [31:0] a, input logic [31:0] b);
    return {16'(a[31:16] + b[31:16]), 16'(a[15:0] + b[15:0])};
  endfunction

  // Build the beat stream
  logic [24:0] stream [$];

  task automatic add_frame(input int frame, input int count);
    for (int beat = 0; beat < count; beat++) begin
      stream.push_back({beat == 0, sample_value(frame, beat % 4, beat / 4)});
    end
  endtask

  task automatic add_junk(input int count);
    for (int beat = 0; beat < count; beat++) begin
      stream.push_back({1'b0, sample_value(99, beat % 4, beat)});
    end
  endtask

  int position = 0;
  int tails_before = 0;

  always @(negedge smp_clk) begin
    if (position < stream.size()) begin
      {smp_frame, smp_i, smp_q} <= stream[position];
      position <= position + 1;
    end else begin
      {smp_frame, smp_i, smp_q} <= '0;
    end
  end

  // Watch pops and request spacing
  logic popped_before = 1'b0;
  longint last_request [4] = '{-100, -100, -100, -100};
  longint cycle = 0;
  logic seen_frame = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (fifo_pop && popped_before) begin
      fail("two pops in consecutive cycles");
    end
    popped_before <= fifo_pop;
    if (frame_start) begin
      seen_frame = 1'b1;
    end
    for (int branch = 0; branch < 4; branch++) begin
      if (cap_req[branch]) begin
        if (!seen_frame) begin
          fail("write before the first frame mark");
        end
        if (!cap_we[branch] && cycle - last_request[branch] < 3) begin
          fail($sformatf("branch %0d read too close to its last access", branch));
        end
        last_request[branch] = cycle;
      end
    end
  end

  // Check each header end
  int header_count = 0;
  logic [3:0] expected_tails [5] = '{4'b0000, 4'b1111, 4'b0000, 4'b0000, 4'b1011};
  logic [31:0] snapshot [4][64];

  always @(posedge core_clk) begin
    if (header_end) begin
      $display("header end %0d at %0t, tail_valid %b, parity %0d", header_count, $time, tail_valid, parity);
      if (!(cap_req[3] && cap_we[3] && cap_addr[35:27] == {parity, 8'd255})) begin
        fail("header end is not with the last header write");
      end
      if (header_count < 5 && tail_valid != expected_tails[header_count]) begin
        fail($sformatf("tail_valid %b, expected %b", tail_valid, expected_tails[header_count]));
      end
      if (header_count == 3) begin
        for (int branch = 0; branch < 4; branch++) begin
          for (int index = 0; index < 64; index++) begin
            case (branch)
              0: snapshot[branch][index] = g_sram[0].u_sram.mem[{!parity, 8'(index)}];
              1: snapshot[branch][index] = g_sram[1].u_sram.mem[{!parity, 8'(index)}];
              2: snapshot[branch][index] = g_sram[2].u_sram.mem[{!parity, 8'(index)}];
              default: snapshot[branch][index] = g_sram[3].u_sram.mem[{!parity, 8'(index)}];
            endcase
          end
        end
      end
      header_count++;
    end
  end

  // Check that a tail turns valid only with its last word
  // A tail write goes to the half that the current header does not use.
  logic [63:0] tail_words [4] = '{default: '0};
  logic [3:0]  tail_valid_before = '0;
  int          tails_completed = 0;

  always @(posedge core_clk) begin
    for (int branch = 0; branch < 4; branch++) begin
      if (header_end || lock_lost) begin
        tail_words[branch] = '0;
      end else if (cap_req[branch] && cap_we[branch] && cap_addr[branch*9 + 8] != parity &&
                   cap_addr[branch*9 +: 8] < 8'd64) begin
        tail_words[branch][cap_addr[branch*9 +: 6]] = 1'b1;
      end
      if (tail_valid[branch] && !tail_valid_before[branch]) begin
        if (tail_words[branch] != '1) begin
          fail($sformatf("tail of branch %0d valid after %0d of 64 words", branch, $countones(tail_words[branch])));
        end
        tails_completed++;
      end
    end
    tail_valid_before = tail_valid;
  end

  // Check the tails of frame B as frame C starts
  always @(posedge core_clk) begin
    if (frame_start && frames == 16'd3 && !gating_phase) begin
      for (int branch = 0; branch < 4; branch++) begin
        check_tail(1, parity, branch);
      end
      $display("tails of frame 1 checked at %0t", $time);
    end
  end

  // Drive the in-flight mask
  // Branch 2 is in flight at the fourth header end, reading the previous
  // half. Branch 1 is in flight through the header of frame F, reading the
  // half that this header is written to.
  logic [31:0] kept [256];

  always @(posedge core_clk) begin
    if (header_count == 3) begin
      sender_busy <= 4'b0100;
      sender_half <= !parity;
    end else if (header_count == 4 && frames == 16'd6) begin
      sender_busy <= 4'b0010;
      sender_half <= parity;
    end else begin
      sender_busy <= 4'b0000;
      sender_half <= 1'b0;
    end
    if (frame_start && frames == 16'd6 && !gating_phase) begin
      for (int index = 0; index < 256; index++) begin
        kept[index] = read_word(1, {parity, 8'(index)});
      end
    end
  end

  function automatic logic [31:0] read_word(input int branch, input int address);
    case (branch)
      0: return g_sram[0].u_sram.mem[address];
      1: return g_sram[1].u_sram.mem[address];
      2: return g_sram[2].u_sram.mem[address];
      default: return g_sram[3].u_sram.mem[address];
    endcase
  endfunction

  task automatic check_block(input int frame, input int previous, input logic half, input logic [3:0] from_tail,
                             input logic [3:0] untouched);
    logic [31:0] expected;
    logic [31:0] got;
    int bad;
    bad = 0;
    for (int branch = 0; branch < 4; branch++) begin
      for (int index = 0; index < 256; index++) begin
        expected = widen(sample_value(frame, branch, index));
        if (index < 64) begin
          if (from_tail[branch]) begin
            expected = add_words(expected, widen(sample_value(previous, branch, 256 + index)));
          end else begin
            expected = add_words(expected, snapshot[branch][index]);
          end
        end
        if (untouched[branch]) begin
          expected = kept[index];
        end
        got = read_word(branch, {half, 8'(index)});
        if (got !== expected) begin
          bad++;
          if (bad < 5) begin
            fail($sformatf("frame %0d branch %0d word %0d: %h, expected %h", frame, branch, index, got, expected));
          end
        end
      end
    end
    if (bad == 0) begin
      $display("block of frame %0d matches (half %0d)", frame, half);
    end else begin
      fail($sformatf("block of frame %0d has %0d bad words", frame, bad));
    end
  endtask

  task automatic check_tail(input int frame, input logic half, input int branch);
    int bad;
    bad = 0;
    for (int index = 0; index < 64; index++) begin
      if (read_word(branch, {half, 8'(index)}) !== widen(sample_value(frame, branch, 256 + index))) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("tail of frame %0d branch %0d has %0d bad words", frame, branch, bad));
    end
  endtask

  // Drive the work and waiting-response masks of the gating frames
  // Frame 11: branch 0 works and branch 2 waits on the half being written,
  // branches 1 and 3 on the other half. Frame 12: branch 1 works from header
  // sample 128, branch 2 waits from sample 192 and branch 0's transform is
  // queued from sample 64 on the half being written. The work and waiting
  // masks fall before the header end of frame 12. The queued mask stays up
  // through that header end, which must keep every tail.
  always @(posedge core_clk) begin
    if (gating_phase) begin
      if (header_end && frames == 16'd1) begin
        work_halves <= 8'(1 << (4 * !parity + 0)) | 8'(1 << (4 * parity + 1));
        pending_halves <= 8'(1 << (4 * !parity + 2)) | 8'(1 << (4 * parity + 3));
      end else if (header_end && frames == 16'd2) begin
        work_halves <= '0;
        pending_halves <= '0;
      end else if (frames == 16'd3 && beat_valid && beat_header) begin
        if (beat_branch == 2'd3 && beat_sample == 8'd127) begin
          work_halves <= 8'(1 << (4 * parity + 1));
        end
        if (beat_branch == 2'd3 && beat_sample == 8'd191) begin
          pending_halves <= 8'(1 << (4 * parity + 2));
        end
        if (beat_branch == 2'd3 && beat_sample == 8'd63) begin
          queued_halves <= 8'(1 << (4 * parity + 0));
        end
        if (beat_last_header) begin
          work_halves <= '0;
          pending_halves <= '0;
        end
      end
      if (header_end && frames == 16'd3) begin
        queued_halves <= '0;
      end
    end
  end

  // Keep the halves that the gating frames must not change
  logic [31:0] header_kept [4][256];
  logic [31:0] tail_kept [4][64];
  logic [3:0]  gating_tails [6] = '{4'b0000, 4'b0000, 4'b1111, 4'b1100, 4'b1111, 4'b1111};
  int          gating_header_ends = 0;

  always @(posedge core_clk) begin
    if (gating_phase && frame_start) begin
      for (int branch = 0; branch < 4; branch++) begin
        for (int index = 0; index < 256; index++) begin
          header_kept[branch][index] = read_word(branch, {parity, 8'(index)});
        end
      end
    end
    if (gating_phase && header_end) begin
      $display("gating header end of frame %0d at %0t, tail_valid %b", 9 + frames, $time, tail_valid);
      if (frames < 16'd6 && tail_valid != gating_tails[frames]) begin
        fail($sformatf("frame %0d: tail_valid %b, expected %b", 9 + frames, tail_valid, gating_tails[frames]));
      end
      for (int branch = 0; branch < 4; branch++) begin
        for (int index = 0; index < 64; index++) begin
          tail_kept[branch][index] = read_word(branch, {!parity, 8'(index)});
        end
      end
      gating_header_ends++;
    end
  end

  // Check the tails after the suppressing header end
  always @(posedge core_clk) begin
    if (gating_phase && frame_start && frames == 16'd3) begin
      check_tail(11, parity, 2);
      check_tail(11, parity, 3);
      for (int branch = 0; branch < 2; branch++) begin
        for (int index = 0; index < 64; index++) begin
          if (read_word(branch, {parity, 8'(index)}) !== tail_kept[branch][index]) begin
            fail($sformatf("suppressed tail of frame 11 branch %0d written at word %0d", branch, index));
            break;
          end
        end
      end
      $display("tails of frame 11 checked at %0t", $time);
    end
  end

  // Compare a header half with its own samples, up to the first gated one
  task automatic check_header(input int frame, input logic half, input int gated_from [4]);
    logic [31:0] expected;
    logic [31:0] got;
    int bad;
    bad = 0;
    for (int branch = 0; branch < 4; branch++) begin
      for (int index = 0; index < 256; index++) begin
        if (index >= gated_from[branch]) begin
          expected = header_kept[branch][index];
        end else if (index < 64) begin
          expected = add_words(widen(sample_value(frame, branch, index)), header_kept[branch][index]);
        end else begin
          expected = widen(sample_value(frame, branch, index));
        end
        got = read_word(branch, {half, 8'(index)});
        if (got !== expected) begin
          bad++;
          if (bad < 5) begin
            fail($sformatf("frame %0d branch %0d word %0d: %h, expected %h%s", frame, branch, index, got, expected,
                           index >= gated_from[branch] ? " (held off)" : ""));
          end
        end
      end
    end
    if (bad == 0) begin
      $display("header of frame %0d matches (half %0d, first held-off samples %0d %0d %0d %0d)", frame, half,
               gated_from[0], gated_from[1], gated_from[2], gated_from[3]);
    end else begin
      fail($sformatf("header of frame %0d has %0d bad words", frame, bad));
    end
  endtask

  initial begin
    for (int branch = 0; branch < 4; branch++) begin
      for (int address = 0; address < 512; address++) begin
        case (branch)
          0: g_sram[0].u_sram.mem[address] = '0;
          1: g_sram[1].u_sram.mem[address] = '0;
          2: g_sram[2].u_sram.mem[address] = '0;
          default: g_sram[3].u_sram.mem[address] = '0;
        endcase
      end
    end

    // Frames A and B, C cut by a misplaced mark, D ended by a missing mark, E and F
    add_junk(37);
    add_frame(0, FRAME_BEATS);
    add_frame(1, FRAME_BEATS);
    add_frame(2, 500);
    add_frame(3, FRAME_BEATS);
    add_junk(9);
    add_frame(4, FRAME_BEATS);
    add_frame(5, 1100);
    $display("stream of %0d beats", stream.size());

    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;

    // Frame B block, with a backlog early in its header
    wait (position == 37 + FRAME_BEATS + 100);
    @(posedge core_clk);
    stall = 1'b1;
    repeat (16) @(posedge core_clk);
    stall = 1'b0;
    $display("backlog of the capture FIFO released at %0t", $time);
    wait (header_count == 2);
    repeat (20) @(posedge core_clk);
    check_block(1, 0, parity, 4'b1111, 4'b0000);

    // Frame F block after the suppressed tail of branch 2, branch 1 left out
    wait (header_count == 5);
    repeat (20) @(posedge core_clk);
    check_block(5, 4, parity, 4'b1011, 4'b0010);

    wait (position == stream.size());
    repeat (100) @(posedge core_clk);
    if (lock_losses != 16'd2) begin
      fail($sformatf("lock_losses %0d, expected 2", lock_losses));
    end
    if (frames != 16'd6) begin
      fail($sformatf("frames %0d, expected 6", frames));
    end
    if (header_count != 5) begin
      fail($sformatf("%0d header ends, expected 5", header_count));
    end
    if (!locked) begin
      fail("not locked at the end");
    end
    $display("lock losses %0d, frames %0d, header ends %0d", lock_losses, frames, header_count);
    // Frame E's branch 2 is suppressed, C is cut in its header and F in its tail
    if (tails_completed != 15) begin
      fail($sformatf("%0d tails turned valid, expected 15", tails_completed));
    end
    $display("tails turned valid: %0d", tails_completed);

    // Restart from reset for the gating frames
    rst_n = 1'b0;
    gating_phase = 1'b1;
    stream.delete();
    position = 0;
    add_junk(13);
    for (int frame = 10; frame < 14; frame++) begin
      add_frame(frame, FRAME_BEATS);
    end
    add_frame(14, 1100);
    tails_before = tails_completed;
    $display("gating stream of %0d beats", stream.size());
    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;

    // Check every header of frames 10 to 14 after its end
    for (int frame = 10; frame < 15; frame++) begin
      wait (gating_header_ends == frame - 9);
      repeat (20) @(posedge core_clk);
      case (frame)
        11: check_header(frame, parity, '{0, 256, 0, 256});
        12: check_header(frame, parity, '{64, 128, 192, 256});
        default: check_header(frame, parity, '{256, 256, 256, 256});
      endcase
    end

    wait (position == stream.size());
    repeat (100) @(posedge core_clk);
    if (lock_losses != 16'd0 || frames != 16'd5) begin
      fail($sformatf("gating frames: lock_losses %0d and frames %0d, expected 0 and 5", lock_losses, frames));
    end
    // Frame 11 suppresses two tails and frame 14 is cut in its tail
    if (tails_completed - tails_before != 14) begin
      fail($sformatf("%0d tails turned valid in the gating frames, expected 14", tails_completed - tails_before));
    end
    $display("gating frames: %0d header ends, %0d tails turned valid", gating_header_ends,
             tails_completed - tails_before);
    check_idle_gates();

    if (errors == 0) begin
      $display("PASS tb_capture_path");
    end else begin
      $display("FAIL tb_capture_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_capture_path: timeout");
    $finish;
  end

endmodule

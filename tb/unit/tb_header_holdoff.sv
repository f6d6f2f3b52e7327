// Header hold-off bench

`timescale 1ns / 1ps

module tb_header_holdoff;

  localparam int BODY = 2048;
  localparam int FRAME_BEATS = 4 * (256 + BODY);
  localparam int ENGINE_CYCLES = 2673;
  localparam int BOARD_RESET_CYCLES = 24;
  localparam int PORT_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.134 clk = !clk;

  int errors = 0;
  int case_errors = 0;
  longint cycle = 0;
  longint header_end_zero = 0;
  string case_name = "";

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= 4) begin
      $display("ERROR %0t: %s: %s", $time, case_name, message);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Drive every bench output 1 ns after the edge
  // The sequencer and the capture unit clock most registers through gates,
  // and Verilator lets a gated register take a value assigned in the time
  // step of its edge.
  logic        rst_n_in;
  logic        fifo_empty_q = 1'b1;
  logic [24:0] fifo_head_q = '0;
  logic        fifo_empty;
  logic [24:0] fifo_data;
  logic        cmd_valid_q = 1'b0;
  logic [1:0]  cmd_kind_q = '0;
  logic [31:0] cmd_data_q = '0;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [31:0] cmd_data;
  logic        board_reset_q = 1'b0;
  logic        board_reset;
  logic        output_full_q = 1'b0;
  logic        output_full;

  assign #1 rst_n_in = rst_n;
  assign #1 fifo_empty = fifo_empty_q;
  assign #1 fifo_data = fifo_head_q;
  assign #1 cmd_valid = cmd_valid_q;
  assign #1 cmd_kind = cmd_kind_q;
  assign #1 cmd_data = cmd_data_q;
  assign #1 board_reset = board_reset_q;
  assign #1 output_full = output_full_q;

  // Capture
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
  logic [11:0] body_len;

  capture_control u_capture_control (
    .clk              (clk),
    .rst_n            (rst_n_in),
    .test_enable      (1'b0),
    .fifo_empty       (fifo_empty),
    .fifo_data        (fifo_data),
    .fifo_pop         (fifo_pop),
    .body_len         (body_len),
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

  // Block former
  logic [3:0]   former_req;
  logic [3:0]   former_we;
  logic [35:0]  former_addr;
  logic [127:0] former_wdata;
  logic [127:0] capture_rdata;
  logic         header_end;
  logic [3:0]   tail_valid;
  logic [3:0]   sender_busy;
  logic         sender_half;
  logic [7:0]   work_halves;
  logic [7:0]   queued_halves;
  logic [7:0]   pending_halves;

  block_former u_block_former (
    .clk              (clk),
    .rst_n            (rst_n_in),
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
`ifndef FORMER_WITHOUT_QUEUE
    .queued_halves    (queued_halves),
`endif
    .pending_halves   (pending_halves),
    .cap_req          (former_req),
    .cap_we           (former_we),
    .cap_addr         (former_addr),
    .cap_wdata        (former_wdata),
    .cap_rdata        (capture_rdata),
    .header_end       (header_end),
    .tail_valid       (tail_valid)
  );

  // Sequencer
  logic [3:0]  estimate_mask;
  logic        engine_start;
  logic [1:0]  engine_branch;
  logic        engine_half;
  logic        engine_busy;
  logic        engine_done;
  logic [1:0]  engine_done_branch;
  logic [22:0] engine_noise_sum;
  logic        tracker_start;
  logic [1:0]  tracker_branch;
  logic        tracker_half;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] tracker_noise_sum;
  logic [7:0]  tracker_thr_mult;
  logic [2:0]  tracker_alpha;
  logic        tracker_state_valid;
  logic [1:0]  table_state;
  logic [8:0]  table_words;
  logic [15:0] dropped;
  logic [15:0] skipped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tracker_busy;
  logic        tracker_done;
  logic        responses_ready;
  logic [1:0]  responses_ready_branch;
  logic        responses_cancel;
  logic [1:0]  responses_cancel_branch;
  logic [5:0]  sender_drops;
  logic        table_req;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;

`ifdef FORMER_WITHOUT_QUEUE
  assign queued_halves = '0;
`endif

  sequencer u_sequencer (
    .clk                     (clk),
    .rst_n                   (rst_n_in),
    .test_enable             (1'b0),
    .cmd_valid               (cmd_valid),
    .cmd_kind                (cmd_kind),
    .cmd_data                (cmd_data),
    .frame_start             (frame_start),
    .locked                  (locked),
    .parity                  (parity),
    .body_len                (body_len),
    .config_enable           (),
    .config_thr_mult         (),
    .config_alpha            (),
    .header_end              (header_end),
    .tail_valid              (tail_valid),
    .estimate_mask           (estimate_mask),
    .engine_start            (engine_start),
    .engine_branch           (engine_branch),
    .engine_half             (engine_half),
    .engine_busy             (engine_busy),
    .engine_done             (engine_done),
    .engine_done_branch      (engine_done_branch),
    .engine_noise_sum        (engine_noise_sum),
    .tracker_start           (tracker_start),
    .tracker_branch          (tracker_branch),
    .tracker_half            (tracker_half),
    .tracker_noise_sum       (tracker_noise_sum),
    .tracker_thr_mult        (tracker_thr_mult),
    .tracker_alpha           (tracker_alpha),
    .tracker_state_valid     (tracker_state_valid),
    .tracker_busy            (tracker_busy),
    .tracker_done            (tracker_done),
    .work_halves             (work_halves),
`ifndef FORMER_WITHOUT_QUEUE
    .queued_halves           (queued_halves),
`endif
    .responses_ready         (responses_ready),
    .responses_ready_branch  (responses_ready_branch),
    .responses_cancel        (responses_cancel),
    .responses_cancel_branch (responses_cancel_branch),
    .sender_busy             (sender_busy),
    .sender_drops            (sender_drops),
    .table_req               (table_req),
    .table_gnt               (table_req),
    .table_addr              (table_addr),
    .table_wdata             (table_wdata),
    .table_state             (table_state),
    .table_words             (table_words),
    .dropped                 (dropped),
    .skipped                 (skipped)
  );

  // Response sender
  logic        sender_cap_req;
  logic [8:0]  sender_cap_addr;
  logic        sender_cap_gnt;
  logic        sender_trk_req;
  logic [8:0]  sender_trk_addr;
  logic        sender_trk_gnt;
  logic [1:0]  sender_branch;
  logic        output_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] output_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] state_rdata;

  response_sender u_sender (
    .clk            (clk),
    .rst_n          (rst_n_in),
    .frame_new      (header_end),
    .frame_mask     (estimate_mask),
    .frame_half     (parity),
    .ready_set      (responses_ready),
    .ready_branch   (responses_ready_branch),
    .cancel         (responses_cancel),
    .cancel_branch  (responses_cancel_branch),
    .board_reset    (board_reset),
    .busy_mask      (sender_busy),
    .drops          (sender_drops),
    .branch         (sender_branch),
    .half           (sender_half),
    .pending_halves (pending_halves),
    .cap_req        (sender_cap_req),
    .cap_addr       (sender_cap_addr),
    .cap_gnt        (sender_cap_gnt),
    .cap_rdata      (capture_rdata[sender_branch*32 +: 32]),
    .trk_req        (sender_trk_req),
    .trk_addr       (sender_trk_addr),
    .trk_gnt        (sender_trk_gnt),
    .trk_rdata      (state_rdata[sender_branch[0]*32 +: 32]),
    .fifo_write     (output_write),
    .fifo_data      (output_data),
    .fifo_full      (output_full)
  );

  // Stand-in engine and tracker ports, driven 1 ns after the edge
  logic        engine_req_q = 1'b0;
  logic        engine_we_q = 1'b0;
  logic [8:0]  engine_addr_q = '0;
  logic [31:0] engine_wdata_q = '0;
  logic [1:0]  engine_branch_q = '0;
  logic        engine_busy_q = 1'b0;
  logic        engine_done_q = 1'b0;
  logic        tracker_req_q = 1'b0;
  logic        tracker_we_q = 1'b0;
  logic [8:0]  tracker_addr_q = '0;
  logic [31:0] tracker_wdata_q = '0;
  logic        state_req_q = 1'b0;
  logic [8:0]  state_addr_q = '0;
  logic [31:0] state_wdata_q = '0;
  logic [1:0]  tracker_branch_q = '0;
  logic        tracker_busy_q = 1'b0;
  logic        tracker_done_q = 1'b0;
  logic        engine_req;
  logic        engine_we;
  logic [8:0]  engine_addr;
  logic [31:0] engine_wdata;
  logic [1:0]  engine_unit_branch;
  logic        tracker_req;
  logic        tracker_we;
  logic [8:0]  tracker_addr;
  logic [31:0] tracker_wdata;
  logic        state_req;
  logic [8:0]  state_addr;
  logic [31:0] state_wdata;
  logic [1:0]  tracker_unit_branch;

  assign #1 engine_req = engine_req_q;
  assign #1 engine_we = engine_we_q;
  assign #1 engine_addr = engine_addr_q;
  assign #1 engine_wdata = engine_wdata_q;
  assign #1 engine_unit_branch = engine_branch_q;
  assign #1 engine_busy = engine_busy_q;
  assign #1 engine_done = engine_done_q;
  assign #1 engine_done_branch = engine_branch_q;
  assign #1 engine_noise_sum = 23'(1000 + engine_branch_q);
  assign #1 tracker_req = tracker_req_q;
  assign #1 tracker_we = tracker_we_q;
  assign #1 tracker_addr = tracker_addr_q;
  assign #1 tracker_wdata = tracker_wdata_q;
  assign #1 state_req = state_req_q;
  assign #1 state_addr = state_addr_q;
  assign #1 state_wdata = state_wdata_q;
  assign #1 tracker_unit_branch = tracker_branch_q;
  assign #1 tracker_busy = tracker_busy_q;
  assign #1 tracker_done = tracker_done_q;

  // Capture SRAMs with the core's priority: block former, sender, engine, tracker
  logic [15:0] capture_gnt;

  for (genvar branch = 0; branch < 4; branch++) begin : g_capture
    logic [3:0]  req;
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [31:0] wdata;

    assign req[0] = former_req[branch];
    assign req[1] = sender_cap_req && sender_branch == branch;
    assign req[2] = engine_req && engine_unit_branch == branch;
    assign req[3] = tracker_req && tracker_unit_branch == branch;

    sram_arbiter #(
      .REQUESTERS (4),
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_arbiter (
      .req        (req),
      .we         ({tracker_we, engine_we, 1'b0, former_we[branch]}),
      .addr       ({tracker_addr, engine_addr, sender_cap_addr, former_addr[branch*9 +: 9]}),
      .wdata      ({tracker_wdata, engine_wdata, 32'd0, former_wdata[branch*32 +: 32]}),
      .gnt        (capture_gnt[branch*4 +: 4]),
      .sram_men   (men),
      .sram_wen   (wen),
      .sram_addr  (addr),
      .sram_wdata (wdata)
    );

    unit_sram u_sram (
      .clk   (clk),
      .men   (men),
      .wen   (wen),
      .addr  (addr),
      .wdata (wdata),
      .rdata (capture_rdata[branch*32 +: 32])
    );
  end

  assign sender_cap_gnt = capture_gnt[sender_branch*4 + 1];

  // Tracker SRAMs: sender first, then tracker
  logic [3:0] state_gnt;

  for (genvar pair = 0; pair < 2; pair++) begin : g_state
    logic [1:0]  req;
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [31:0] wdata;

    assign req[0] = sender_trk_req && sender_branch[0] == pair;
    assign req[1] = state_req && tracker_unit_branch[0] == pair;

    sram_arbiter #(
      .REQUESTERS (2),
      .ADDR_WIDTH (9),
      .DATA_WIDTH (32)
    ) u_arbiter (
      .req        (req),
      .we         ({1'b1, 1'b0}),
      .addr       ({state_addr, sender_trk_addr}),
      .wdata      ({state_wdata, 32'd0}),
      .gnt        (state_gnt[pair*2 +: 2]),
      .sram_men   (men),
      .sram_wen   (wen),
      .sram_addr  (addr),
      .sram_wdata (wdata)
    );

    unit_sram u_sram (
      .clk   (clk),
      .men   (men),
      .wen   (wen),
      .addr  (addr),
      .wdata (wdata),
      .rdata (state_rdata[pair*32 +: 32])
    );
  end

  assign sender_trk_gnt = state_gnt[sender_branch[0]*2];

  // Feed the capture unit one beat every four core cycles, as smp_clk does
  logic [24:0] stream [$];
  int          stream_position = 0;
  logic [24:0] fifo_words [$];
  int          beat_phase = 0;

  always @(posedge clk) begin
    if (fifo_pop && fifo_words.size() > 0) begin
      void'(fifo_words.pop_front());
    end
    beat_phase = (beat_phase + 1) % 4;
    if (beat_phase == 0 && stream_position < stream.size()) begin
      fifo_words.push_back(stream[stream_position]);
      stream_position++;
    end
    fifo_empty_q <= fifo_words.size() == 0;
    fifo_head_q <= fifo_words.size() > 0 ? fifo_words[0] : '0;
  end

  // Drain the output FIFO at the port's rate with out_ready high
  int output_count = 0;

  always @(posedge clk) begin
    if (output_write) begin
      output_count++;
    end
    if (cycle % PORT_CYCLES == 0 && output_count > 0) begin
      output_count--;
    end
    output_full_q <= output_count >= 7;
  end

  // Keep the block of every half at each header end
  logic [31:0] block [4][2][256];
  logic [31:0] estimate [4][256];
  logic        snapshot_due = 1'b0;
  logic        snapshot_half = 1'b0;

  always @(posedge clk) begin
    if (snapshot_due) begin
      for (int branch = 0; branch < 4; branch++) begin
        for (int index = 0; index < 256; index++) begin
          case (branch)
            0: block[0][snapshot_half][index] = g_capture[0].u_sram.mem[{snapshot_half, 8'(index)}];
            1: block[1][snapshot_half][index] = g_capture[1].u_sram.mem[{snapshot_half, 8'(index)}];
            2: block[2][snapshot_half][index] = g_capture[2].u_sram.mem[{snapshot_half, 8'(index)}];
            default: block[3][snapshot_half][index] = g_capture[3].u_sram.mem[{snapshot_half, 8'(index)}];
          endcase
        end
      end
    end
    snapshot_due = header_end;
    snapshot_half = parity;
  end

  // Stand-in engine, ENGINE_CYCLES from start to done
  // It reads the block at the start and writes its estimate over it at the
  // end, as the transform's first and last passes do.
  typedef enum int {ENGINE_IDLE, ENGINE_READ, ENGINE_WAIT, ENGINE_WRITE} engine_state_t;
  engine_state_t engine_state = ENGINE_IDLE;
  logic          engine_unit_half = 1'b0;
  longint        engine_started = 0;
  int            engine_next = 0;
  int            engine_words = 0;
  logic [1:0]    engine_read_tag = '0;
  logic [7:0]    engine_read_index [2];
  int            blocks_read = 0;
  int            engine_starts [4];

  always @(posedge clk) begin
    logic granted;
    granted = engine_req && capture_gnt[engine_unit_branch*4 + 2];
    engine_done_q <= 1'b0;

    // Compare each word read with the block
    if (engine_read_tag[1]) begin
      if (capture_rdata[engine_unit_branch*32 +: 32] !==
          block[engine_unit_branch][engine_unit_half][engine_read_index[1]]) begin
        fail($sformatf("transform of branch %0d read word %0d of half %0d as %h, the block at its header end held %h",
                       engine_unit_branch, engine_read_index[1], engine_unit_half,
                       capture_rdata[engine_unit_branch*32 +: 32],
                       block[engine_unit_branch][engine_unit_half][engine_read_index[1]]));
      end
      engine_words++;
    end
    engine_read_tag <= {engine_read_tag[0], granted && engine_state == ENGINE_READ};
    engine_read_index[1] <= engine_read_index[0];
    engine_read_index[0] <= engine_addr[7:0];

    case (engine_state)
      ENGINE_IDLE: begin
        if (engine_start) begin
          engine_state <= ENGINE_READ;
          engine_branch_q <= engine_branch;
          engine_unit_half = engine_half;
          engine_busy_q <= 1'b1;
          engine_started = cycle;
          engine_next = 0;
          engine_words = 0;
          if (header_ends == 2) begin
            engine_starts[engine_branch] = int'(cycle - header_end_zero);
          end
          engine_req_q <= 1'b1;
          engine_we_q <= 1'b0;
          engine_addr_q <= {engine_half, 8'd0};
        end
      end
      ENGINE_READ: begin
        if (granted) begin
          engine_next++;
          engine_req_q <= engine_next < 256;
          engine_addr_q <= {engine_unit_half, 8'(engine_next)};
        end
        if (engine_words == 256) begin
          blocks_read++;
          engine_state <= ENGINE_WAIT;
        end
      end
      ENGINE_WAIT: begin
        if (cycle - engine_started >= ENGINE_CYCLES - 260) begin
          for (int index = 0; index < 256; index++) begin
            estimate[engine_branch_q][index] = block[engine_branch_q][engine_unit_half][index] ^
                                               {16'h5A5A, 8'(index), 6'(engine_branch_q), 2'b01};
          end
          engine_state <= ENGINE_WRITE;
          engine_next = 0;
          engine_req_q <= 1'b1;
          engine_we_q <= 1'b1;
          engine_addr_q <= {engine_unit_half, 8'd0};
          engine_wdata_q <= estimate[engine_branch_q][0];
        end
      end
      default: begin
        if (granted) begin
          engine_next++;
          if (engine_next == 256) begin
            engine_req_q <= 1'b0;
            engine_we_q <= 1'b0;
            engine_busy_q <= 1'b0;
            engine_done_q <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_addr_q <= {engine_unit_half, 8'(engine_next)};
            engine_wdata_q <= estimate[engine_branch_q][engine_next];
          end
        end
      end
    endcase
  end

  // Stand-in tracker
  // It reads the estimate and writes the slope over it and the smoothed taps
  // to the tracker SRAM, two accesses a tap, in about 530 cycles.
  typedef enum int {TRACKER_IDLE, TRACKER_READ, TRACKER_WRITE} tracker_state_t;
  tracker_state_t tracker_state = TRACKER_IDLE;
  logic           tracker_unit_half = 1'b0;
  int             tracker_next = 0;
  int             state_next = 0;
  int             tracker_words = 0;
  logic [1:0]     tracker_read_tag = '0;
  logic [7:0]     tracker_read_index [2];
  int             passes_done = 0;

  always @(posedge clk) begin
    logic granted;
    logic state_granted;
    granted = tracker_req && capture_gnt[tracker_unit_branch*4 + 3];
    state_granted = state_req && state_gnt[tracker_unit_branch[0]*2 + 1];
    tracker_done_q <= 1'b0;

    // Compare each word read with the estimate
    if (tracker_read_tag[1]) begin
      if (capture_rdata[tracker_unit_branch*32 +: 32] !== estimate[tracker_unit_branch][tracker_read_index[1]]) begin
        fail($sformatf("tracker pass of branch %0d read word %0d of half %0d as %h, the transform wrote %h",
                       tracker_unit_branch, tracker_read_index[1], tracker_unit_half,
                       capture_rdata[tracker_unit_branch*32 +: 32], estimate[tracker_unit_branch][tracker_read_index[1]]));
      end
      tracker_words++;
    end
    tracker_read_tag <= {tracker_read_tag[0], granted && tracker_state == TRACKER_READ};
    tracker_read_index[1] <= tracker_read_index[0];
    tracker_read_index[0] <= tracker_addr[7:0];

    case (tracker_state)
      TRACKER_IDLE: begin
        if (tracker_start) begin
          tracker_state <= TRACKER_READ;
          tracker_branch_q <= tracker_branch;
          tracker_unit_half = tracker_half;
          tracker_busy_q <= 1'b1;
          tracker_next = 0;
          tracker_words = 0;
          tracker_req_q <= 1'b1;
          tracker_we_q <= 1'b0;
          tracker_addr_q <= {tracker_half, 8'd0};
        end
      end
      TRACKER_READ: begin
        if (granted) begin
          tracker_next++;
          tracker_req_q <= tracker_next < 256;
          tracker_addr_q <= {tracker_unit_half, 8'(tracker_next)};
        end
        if (tracker_words == 256) begin
          tracker_state <= TRACKER_WRITE;
          tracker_next = 0;
          state_next = 0;
          tracker_req_q <= 1'b1;
          tracker_we_q <= 1'b1;
          tracker_addr_q <= {tracker_unit_half, 8'd0};
          tracker_wdata_q <= 32'h0001_0001;
          state_req_q <= 1'b1;
          state_addr_q <= {tracker_branch_q[1], 8'd0};
          state_wdata_q <= estimate[tracker_branch_q][0];
        end
      end
      default: begin
        if (granted) begin
          tracker_next++;
          tracker_req_q <= tracker_next < 256;
          tracker_addr_q <= {tracker_unit_half, 8'(tracker_next)};
        end
        if (state_granted) begin
          state_next++;
          state_req_q <= state_next < 256;
          state_addr_q <= {tracker_branch_q[1], 8'(state_next)};
          state_wdata_q <= estimate[tracker_branch_q][8'(state_next)];
        end
        if (tracker_next >= 256 && state_next >= 256) begin
          tracker_req_q <= 1'b0;
          tracker_we_q <= 1'b0;
          state_req_q <= 1'b0;
          tracker_busy_q <= 1'b0;
          tracker_done_q <= 1'b1;
          passes_done++;
          tracker_state <= TRACKER_IDLE;
        end
      end
    endcase
  end

  // Follow the work of every branch
  // A branch waits from the header end that estimates it to its transform's
  // start, and works from then to the end of its tracker pass or its skip.
  // The block former must not write into the half of waiting or working branches.
  logic [3:0] waiting = '0;
  logic       waiting_half = 1'b0;
  logic [3:0] working = '0;
  logic       working_half [4];
  logic [3:0] suppressed = '0;
  logic       lost_since_header_end = 1'b0;
  int         header_ends = 0;
  int         protected_writes = 0;

  always @(posedge clk) begin
    logic half;

    // Check every write of the block former
    for (int branch = 0; branch < 4; branch++) begin
      half = former_addr[branch*9 + 8];
      if (former_req[branch] && former_we[branch]) begin
        if (waiting[branch] && waiting_half == half) begin
          fail($sformatf("header or tail sample of branch %0d written to word %0d of half %0d at t = %0d while its transform waits",
                         branch, former_addr[branch*9 +: 8], half, cycle - header_end_zero));
        end else if (working[branch] && working_half[branch] == half) begin
          fail($sformatf("header or tail sample of branch %0d written to word %0d of half %0d at t = %0d while its transform or tracker pass runs",
                         branch, former_addr[branch*9 +: 8], half, cycle - header_end_zero));
        end
        if (waiting[branch] || working[branch]) begin
          protected_writes++;
        end
      end
    end

    // Check the tails at each header end
    // A branch not yet transformed at the last header end keeps its tails, and
    // one whose transform, tracker pass or response was still running does not.
    if (header_end) begin
      if (header_ends > 0 && !lost_since_header_end && tail_valid !== ~suppressed) begin
        fail($sformatf("tail_valid %b at a header end, expected %b after the branches %b ran at the one before",
                       tail_valid, ~suppressed, suppressed));
      end
      if (header_ends == 1) begin
        header_end_zero = cycle;
      end
      $display("  header end of frame %0d at t = %0d: tail_valid %b, estimate mask %b, waiting %b, working %b, sender %b",
               frames, cycle - header_end_zero, tail_valid, estimate_mask, waiting, working, sender_busy);
      suppressed = working | sender_busy;
      lost_since_header_end = 1'b0;
      waiting = estimate_mask;
      waiting_half = parity;
      header_ends++;
    end
    if (lock_lost) begin
      lost_since_header_end = 1'b1;
    end

    // Move branches from waiting to working and back to idle
    if (engine_start) begin
      if (!waiting[engine_branch] || waiting_half != engine_half) begin
        fail($sformatf("transform of branch %0d started on half %0d without waiting for it", engine_branch,
                       engine_half));
      end
      waiting[engine_branch] = 1'b0;
      working[engine_branch] = 1'b1;
      working_half[engine_branch] = engine_half;
    end
    if (tracker_done) begin
      working[tracker_unit_branch] = 1'b0;
    end
    if (responses_cancel) begin
      working[responses_cancel_branch] = 1'b0;
    end
  end

  // Pulse the sender's board reset at a time after the first header end in lock
  int board_reset_at = -1;

  always @(posedge clk) begin
    if (board_reset_at >= 0 && header_ends >= 2) begin
      board_reset_q <= cycle - header_end_zero >= board_reset_at &&
                       cycle - header_end_zero < board_reset_at + BOARD_RESET_CYCLES;
    end else begin
      board_reset_q <= 1'b0;
    end
  end

  // Sample values of a frame
  function automatic logic [23:0] sample_value(input int frame, input int branch, input int index);
    logic [11:0] value_i;
    logic [11:0] value_q;
    value_i = 12'((frame * 613 + branch * 1021 + index * 37 + 5) * 11);
    value_q = 12'((frame * 271 + branch * 409 + index * 113 + 17) * 7);
    return {value_i, value_q};
  endfunction

  task automatic add_frame(input int frame, input int count);
    for (int beat = 0; beat < count; beat++) begin
      stream.push_back({beat == 0, sample_value(frame, beat % 4, beat / 4)});
    end
  endtask

  task automatic command(input logic [1:0] kind, input logic [31:0] data);
    @(posedge clk);
    cmd_valid_q <= 1'b1;
    cmd_kind_q <= kind;
    cmd_data_q <= data;
    @(posedge clk);
    cmd_valid_q <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // Run the case of two early marks with a board reset
  // Frame 1 locks and writes four tails. Frame 2 is estimated from its header
  // end (t = 0). Marks 104 and 502 beats after that header end start frames 3
  // and 4, and the header of frame 4 goes to the half that frame 2's blocks
  // use while their transforms wait. Frame 5 follows frame 4 in lock.
  task automatic run_case(input int reset_at);
    int blocks_before;
    case_name = reset_at < 0 ? "no board reset" : $sformatf("board reset at t = %0d", reset_at);
    $display("case: two early marks, %s", case_name);
    rst_n = 1'b0;
    stream.delete();
    stream_position = 0;
    fifo_words.delete();
    header_end_zero = cycle;
    header_ends = 0;
    case_errors = 0;
    board_reset_at = reset_at;
    waiting = '0;
    working = '0;
    engine_starts = '{-1, -1, -1, -1};
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Configure test frames and load a table while unlocked
    command(2'd0, {8'd0, 3'd2, 8'd32, 1'b1, 12'(BODY)});
    command(2'd1, 32'd0);
    for (int word = 0; word < 256; word++) begin
      command(2'd3, 32'(word));
    end
    command(2'd2, 32'd0);
    if (table_state != 2'd3) begin
      fail($sformatf("table state %0d after the load", table_state));
    end

    // Play the frames
    add_frame(1, FRAME_BEATS);
    add_frame(2, 1024 + 104);
    add_frame(3, 398);
    add_frame(4, FRAME_BEATS);
    add_frame(5, 1024 + 2600);
    wait (header_ends == 2);
    blocks_before = blocks_read;
    wait (header_ends == 4);
    wait (stream_position == stream.size());
    wait (engine_state == ENGINE_IDLE && tracker_state == TRACKER_IDLE && waiting == '0 && !engine_busy);
    repeat (20) @(posedge clk);
    $display("  transforms of frame 2 started at t = %0d %0d %0d %0d (-1: never), %0d blocks read in all, %0d errors",
             engine_starts[0], engine_starts[1], engine_starts[2], engine_starts[3], blocks_read - blocks_before,
             case_errors);
  endtask

  initial begin
    int reset_times [4] = '{2600, 3500, 4400, 5300};
    run_case(-1);
    foreach (reset_times[index]) begin
      run_case(reset_times[index]);
    end
    $display("%0d writes of the block former checked against a waiting or working branch", protected_writes);
    if (errors != 0) begin
      $display("FAIL tb_header_holdoff: %0d errors", errors);
    end else begin
      $display("PASS tb_header_holdoff");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_header_holdoff: timeout");
    $finish;
  end

endmodule

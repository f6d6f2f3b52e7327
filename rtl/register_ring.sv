// Register ring

module register_ring (
  input  logic        brd_clk,
  input  logic        brd_rst_n,
  input  logic        test_enable,
  input  logic        ring_in,
  input  logic        ring_en,
  output logic        ring_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_in_reset_brd,
  input  logic        core_reset_seen,
  input  logic        core_reset_held,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [31:0] cmd_data,
  input  logic        status_locked,
  input  logic [1:0]  status_table_state,
  input  logic [8:0]  status_table_words,
  input  logic [15:0] status_lock_losses,
  input  logic [15:0] status_dropped,
  input  logic [15:0] status_skipped,
  input  logic [15:0] status_frames,
  input  logic [11:0] status_body_len,
  input  logic        status_enable,
  input  logic [7:0]  status_thr_mult,
  input  logic [2:0]  status_alpha,
  input  logic [15:0] padded_count
);

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CONFIG        = 7'h01;
  localparam logic [6:0] ADDR_TRACKER       = 7'h02;
  localparam logic [6:0] ADDR_TABLE_CONTROL = 7'h03;
  localparam logic [6:0] ADDR_TABLE_DATA    = 7'h04;
  localparam logic [6:0] ADDR_STATUS        = 7'h05;
  localparam logic [6:0] ADDR_LOCK_LOSSES   = 7'h06;
  localparam logic [6:0] ADDR_DROPPED       = 7'h07;
  localparam logic [6:0] ADDR_SKIPPED       = 7'h08;
  localparam logic [6:0] ADDR_PADDED        = 7'h09;
  localparam logic [6:0] ADDR_FRAMES        = 7'h0A;

  localparam logic [31:0] CHIP_ID = 32'hCE57_0001;
  localparam logic [11:0] BODY_LEN_RESET = 12'd3780;
  localparam logic [11:0] BODY_LEN_MIN = 12'd2048;
  localparam logic [7:0]  THR_MULT_RESET = 8'd32;
  localparam logic [2:0]  ALPHA_RESET = 3'd2;

  localparam logic [1:0] KIND_CONFIG       = 2'd0;
  localparam logic [1:0] KIND_TABLE_START  = 2'd1;
  localparam logic [1:0] KIND_TABLE_COMMIT = 2'd2;
  localparam logic [1:0] KIND_TABLE_WORD   = 2'd3;

  localparam int STATUS_WIDTH = 1 + 2 + 9 + 4 * 16;
  localparam int MIRROR_WIDTH = 12 + 1 + 8 + 3 + STATUS_WIDTH;

  // Shift register and configuration
  logic [39:0] shift_q;
  logic        shifted_q;
  logic [11:0] body_len_q;
  logic        enable_q;
  logic [7:0]  thr_mult_q;
  logic [2:0]  alpha_q;
  logic        dropped_q;
  logic        resend_q;
  logic        snapshot_wait_q;
  logic        mirror_fresh_q;

  // Hand-over, brd_clk side
  logic [1:0]  send_wait_q;
  logic        handover_req_q;
  logic [1:0]  handover_kind_q;
  logic [31:0] handover_data_q;
  logic        handover_ack_at_brd;
  logic        handover_pending;
  logic        handover_busy;
  logic        handover_blocked;

  // Hand-over, core_clk side
  logic        handover_req_at_core;
  logic [1:0]  handover_settle_q;
  logic        handover_armed_q;
  logic        handover_take;
  logic        handover_ack_q;
  logic        cmd_valid_q;
  logic [1:0]  cmd_kind_q;
  logic [31:0] cmd_data_q;

  // Status mirror, both sides
  logic                    mirror_req_q;
  logic                    mirror_load_q;
  logic [MIRROR_WIDTH-1:0] mirror_bundle_q;
  logic                    mirror_ack_at_core;
  logic                    mirror_req_at_brd;
  logic                    mirror_ack_q;
  logic                    locked_q;
  logic [1:0]              table_state_q;
  logic [8:0]              table_words_q;
  logic [15:0]             lock_losses_q;
  logic [15:0]             dropped_count_q;
  logic [15:0]             skipped_count_q;
  logic [15:0]             frames_q;
  logic                    mirror_take;
  logic                    snapshot_take;

  // Command decode
  logic        execute;
  logic        cmd_write;
  logic [6:0]  cmd_address;
  logic [31:0] cmd_value;
  logic        wants_handover;
  logic        write_done;
  logic        write_dropped;
  logic        send_ring;
  logic        send_resend;
  logic [1:0]  send_kind;
  logic [31:0] send_data;
  logic [11:0] body_len_next;
  logic        enable_next;
  logic [7:0]  thr_mult_next;
  logic [2:0]  alpha_next;
  logic        dropped_next;
  logic [31:0] read_value;
  logic        copy_live;

  // Gated clocks
  logic        config_clk;
  logic        handover_clk;
  logic        status_clk;
  logic        command_clk;
  logic        mirror_clk;

  assign execute = shifted_q & ~ring_en;
  assign cmd_write = shift_q[39];
  assign cmd_address = shift_q[38:32];
  assign cmd_value = shift_q[31:0];

  assign handover_pending = (|send_wait_q) | handover_req_q | handover_ack_at_brd;
  assign handover_busy = handover_pending | snapshot_wait_q;
  assign handover_blocked = handover_busy | core_in_reset_brd;

  // Decide whether the write goes to the core
  always_comb begin
    wants_handover = 1'b0;
    send_kind = KIND_CONFIG;
    if (cmd_write) begin
      case (cmd_address)
        ADDR_CONFIG, ADDR_TRACKER: begin
          wants_handover = 1'b1;
        end
        ADDR_TABLE_CONTROL: begin
          wants_handover = cmd_value[0] | cmd_value[1];
          send_kind = cmd_value[0] ? KIND_TABLE_START : KIND_TABLE_COMMIT;
        end
        ADDR_TABLE_DATA: begin
          wants_handover = 1'b1;
          send_kind = KIND_TABLE_WORD;
        end
        default: begin
          wants_handover = 1'b0;
        end
      endcase
    end
  end

  assign write_dropped = execute & wants_handover & handover_blocked;
  assign write_done = execute & cmd_write & ~write_dropped;
  assign send_ring = execute & wants_handover & ~handover_blocked;
  assign send_resend = resend_q & ~send_ring & ~handover_blocked;

  // Apply the write
  always_comb begin
    body_len_next = body_len_q;
    enable_next = enable_q;
    thr_mult_next = thr_mult_q;
    alpha_next = alpha_q;
    dropped_next = dropped_q | write_dropped;
    if (write_done && cmd_address == ADDR_CONFIG) begin
      body_len_next = (cmd_value[11:0] < BODY_LEN_MIN) ? BODY_LEN_MIN : cmd_value[11:0];
      enable_next = cmd_value[16];
    end
    if (write_done && cmd_address == ADDR_TRACKER) begin
      thr_mult_next = cmd_value[7:0];
      alpha_next = cmd_value[10:8];
    end
    if (write_done && cmd_address == ADDR_STATUS && cmd_value[3]) begin
      dropped_next = 1'b0;
    end
  end

  // Read back the value after the write
  // The copies are cleared on the edge after core_in_reset_brd rises, so they
  // are masked here to read 0 from that edge on.
  assign copy_live = ~core_in_reset_brd;

  always_comb begin
    case (cmd_address)
      ADDR_ID:            read_value = CHIP_ID;
      ADDR_CONFIG:        read_value = {15'd0, enable_next, 4'd0, body_len_next};
      ADDR_TRACKER:       read_value = {21'd0, alpha_next, thr_mult_next};
      ADDR_TABLE_CONTROL: read_value = {21'd0, table_words_q & {9{copy_live}}, table_state_q & {2{copy_live}}};
      ADDR_STATUS:        read_value = {28'd0, dropped_next, handover_busy, core_in_reset_brd, locked_q & copy_live};
      ADDR_LOCK_LOSSES:   read_value = {16'd0, lock_losses_q & {16{copy_live}}};
      ADDR_DROPPED:       read_value = {16'd0, dropped_count_q & {16{copy_live}}};
      ADDR_SKIPPED:       read_value = {16'd0, skipped_count_q & {16{copy_live}}};
      ADDR_PADDED:        read_value = {16'd0, padded_count};
      ADDR_FRAMES:        read_value = {16'd0, frames_q & {16{copy_live}}};
      default:            read_value = 32'd0;
    endcase
  end

  // Shift and execute
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      shift_q <= '0;
      shifted_q <= 1'b0;
    end else begin
      shifted_q <= ring_en;
      if (ring_en) begin
        shift_q <= {shift_q[38:0], ring_in};
      end else if (execute) begin
        shift_q <= {1'b0, cmd_address, read_value};
      end
    end
  end

  assign ring_out = shift_q[39];

  // Hold the registers
  // Every gate here also opens while its reset is asserted, so that a reset
  // held from power-up reaches the registers on a clock edge in simulation.
  // Each register keeps its load condition for the edge that releases it.
  // The config gate opens on every cycle after a shifted one, because execute also
  // depends on ring_en, a pad input with no register in front of it.
  clock_gate u_config_clock_gate (
    .clk         (brd_clk),
    .enable      (~brd_rst_n | shifted_q | (mirror_take & mirror_fresh_q & snapshot_wait_q)),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      body_len_q <= BODY_LEN_RESET;
      enable_q <= 1'b1;
      thr_mult_q <= THR_MULT_RESET;
      alpha_q <= ALPHA_RESET;
      dropped_q <= 1'b0;
    end else if (execute) begin
      body_len_q <= body_len_next;
      enable_q <= enable_next;
      thr_mult_q <= thr_mult_next;
      alpha_q <= alpha_next;
      dropped_q <= dropped_next;
    end else if (snapshot_take) begin
      {body_len_q, enable_q, thr_mult_q, alpha_q} <= mirror_bundle_q[MIRROR_WIDTH-1:STATUS_WIDTH];
    end
  end

  // Resend the configuration after a core reset
  // Only a reset that the core itself reports sets it, so a board reset alone
  // sends nothing. The send waits until the core has left reset.
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      resend_q <= 1'b0;
    end else begin
      if (core_reset_seen) begin
        resend_q <= 1'b1;
      end else if (send_resend || (send_ring && send_kind == KIND_CONFIG)) begin
        resend_q <= 1'b0;
      end
    end
  end

  // Wait for the core's configuration after a board reset
  // Only a snapshot taken after an acknowledge that fell with no hand-over in
  // flight is used, so that a hand-over completing across the board reset is
  // already in it.
  assign mirror_take = mirror_req_at_brd & ~mirror_ack_q;
  assign snapshot_take = mirror_take & mirror_fresh_q & snapshot_wait_q & ~execute;

  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      snapshot_wait_q <= 1'b1;
      mirror_fresh_q <= 1'b0;
    end else begin
      if (mirror_ack_q && !mirror_req_at_brd && !handover_pending) begin
        mirror_fresh_q <= 1'b1;
      end
      if (snapshot_take) begin
        snapshot_wait_q <= 1'b0;
      end
    end
  end

  // Pick the command data
  always_comb begin
    if (send_ring && send_kind == KIND_TABLE_WORD) begin
      send_data = cmd_value;
    end else if (send_ring && send_kind != KIND_CONFIG) begin
      send_data = 32'd0;
    end else begin
      send_data = {8'd0, alpha_next, thr_mult_next, enable_next, body_len_next};
    end
  end

  // Hold a ring write for two edges before requesting it
  // A board reset stops the host, which then leaves ring_en low, so the first
  // edge after the pad falls executes whatever is half shifted. The board
  // side's reset arrives at the second edge and clears the write here, while
  // a write that executed before the pad fell is requested at that edge.
  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      send_wait_q <= '0;
    end else if (core_reset_seen) begin
      send_wait_q <= '0;
    end else begin
      send_wait_q <= {send_wait_q[0], send_ring};
    end
  end

  // Request a hand-over
  // A board reset leaves the request and its command as they are, so that the
  // core takes the whole command. These registers have no reset of their own,
  // because an asynchronous one would change them between the edges at which
  // the ring's registers read them. A core reset withdraws the request on a
  // brd_clk edge once the board side sees it, since it can never be
  // acknowledged, and the same edge clears it after power-up.
  always_ff @(posedge brd_clk) begin
    if (core_reset_seen) begin
      handover_req_q <= 1'b0;
    end else if (send_wait_q[1] || send_resend) begin
      handover_req_q <= 1'b1;
    end else if (handover_ack_at_brd) begin
      handover_req_q <= 1'b0;
    end
  end

  // Hold the command while no send is possible
  clock_gate u_handover_clock_gate (
    .clk         (brd_clk),
    .enable      (shifted_q | resend_q),
    .test_enable (test_enable),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    if (send_ring || send_resend) begin
      handover_kind_q <= send_ring ? send_kind : KIND_CONFIG;
      handover_data_q <= send_data;
    end
  end

  sync_cell u_handover_ack_sync (
    .clk   (brd_clk),
    .rst_n (brd_rst_n),
    .d     (handover_ack_q),
    .q     (handover_ack_at_brd)
  );

  // Accept a hand-over in the core
  sync_cell u_handover_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (handover_req_q),
    .q     (handover_req_at_core)
  );

  // Take a request only after seeing it low since the core reset
  // The withdrawal reaches the board side later than a short core reset ends,
  // so a request still up from before the reset is never taken. The low must
  // come from the synchronizer's own samples, not from its reset value.
  assign handover_take = handover_req_at_core & ~handover_ack_q & handover_armed_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handover_settle_q <= '0;
      handover_armed_q <= 1'b0;
      handover_ack_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= handover_take;
      if (!handover_settle_q[1]) begin
        handover_settle_q <= handover_settle_q + 2'd1;
      end
      if (handover_settle_q[1] && !handover_req_at_core) begin
        handover_armed_q <= 1'b1;
      end
      if (handover_take) begin
        handover_ack_q <= 1'b1;
      end else if (!handover_req_at_core && handover_ack_q) begin
        handover_ack_q <= 1'b0;
      end
    end
  end

  // Take the command once per hand-over
  clock_gate u_command_clock_gate (
    .clk         (core_clk),
    .enable      (~core_rst_n | handover_take),
    .test_enable (test_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_kind_q <= KIND_CONFIG;
      cmd_data_q <= '0;
    end else if (handover_take) begin
      cmd_kind_q <= handover_kind_q;
      cmd_data_q <= handover_data_q;
    end
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_kind = cmd_kind_q;
  assign cmd_data = cmd_data_q;

  // Offer a status snapshot
  sync_cell u_mirror_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mirror_ack_q),
    .q     (mirror_ack_at_core)
  );

  // Load the snapshot, then raise the request on the next edge
  // The bundle has no reset and loads only from mirror_load_q, so a core
  // reset never changes it while the board side may still take it. After a
  // reset the next load waits until the board side has acknowledged the reset,
  // by which time it has seen the request fall.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mirror_load_q <= 1'b0;
      mirror_req_q <= 1'b0;
    end else begin
      mirror_load_q <= ~mirror_req_q & ~mirror_ack_at_core & ~mirror_load_q & ~core_reset_held;
      if (mirror_load_q) begin
        mirror_req_q <= 1'b1;
      end else if (mirror_req_q && mirror_ack_at_core) begin
        mirror_req_q <= 1'b0;
      end
    end
  end

  clock_gate u_mirror_clock_gate (
    .clk         (core_clk),
    .enable      (mirror_load_q),
    .test_enable (test_enable),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (mirror_load_q) begin
      mirror_bundle_q <= {status_body_len, status_enable, status_thr_mult, status_alpha, status_locked,
                          status_table_state, status_table_words, status_lock_losses, status_dropped,
                          status_skipped, status_frames};
    end
  end

  // Take the snapshot on the board side
  sync_cell u_mirror_req_sync (
    .clk   (brd_clk),
    .rst_n (brd_rst_n),
    .d     (mirror_req_q),
    .q     (mirror_req_at_brd)
  );

  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      mirror_ack_q <= 1'b0;
    end else if (mirror_req_at_brd && !mirror_ack_q) begin
      mirror_ack_q <= 1'b1;
    end else if (!mirror_req_at_brd && mirror_ack_q) begin
      mirror_ack_q <= 1'b0;
    end
  end

  // Clear the copy while the core is in reset, as the core clears the originals
  clock_gate u_status_clock_gate (
    .clk         (brd_clk),
    .enable      (~brd_rst_n | core_in_reset_brd | mirror_take),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge brd_rst_n) begin
    if (!brd_rst_n) begin
      locked_q <= 1'b0;
      table_state_q <= '0;
      table_words_q <= '0;
      lock_losses_q <= '0;
      dropped_count_q <= '0;
      skipped_count_q <= '0;
      frames_q <= '0;
    end else if (core_in_reset_brd) begin
      locked_q <= 1'b0;
      table_state_q <= '0;
      table_words_q <= '0;
      lock_losses_q <= '0;
      dropped_count_q <= '0;
      skipped_count_q <= '0;
      frames_q <= '0;
    end else if (mirror_take) begin
      {locked_q, table_state_q, table_words_q, lock_losses_q, dropped_count_q, skipped_count_q,
       frames_q} <= mirror_bundle_q[STATUS_WIDTH-1:0];
    end
  end

endmodule

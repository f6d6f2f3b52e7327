// Memory BIST controller

module memory_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         bist_mode,
  output logic         hold,
  output logic         bist_en,
  output logic [10:0]  bist_men,
  output logic         bist_wen,
  output logic [8:0]   bist_addr,
  output logic         bist_pattern,
  input  logic [127:0] capture_rdata,
  input  logic [255:0] bank_rdata,
  input  logic [31:0]  table_rdata,
  input  logic [63:0]  tracker_rdata,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    ARM,
    MARCH,
    FLUSH,
    DONE,
    LEAVE,
    SETTLE
  } state_t;

  // The core's own SRAM enables fall one edge after hold at the latest, so
  // four cycles leave two clear cycles before bist_en rises.
  localparam logic [2:0] ENTER_LAST = 3'd3;
  localparam logic [2:0] GUARD_LAST = 3'd1;
  localparam logic [2:0] FLUSH_LAST = 3'd5;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic [2:0]  wait_q;
  logic [2:0]  element_q;
  logic [8:0]  addr_q;
  logic        write_phase_q;
  logic        mode_sync;
  logic        unit_clk;
  logic        data_clk;

  logic        hold_q;
  logic        bist_en_q;
  logic [10:0] bist_men_q;
  logic        bist_wen_q;
  logic [8:0]  bist_addr_q;
  logic        bist_pattern_q;
  logic        done_q;
  logic        fail_q;

  // Current march element
  logic       element_down;
  logic       element_reads;
  logic       element_writes;
  logic       read_value;
  logic       write_value;
  logic       step_write;
  logic       step_last;
  logic       element_last;
  logic [8:0] next_element_addr;
  logic [10:0] depth_mask;

  // Compare pipeline
  logic        tag1_check_q;
  logic [10:0] tag1_mask_q;
  logic        tag1_value_q;
  logic        tag2_check_q;
  logic [10:0] tag2_mask_q;
  logic        tag2_value_q;
  logic        tag3_check_q;
  logic [10:0] tag3_mask_q;
  logic        tag3_value_q;
  logic [127:0] capture_data_q;
  logic [255:0] bank_data_q;
  logic [31:0]  table_data_q;
  logic [63:0]  tracker_data_q;
  logic [10:0]  miss;
  logic [3:0]   group_fail_q;
  logic         checking;

  sync_cell u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_sync)
  );

  // Gate the controller while idle outside BIST mode
  // The mode synchronizer stays on the free-running clock, so that a rise of
  // bist_mode still reaches the enable while the gate is closed. hold_q is
  // high in every state but IDLE, which keeps the gate open through the guard
  // cycles of the exit. The gate also opens while rst_n is low, so that a
  // reset held from power-up reaches the registers on a clock edge in
  // simulation.
  clock_gate u_unit_clock_gate (
    .clk         (clk),
    .enable      (~rst_n | mode_sync | hold_q),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Clock the read data registers only when a compare is due
  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (tag2_check_q),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Decode the element
  always_comb begin
    element_down = 1'b0;
    element_reads = 1'b1;
    element_writes = 1'b1;
    read_value = 1'b0;
    write_value = 1'b0;
    case (element_q)
      3'd0: begin
        element_reads = 1'b0;
      end
      3'd1: begin
        write_value = 1'b1;
      end
      3'd2: begin
        read_value = 1'b1;
      end
      3'd3: begin
        element_down = 1'b1;
        write_value = 1'b1;
      end
      3'd4: begin
        element_down = 1'b1;
        read_value = 1'b1;
      end
      default: begin
        element_writes = 1'b0;
      end
    endcase
  end

  assign step_write = write_phase_q | ~element_reads;
  assign step_last = step_write | ~element_writes;
  assign element_last = element_down ? (addr_q == 9'd0) : (addr_q == 9'd511);
  assign next_element_addr = (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;

  // Enable each SRAM only below its depth
  assign depth_mask = {2'b11, ~addr_q[8], {4{addr_q[8:6] == 3'd0}}, 4'b1111};

  // Sequence the mode and the march
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      element_q <= '0;
      addr_q <= '0;
      write_phase_q <= 1'b0;
      hold_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= '0;
      bist_wen_q <= 1'b0;
      bist_addr_q <= '0;
      bist_pattern_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wait_q <= wait_q + 3'd1;
      case (state_q)
        IDLE: begin
          if (mode_sync) begin
            hold_q <= 1'b1;
            wait_q <= '0;
            state_q <= ENTER;
          end
        end
        ENTER: begin
          if (!mode_sync) begin
            wait_q <= '0;
            state_q <= LEAVE;
          end else if (wait_q == ENTER_LAST) begin
            bist_en_q <= 1'b1;
            wait_q <= '0;
            state_q <= ARM;
          end
        end
        ARM: begin
          element_q <= '0;
          addr_q <= '0;
          write_phase_q <= 1'b0;
          if (!mode_sync) begin
            wait_q <= '0;
            state_q <= LEAVE;
          end else if (wait_q == GUARD_LAST) begin
            state_q <= MARCH;
          end
        end
        MARCH: begin
          bist_men_q <= depth_mask;
          bist_wen_q <= step_write;
          bist_addr_q <= addr_q;
          bist_pattern_q <= step_write ? write_value : read_value;
          write_phase_q <= ~step_last;
          if (!mode_sync) begin
            bist_men_q <= '0;
            bist_wen_q <= 1'b0;
            wait_q <= '0;
            state_q <= LEAVE;
          end else if (step_last && element_last && element_q == LAST_ELEMENT) begin
            wait_q <= '0;
            state_q <= FLUSH;
          end else if (step_last && element_last) begin
            element_q <= element_q + 3'd1;
            addr_q <= next_element_addr;
          end else if (step_last) begin
            addr_q <= element_down ? addr_q - 9'd1 : addr_q + 9'd1;
          end
        end
        FLUSH: begin
          bist_men_q <= '0;
          bist_wen_q <= 1'b0;
          if (!mode_sync) begin
            wait_q <= '0;
            state_q <= LEAVE;
          end else if (wait_q == FLUSH_LAST) begin
            done_q <= 1'b1;
            state_q <= DONE;
          end
        end
        DONE: begin
          if (!mode_sync) begin
            done_q <= 1'b0;
            wait_q <= '0;
            state_q <= LEAVE;
          end
        end
        LEAVE: begin
          if (wait_q == GUARD_LAST) begin
            bist_en_q <= 1'b0;
            wait_q <= '0;
            state_q <= SETTLE;
          end
        end
        default: begin
          if (wait_q == GUARD_LAST) begin
            hold_q <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Delay the expected value to the compare stage
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_check_q <= 1'b0;
      tag1_mask_q <= '0;
      tag1_value_q <= 1'b0;
      tag2_check_q <= 1'b0;
      tag2_mask_q <= '0;
      tag2_value_q <= 1'b0;
      tag3_check_q <= 1'b0;
      tag3_mask_q <= '0;
      tag3_value_q <= 1'b0;
    end else begin
      tag1_check_q <= bist_en_q & (|bist_men_q) & ~bist_wen_q;
      tag1_mask_q <= bist_men_q;
      tag1_value_q <= bist_pattern_q;
      tag2_check_q <= tag1_check_q;
      tag2_mask_q <= tag1_mask_q;
      tag2_value_q <= tag1_value_q;
      tag3_check_q <= tag2_check_q;
      tag3_mask_q <= tag2_mask_q;
      tag3_value_q <= tag2_value_q;
    end
  end

  // Register read data near each SRAM group
  // These registers carry data only and have no reset.
  always_ff @(posedge data_clk) begin
    capture_data_q <= capture_rdata;
    bank_data_q <= bank_rdata;
    table_data_q <= table_rdata;
    tracker_data_q <= tracker_rdata;
  end

  // Compare each SRAM
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      miss[i] = capture_data_q[32*i +: 32] != {32{tag3_value_q}};
      miss[4 + i] = bank_data_q[64*i +: 64] != {64{tag3_value_q}};
    end
    miss[8] = table_data_q != {32{tag3_value_q}};
    for (int i = 0; i < 2; i++) begin
      miss[9 + i] = tracker_data_q[32*i +: 32] != {32{tag3_value_q}};
    end
  end

  assign checking = (state_q == MARCH) | (state_q == FLUSH) | (state_q == DONE);

  // Collect misses per group
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_fail_q <= '0;
      fail_q <= 1'b0;
    end else if (!checking) begin
      group_fail_q <= '0;
      fail_q <= 1'b0;
    end else begin
      if (tag3_check_q) begin
        group_fail_q[0] <= group_fail_q[0] | (|(miss[3:0] & tag3_mask_q[3:0]));
        group_fail_q[1] <= group_fail_q[1] | (|(miss[7:4] & tag3_mask_q[7:4]));
        group_fail_q[2] <= group_fail_q[2] | (miss[8] & tag3_mask_q[8]);
        group_fail_q[3] <= group_fail_q[3] | (|(miss[10:9] & tag3_mask_q[10:9]));
      end
      fail_q <= |group_fail_q;
    end
  end

  assign hold = hold_q;
  assign bist_en = bist_en_q;
  assign bist_men = bist_men_q;
  assign bist_wen = bist_wen_q;
  assign bist_addr = bist_addr_q;
  assign bist_pattern = bist_pattern_q;
  assign bist_done = done_q;
  assign bist_fail = fail_q;

endmodule

// Register ring under free inputs

module ring_snapshot_top #(
  parameter int BRD_LEVEL_STEPS = 2,
  parameter int BRD_LEVEL_MAX   = 0,
  parameter bit CORE_CAN_STOP   = 1'b0,
  parameter int TEST_MODE       = 2
) (
  input logic        brd_clk,
  input logic        core_clk,
  input logic        brd_rst_n,
  input logic        core_rst_n,
  input logic        test_mode,
  input logic        core_stop,
  input logic        ring_in,
  input logic        ring_en,
  input logic        status_locked,
  input logic [1:0]  status_table_state,
  input logic [8:0]  status_table_words,
  input logic [15:0] status_lock_losses,
  input logic [15:0] status_dropped,
  input logic [15:0] status_skipped,
  input logic [15:0] status_frames,
  input logic [11:0] status_body_len,
  input logic        status_enable,
  input logic [7:0]  status_thr_mult,
  input logic [2:0]  status_alpha,
  input logic [15:0] padded_count
);

  reg       first_step = 1'b1;
  reg       brd_last = 1'b0;
  reg [5:0] brd_level_steps = 6'd0;

  wire      brd_edge_rst_n;

  // Start in reset and hold the test strap
  // core_clk toggles at every step, and brd_clk holds each level for at least
  // BRD_LEVEL_STEPS steps, so a board period spans at least BRD_LEVEL_STEPS
  // core periods at any phase. BRD_LEVEL_MAX, where it is not 0, bounds each
  // level from above in the same way. CORE_CAN_STOP lets core_clk pause for
  // any number of steps while brd_clk runs. TEST_MODE holds the strap at 0
  // or 1, or leaves it free at 2.
  always @($global_clock) begin
    first_step <= 1'b0;
    brd_last <= brd_clk;
    brd_level_steps <= (brd_clk != brd_last) ? 6'd1 : (brd_level_steps == 6'd63 ? 6'd63 : brd_level_steps + 6'd1);
    if (!first_step) begin
      assume (test_mode == $past(test_mode));
      assume (TEST_MODE == 2 || test_mode == TEST_MODE[0]);
      assume (core_clk != $past(core_clk) || (CORE_CAN_STOP && core_stop));
    end
  end

  // The edge reset synchronizer has no reset, so the first step also puts
  // the board registers in reset, as a pad reset held from power-up does.
  always @* begin
    if (first_step) begin
      assume (!brd_rst_n && !core_rst_n && !brd_edge_rst_n);
    end else if (brd_clk != brd_last) begin
      assume (brd_level_steps >= BRD_LEVEL_STEPS);
    end else if (BRD_LEVEL_MAX != 0) begin
      assume (brd_level_steps < BRD_LEVEL_MAX);
    end
  end

  ring_core_resets u_model (
    .brd_clk            (brd_clk),
    .core_clk           (core_clk),
    .brd_rst_n          (brd_rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .brd_edge_rst_n     (brd_edge_rst_n),
    .ring_in            (ring_in),
    .ring_en            (ring_en),
    .status_locked      (status_locked),
    .status_table_state (status_table_state),
    .status_table_words (status_table_words),
    .status_lock_losses (status_lock_losses),
    .status_dropped     (status_dropped),
    .status_skipped     (status_skipped),
    .status_frames      (status_frames),
    .status_body_len    (status_body_len),
    .status_enable      (status_enable),
    .status_thr_mult    (status_thr_mult),
    .status_alpha       (status_alpha),
    .padded_count       (padded_count)
  );

endmodule

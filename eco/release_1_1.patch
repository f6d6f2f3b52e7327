diff --git a/rtl/block_former.sv b/rtl/block_former.sv
index 7ee6eb8..12680e8 100644
--- a/rtl/block_former.sv
+++ b/rtl/block_former.sv
@@ -18,6 +18,8 @@ module block_former #(
 
   input  logic [3:0]   sender_busy,
   input  logic         sender_half,
+  input  logic [7:0]   work_halves,
+  input  logic [7:0]   pending_halves,
 
   output logic [3:0]   cap_req,
   output logic [3:0]   cap_we,
@@ -36,6 +38,7 @@ module block_former #(
   logic        header_read;
   logic        last_tail;
   logic [3:0]  suppress_q;
+  logic [3:0]  work_busy;
 
   assign sample_i = {{4{beat_data[23]}}, beat_data[23:12]};
   assign sample_q = {{4{beat_data[11]}}, beat_data[11:0]};
@@ -47,6 +50,7 @@ module block_former #(
   // same register, since the next sample of that branch is eight cycles away.
   for (genvar branch = 0; branch < 4; branch++) begin : g_branch
     logic                mine;
+    logic                half_in_use;
     logic                write_header;
     logic                write_tail;
     logic [STAGES-1:0]   pending_q;
@@ -57,11 +61,13 @@ module block_former #(
 
     assign mine = beat_valid && beat_branch == branch;
 
-    // Leave the header out while the sender reads slopes from its half
-    // This happens only when a hold-off keeps a response in flight across two
-    // header ends. The previous tail of the branch was suppressed then, so this
-    // block is not estimated and nothing is lost.
-    assign write_header = mine && beat_header && !(sender_busy[branch] && sender_half == parity);
+    // Leave the header out of a half that running or waiting work still reads
+    // A hold-off that keeps a response in flight across two header ends, or two
+    // early frame marks, can bring the header to that half. The block is never
+    // estimated then, because its tail was suppressed or lock was lost.
+    assign half_in_use = (sender_busy[branch] && sender_half == parity) ||
+                         work_halves[{parity, 2'(branch)}] || pending_halves[{parity, 2'(branch)}];
+    assign write_header = mine && beat_header && !half_in_use;
     assign write_tail = mine && beat_tail && !suppress_q[branch];
     assign stored = cap_rdata[branch*32 +: 32];
     assign held = cap_wdata[branch*32 +: 32];
@@ -118,7 +124,11 @@ module block_former #(
 
   // Mark the header end
   // The pulse comes with the request for the last header sample, so the
-  // suppression mask is in place before the first tail beat.
+  // suppression mask is in place before the first tail beat. A branch whose
+  // transform or tracker pass still runs gets no tail either, because after an
+  // early frame mark the tail can go to the half that the pass uses.
+  assign work_busy = work_halves[3:0] | work_halves[7:4];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       header_end <= 1'b0;
@@ -126,7 +136,7 @@ module block_former #(
     end else begin
       header_end <= beat_valid && beat_last_header;
       if (header_end) begin
-        suppress_q <= sender_busy;
+        suppress_q <= sender_busy | work_busy;
       end
     end
   end
diff --git a/rtl/estimator_core.sv b/rtl/estimator_core.sv
index 6a20d54..2badc6d 100644
--- a/rtl/estimator_core.sv
+++ b/rtl/estimator_core.sv
@@ -52,6 +52,7 @@ module estimator_core #(
   logic board_ready;
   logic core_ready_brd;
   logic core_in_reset_brd;
+  logic handover_rst_n;
   logic output_request_n;
   logic output_write_rst_n;
   logic output_read_rst_n;
@@ -125,7 +126,63 @@ module estimator_core #(
     .q     (core_ready_brd)
   );
 
-  assign core_in_reset_brd = !core_ready_brd;
+  // Hold every core reset until the board side has seen it
+  // The request is set by the reset itself, however short, and falls only
+  // after the board side has acknowledged it and the core has run for 16
+  // cycles. A second reset right after an acknowledge then still reaches the
+  // board side, and the ring's hand-over reset is released at least one board
+  // edge before the ring sees the request fall and resends its configuration.
+  logic       core_reset_req_q;
+  logic [3:0] core_reset_hold_q;
+  logic       core_reset_ack_q;
+  logic       core_reset_req_brd;
+  logic       core_reset_ack_core;
+
+  always_ff @(posedge core_clk or negedge run_rst_n) begin
+    if (!run_rst_n) begin
+      core_reset_req_q <= 1'b1;
+      core_reset_hold_q <= '0;
+    end else begin
+      if (core_reset_hold_q != 4'd15) begin
+        core_reset_hold_q <= core_reset_hold_q + 4'd1;
+      end
+      if (core_reset_hold_q == 4'd15 && core_reset_ack_core) begin
+        core_reset_req_q <= 1'b0;
+      end
+    end
+  end
+
+  sync_cell u_core_reset_req_sync (
+    .clk   (brd_clk),
+    .rst_n (brd_sync_rst_n),
+    .d     (core_reset_req_q),
+    .q     (core_reset_req_brd)
+  );
+
+  always_ff @(posedge brd_clk or negedge brd_sync_rst_n) begin
+    if (!brd_sync_rst_n) begin
+      core_reset_ack_q <= 1'b0;
+    end else begin
+      core_reset_ack_q <= core_reset_req_brd;
+    end
+  end
+
+  sync_cell u_core_reset_ack_sync (
+    .clk   (core_clk),
+    .rst_n (run_rst_n),
+    .d     (core_reset_ack_q),
+    .q     (core_reset_ack_core)
+  );
+
+  assign core_in_reset_brd = !core_ready_brd || core_reset_req_brd;
+
+  // Reset the ring's hand-over request with the core alone
+  reset_sync u_handover_reset_sync (
+    .clk       (brd_clk),
+    .rst_n_in  (run_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (handover_rst_n)
+  );
 
   // Reset both sides of the output FIFO with either domain
   // Either reset is asserted on both sides at once and released by each
@@ -231,6 +288,8 @@ module estimator_core #(
   logic [3:0]   tail_valid;
   logic [3:0]   sender_busy;
   logic         sender_half;
+  logic [7:0]   work_halves;
+  logic [7:0]   pending_halves;
 
   logic [127:0] capture_rdata;
 
@@ -248,6 +307,8 @@ module estimator_core #(
     .lock_lost        (lock_lost),
     .sender_busy      (sender_busy),
     .sender_half      (sender_half),
+    .work_halves      (work_halves),
+    .pending_halves   (pending_halves),
     .cap_req          (former_req),
     .cap_we           (former_we),
     .cap_addr         (former_addr),
@@ -266,6 +327,9 @@ module estimator_core #(
   logic [15:0] dropped;
   logic [15:0] skipped;
   logic [15:0] padded_count;
+  logic        config_enable;
+  logic [7:0]  config_thr_mult;
+  logic [2:0]  config_alpha;
 
   register_ring u_ring (
     .brd_clk            (brd_clk),
@@ -276,6 +340,8 @@ module estimator_core #(
     .core_clk           (core_clk),
     .core_rst_n         (run_rst_n),
     .core_in_reset_brd  (core_in_reset_brd),
+    .core_reset_seen    (core_reset_req_brd),
+    .handover_rst_n     (handover_rst_n),
     .cmd_valid          (cmd_valid),
     .cmd_kind           (cmd_kind),
     .cmd_data           (cmd_data),
@@ -286,6 +352,10 @@ module estimator_core #(
     .status_dropped     (dropped),
     .status_skipped     (skipped),
     .status_frames      (frames),
+    .status_body_len    (body_len),
+    .status_enable      (config_enable),
+    .status_thr_mult    (config_thr_mult),
+    .status_alpha       (config_alpha),
     .padded_count       (padded_count)
   );
 
@@ -327,6 +397,9 @@ module estimator_core #(
     .locked                  (locked),
     .parity                  (parity),
     .body_len                (body_len),
+    .config_enable           (config_enable),
+    .config_thr_mult         (config_thr_mult),
+    .config_alpha            (config_alpha),
     .header_end              (header_end),
     .tail_valid              (tail_valid),
     .estimate_mask           (estimate_mask),
@@ -346,6 +419,7 @@ module estimator_core #(
     .tracker_state_valid     (tracker_state_valid),
     .tracker_busy            (tracker_busy),
     .tracker_done            (tracker_done),
+    .work_halves             (work_halves),
     .responses_ready         (responses_ready),
     .responses_ready_branch  (responses_ready_branch),
     .responses_cancel        (responses_cancel),
@@ -460,31 +534,32 @@ module estimator_core #(
   logic        output_full;
 
   response_sender u_sender (
-    .clk           (core_clk),
-    .rst_n         (run_rst_n),
-    .frame_new     (header_end),
-    .frame_mask    (estimate_mask),
-    .frame_half    (parity),
-    .ready_set     (responses_ready),
-    .ready_branch  (responses_ready_branch),
-    .cancel        (responses_cancel),
-    .cancel_branch (responses_cancel_branch),
-    .board_reset   (!board_ready),
-    .busy_mask     (sender_busy),
-    .drops         (sender_drops),
-    .branch        (sender_branch),
-    .half          (sender_half),
-    .cap_req       (sender_cap_req),
-    .cap_addr      (sender_cap_addr),
-    .cap_gnt       (sender_cap_gnt),
-    .cap_rdata     (capture_rdata[sender_branch*32 +: 32]),
-    .trk_req       (sender_trk_req),
-    .trk_addr      (sender_trk_addr),
-    .trk_gnt       (sender_trk_gnt),
-    .trk_rdata     (state_rdata[sender_branch[0]*32 +: 32]),
-    .fifo_write    (output_write),
-    .fifo_data     (output_write_data),
-    .fifo_full     (output_full)
+    .clk            (core_clk),
+    .rst_n          (run_rst_n),
+    .frame_new      (header_end),
+    .frame_mask     (estimate_mask),
+    .frame_half     (parity),
+    .ready_set      (responses_ready),
+    .ready_branch   (responses_ready_branch),
+    .cancel         (responses_cancel),
+    .cancel_branch  (responses_cancel_branch),
+    .board_reset    (!board_ready),
+    .busy_mask      (sender_busy),
+    .drops          (sender_drops),
+    .branch         (sender_branch),
+    .half           (sender_half),
+    .pending_halves (pending_halves),
+    .cap_req        (sender_cap_req),
+    .cap_addr       (sender_cap_addr),
+    .cap_gnt        (sender_cap_gnt),
+    .cap_rdata      (capture_rdata[sender_branch*32 +: 32]),
+    .trk_req        (sender_trk_req),
+    .trk_addr       (sender_trk_addr),
+    .trk_gnt        (sender_trk_gnt),
+    .trk_rdata      (state_rdata[sender_branch[0]*32 +: 32]),
+    .fifo_write     (output_write),
+    .fifo_data      (output_write_data),
+    .fifo_full      (output_full)
   );
 
   // Output
diff --git a/rtl/output_port.sv b/rtl/output_port.sv
index a9d2b15..c665aca 100644
--- a/rtl/output_port.sv
+++ b/rtl/output_port.sv
@@ -29,6 +29,7 @@ module output_port (
   logic        start_q;
   logic        in_response_q;
   logic        padding_q;
+  logic        pad_pending_q;
   logic [7:0]  tap_count_q;
   logic [15:0] padded_count_q;
 
@@ -50,7 +51,7 @@ module output_port (
   // A tap 0 in the middle of a response means its rest was lost upstream, so pad it as after a core reset.
   assign advance = ~valid_q | out_ready;
   assign head_ready = ~fifo_empty & ~core_in_reset_brd;
-  assign pad_now = in_response_q & (padding_q | core_in_reset_brd | (head_ready & head_sop));
+  assign pad_now = in_response_q & (padding_q | pad_pending_q | core_in_reset_brd | (head_ready & head_sop));
   assign take_head = advance & ~pad_now & head_ready & (in_response_q | head_sop);
   assign take_pad = advance & pad_now;
   assign discard_head = ~in_response_q & head_ready & ~head_sop;
@@ -102,6 +103,19 @@ module output_port (
     end
   end
 
+  // Remember a core reset seen while the port was held
+  // With out_ready low the pad cannot start yet, and the core may leave reset
+  // before out_ready rises.
+  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
+    if (!brd_rst_n) begin
+      pad_pending_q <= 1'b0;
+    end else if (take_pad) begin
+      pad_pending_q <= 1'b0;
+    end else if (in_response_q && core_in_reset_brd) begin
+      pad_pending_q <= 1'b1;
+    end
+  end
+
   // Count padded responses
   always_ff @(posedge brd_clk or negedge brd_rst_n) begin
     if (!brd_rst_n) begin
diff --git a/rtl/register_ring.sv b/rtl/register_ring.sv
index fd3b043..72a6d4e 100644
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -9,6 +9,8 @@ module register_ring (
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        core_in_reset_brd,
+  input  logic        core_reset_seen,
+  input  logic        handover_rst_n,
   output logic        cmd_valid,
   output logic [1:0]  cmd_kind,
   output logic [31:0] cmd_data,
@@ -19,6 +21,10 @@ module register_ring (
   input  logic [15:0] status_dropped,
   input  logic [15:0] status_skipped,
   input  logic [15:0] status_frames,
+  input  logic [11:0] status_body_len,
+  input  logic        status_enable,
+  input  logic [7:0]  status_thr_mult,
+  input  logic [2:0]  status_alpha,
   input  logic [15:0] padded_count
 );
 
@@ -45,7 +51,8 @@ module register_ring (
   localparam logic [1:0] KIND_TABLE_COMMIT = 2'd2;
   localparam logic [1:0] KIND_TABLE_WORD   = 2'd3;
 
-  localparam int MIRROR_WIDTH = 1 + 2 + 9 + 4 * 16;
+  localparam int STATUS_WIDTH = 1 + 2 + 9 + 4 * 16;
+  localparam int MIRROR_WIDTH = 12 + 1 + 8 + 3 + STATUS_WIDTH;
 
   // Shift register and configuration
   logic [39:0] shift_q;
@@ -55,14 +62,16 @@ module register_ring (
   logic [7:0]  thr_mult_q;
   logic [2:0]  alpha_q;
   logic        dropped_q;
-  logic        core_in_reset_q;
   logic        resend_q;
+  logic        snapshot_wait_q;
+  logic        mirror_fresh_q;
 
   // Hand-over, brd_clk side
   logic        handover_req_q;
   logic [1:0]  handover_kind_q;
   logic [31:0] handover_data_q;
   logic        handover_ack_at_brd;
+  logic        handover_pending;
   logic        handover_busy;
   logic        handover_blocked;
 
@@ -86,6 +95,8 @@ module register_ring (
   logic [15:0]             dropped_count_q;
   logic [15:0]             skipped_count_q;
   logic [15:0]             frames_q;
+  logic                    mirror_take;
+  logic                    snapshot_take;
 
   // Command decode
   logic        execute;
@@ -111,7 +122,8 @@ module register_ring (
   assign cmd_address = shift_q[38:32];
   assign cmd_value = shift_q[31:0];
 
-  assign handover_busy = handover_req_q | handover_ack_at_brd;
+  assign handover_pending = handover_req_q | handover_ack_at_brd;
+  assign handover_busy = handover_pending | snapshot_wait_q;
   assign handover_blocked = handover_busy | core_in_reset_brd;
 
   // Decide whether the write goes to the core
@@ -211,18 +223,19 @@ module register_ring (
       thr_mult_q <= thr_mult_next;
       alpha_q <= alpha_next;
       dropped_q <= dropped_next;
+    end else if (snapshot_take) begin
+      {body_len_q, enable_q, thr_mult_q, alpha_q} <= mirror_bundle_q[MIRROR_WIDTH-1:STATUS_WIDTH];
     end
   end
 
   // Resend the configuration after a core reset
-  // Start with the core assumed running, so a board reset alone sends nothing.
+  // Only a reset that the core itself reports sets it, so a board reset alone
+  // sends nothing. The send waits until the core has left reset.
   always_ff @(posedge brd_clk or negedge brd_rst_n) begin
     if (!brd_rst_n) begin
-      core_in_reset_q <= 1'b0;
       resend_q <= 1'b0;
     end else begin
-      core_in_reset_q <= core_in_reset_brd;
-      if (core_in_reset_q && !core_in_reset_brd) begin
+      if (core_reset_seen) begin
         resend_q <= 1'b1;
       end else if (send_resend || (send_ring && send_kind == KIND_CONFIG)) begin
         resend_q <= 1'b0;
@@ -230,6 +243,27 @@ module register_ring (
     end
   end
 
+  // Wait for the core's configuration after a board reset
+  // Only a snapshot taken after an acknowledge that fell with no hand-over in
+  // flight is used, so that a hand-over completing across the board reset is
+  // already in it.
+  assign mirror_take = mirror_req_at_brd & ~mirror_ack_q;
+  assign snapshot_take = mirror_take & mirror_fresh_q & snapshot_wait_q & ~execute;
+
+  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
+    if (!brd_rst_n) begin
+      snapshot_wait_q <= 1'b1;
+      mirror_fresh_q <= 1'b0;
+    end else begin
+      if (mirror_ack_q && !mirror_req_at_brd && !handover_pending) begin
+        mirror_fresh_q <= 1'b1;
+      end
+      if (snapshot_take) begin
+        snapshot_wait_q <= 1'b0;
+      end
+    end
+  end
+
   // Pick the command data
   always_comb begin
     if (send_ring && send_kind == KIND_TABLE_WORD) begin
@@ -242,14 +276,13 @@ module register_ring (
   end
 
   // Request a hand-over
-  // Withdraw the request while the core is in reset because it can never be acknowledged.
-  always_ff @(posedge brd_clk or negedge brd_rst_n) begin
-    if (!brd_rst_n) begin
+  // A core reset withdraws the request because it can never be acknowledged.
+  // A board reset leaves it up, so that the core takes the whole command.
+  always_ff @(posedge brd_clk or negedge handover_rst_n) begin
+    if (!handover_rst_n) begin
       handover_req_q <= 1'b0;
       handover_kind_q <= KIND_CONFIG;
       handover_data_q <= '0;
-    end else if (core_in_reset_brd) begin
-      handover_req_q <= 1'b0;
     end else if (send_ring || send_resend) begin
       handover_req_q <= 1'b1;
       handover_kind_q <= send_ring ? send_kind : KIND_CONFIG;
@@ -310,8 +343,9 @@ module register_ring (
       mirror_bundle_q <= '0;
     end else if (!mirror_req_q && !mirror_ack_at_core) begin
       mirror_req_q <= 1'b1;
-      mirror_bundle_q <= {status_locked, status_table_state, status_table_words, status_lock_losses,
-                          status_dropped, status_skipped, status_frames};
+      mirror_bundle_q <= {status_body_len, status_enable, status_thr_mult, status_alpha, status_locked,
+                          status_table_state, status_table_words, status_lock_losses, status_dropped,
+                          status_skipped, status_frames};
     end else if (mirror_req_q && mirror_ack_at_core) begin
       mirror_req_q <= 1'b0;
     end
@@ -353,9 +387,9 @@ module register_ring (
       dropped_count_q <= '0;
       skipped_count_q <= '0;
       frames_q <= '0;
-    end else if (mirror_req_at_brd && !mirror_ack_q) begin
+    end else if (mirror_take) begin
       {locked_q, table_state_q, table_words_q, lock_losses_q, dropped_count_q, skipped_count_q,
-       frames_q} <= mirror_bundle_q;
+       frames_q} <= mirror_bundle_q[STATUS_WIDTH-1:0];
     end
   end
 
diff --git a/rtl/response_sender.sv b/rtl/response_sender.sv
index 13eb48f..a3104e9 100644
--- a/rtl/response_sender.sv
+++ b/rtl/response_sender.sv
@@ -19,6 +19,7 @@ module response_sender #(
   output logic [5:0]  drops,
   output logic [1:0]  branch,
   output logic        half,
+  output logic [7:0]  pending_halves,
 
   output logic        cap_req,
   output logic [8:0]  cap_addr,
@@ -121,6 +122,15 @@ module response_sender #(
     end
   end
 
+  // Report the half that waiting responses will read
+  always_comb begin
+    pending_halves = '0;
+    for (int index = 0; index < 4; index++) begin
+      pending_halves[{frame_half_q, 2'(index)}] = pending_q[index] | pending_q[4 + index] |
+                                                  pending_q[8 + index] | pending_q[12 + index];
+    end
+  end
+
   // Read one tap at a time
   // With nothing else in flight, a free FIFO slot seen now is still free
   // when the tap arrives, so no credit count is needed.
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 32a3c08..2b42b93 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,6 +12,9 @@ module sequencer (
   input  logic        locked,
   input  logic        parity,
   output logic [11:0] body_len,
+  output logic        config_enable,
+  output logic [7:0]  config_thr_mult,
+  output logic [2:0]  config_alpha,
 
   input  logic        header_end,
   input  logic [3:0]  tail_valid,
@@ -34,6 +37,7 @@ module sequencer (
   output logic        tracker_state_valid,
   input  logic        tracker_busy,
   input  logic        tracker_done,
+  output logic [7:0]  work_halves,
 
   output logic        responses_ready,
   output logic [1:0]  responses_ready_branch,
@@ -104,6 +108,10 @@ module sequencer (
     end
   end
 
+  assign config_enable = enable_next_q;
+  assign config_thr_mult = thr_mult_next_q;
+  assign config_alpha = alpha_next_q;
+
   // Apply it at the frame start
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -202,6 +210,22 @@ module sequencer (
 
   assign tracker_state_valid = state_valid_q[tracker_branch];
 
+  // Report the capture halves that running work uses
+  // Bit 4 x half + branch is set from the transform's start to the end of its
+  // tracker pass, so that the block former keeps header and tail writes out.
+  always_comb begin
+    work_halves = '0;
+    if (engine_start || engine_busy || engine_done) begin
+      work_halves[{running_half_q, engine_branch}] = 1'b1;
+    end
+    if (track_pending_q) begin
+      work_halves[{track_half_q, track_branch_q}] = 1'b1;
+    end
+    if (tracker_start || tracker_busy) begin
+      work_halves[{tracker_half, tracker_branch}] = 1'b1;
+    end
+  end
+
   // Release the responses of a finished pass
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/unit/tb_output_port.sv b/tb/unit/tb_output_port.sv
index cea0d88..3865951 100644
--- a/tb/unit/tb_output_port.sv
+++ b/tb/unit/tb_output_port.sv
@@ -38,6 +38,7 @@ module tb_output_port;
   int padded_seen = 0;
   int ready_percent = 100;
   int write_percent = 100;
+  int padded_before = 0;
 
   always #(CORE_HALF_PS * 1ps) core_clk = ~core_clk;
   always #(BRD_HALF_PS * 1ps) brd_clk = ~brd_clk;
@@ -282,6 +283,32 @@ module tb_output_port;
       errors++;
     end
 
+    // Hold the port through a core reset
+    // No later tap 0 is written, so the port must pad as soon as out_ready rises.
+    wait_taps(100);
+    $display("hold the port through a core reset at tap %0d", tap);
+    padded_before = int'(padded_count);
+    write_percent = 0;
+    ready_percent = 0;
+    repeat (4) @(posedge brd_clk);
+    core_rst_n_pin = 1'b0;
+    repeat (20) @(posedge brd_clk);
+    core_rst_n_pin = 1'b1;
+    repeat (20) @(posedge brd_clk);
+    ready_percent = 100;
+    repeat (300) @(posedge brd_clk);
+    if (tap != 0 || out_valid) begin
+      $display("ERROR: response not padded after out_ready rose, tap %0d valid %b", tap, out_valid);
+      errors++;
+    end
+    if (int'(padded_count) != padded_before + 1) begin
+      $display("ERROR: PADDED %0d after the held core reset, expected %0d", padded_count, padded_before + 1);
+      errors++;
+    end
+    write_percent = 100;
+    ready_percent = 75;
+    wait_taps(2 * 256);
+
     // Reset the board side in mid-response
     wait_taps(40);
     $display("reset the board side at tap %0d", tap);
diff --git a/tb/unit/tb_register_ring.sv b/tb/unit/tb_register_ring.sv
index 528af73..e5730a8 100644
--- a/tb/unit/tb_register_ring.sv
+++ b/tb/unit/tb_register_ring.sv
@@ -39,6 +39,8 @@ module tb_register_ring;
   logic [15:0] status_skipped [2];
   logic [15:0] status_frames [2];
   logic [15:0] padded_count [2];
+  logic [1:0]  handover_rst_n;
+  logic [23:0] core_config [2];
 
   int unsigned core_half_ps [2];
   logic [33:0] received [2][$];
@@ -74,6 +76,17 @@ module tb_register_ring;
 
     assign core_rst_n[chip] = core_sync_q[1];
     assign core_in_reset_brd[chip] = ~brd_sync_q[1];
+    assign handover_rst_n[chip] = brd_sync_q[1];
+
+    // Keep the configuration last handed to the core, as its sequencer does
+    always_ff @(posedge core_clk[chip] or negedge core_rst_n[chip]) begin
+      if (!core_rst_n[chip]) begin
+        core_config[chip] <= {12'd3780, 1'b1, 8'd32, 3'd2};
+      end else if (cmd_valid[chip] && cmd_kind[chip] == 2'd0) begin
+        core_config[chip] <= {cmd_data[chip][11:0], cmd_data[chip][12], cmd_data[chip][20:13],
+                              cmd_data[chip][23:21]};
+      end
+    end
 
     register_ring dut (
       .brd_clk            (brd_clk),
@@ -84,6 +97,8 @@ module tb_register_ring;
       .core_clk           (core_clk[chip]),
       .core_rst_n         (core_rst_n[chip]),
       .core_in_reset_brd  (core_in_reset_brd[chip]),
+      .core_reset_seen    (core_in_reset_brd[chip]),
+      .handover_rst_n     (handover_rst_n[chip]),
       .cmd_valid          (cmd_valid[chip]),
       .cmd_kind           (cmd_kind[chip]),
       .cmd_data           (cmd_data[chip]),
@@ -94,6 +109,10 @@ module tb_register_ring;
       .status_dropped     (status_dropped[chip]),
       .status_skipped     (status_skipped[chip]),
       .status_frames      (status_frames[chip]),
+      .status_body_len    (core_config[chip][23:12]),
+      .status_enable      (core_config[chip][11]),
+      .status_thr_mult    (core_config[chip][10:3]),
+      .status_alpha       (core_config[chip][2:0]),
       .padded_count       (padded_count[chip])
     );
 
@@ -396,10 +415,20 @@ module tb_register_ring;
     received[0].delete();
 
     // Reset the board side in mid-hand-over
+    // The hand-over completes, and the ring reads back what the core holds.
     $display("reset the board side during a hand-over and shift at once");
-    core_half_ps[0] = 1_000_000;
+    core_half_ps[0] = 5_000_000;
     access(0, 1'b1, ADDR_TRACKER, 32'h0000_0733, value);
+    if (tb_register_ring.g_chip[0].dut.handover_req_q !== 1'b1) begin
+      $display("ERROR: hand-over already done before the board reset");
+      errors++;
+    end
     brd_rst_n = 1'b0;
+    #1ns;
+    if (tb_register_ring.g_chip[0].dut.handover_req_q !== 1'b1) begin
+      $display("ERROR: board reset withdrew the hand-over");
+      errors++;
+    end
     #1us;
     core_half_ps[0] = 4134;
     #20us;
@@ -410,18 +439,16 @@ module tb_register_ring;
         brd_rst_n = 1'b1;
       end
     join
-    check("TRACKER after board reset", value, 32'h0000_0220);
+    check("TRACKER after board reset", value, 32'h0000_0733);
+    access(0, 1'b0, ADDR_CONFIG, 32'd0, value);
+    check("CONFIG after board reset", value, 32'h0001_0900);
     access(0, 1'b1, ADDR_CONFIG, 32'h0000_0C00, value);
-    check("CONFIG after board reset", value, 32'h0000_0C00);
+    check("CONFIG write after board reset", value, 32'h0000_0C00);
     access(0, 1'b0, ADDR_STATUS, 32'd0, value);
     check("STATUS after board reset", value, 32'h1);
     wait_idle(0);
-    if (received[0].size() == 0 ||
-        received[0][received[0].size() - 1] !== {2'd0, config_word(12'd3072, 1'b0, 8'd32, 3'd2)}) begin
-      $display("ERROR: write after board reset did not reach the core");
-      errors++;
-    end
-    received[0].delete();
+    expect_commands(0, '{{2'd0, config_word(12'd2304, 1'b1, 8'h33, 3'd7)},
+                         {2'd0, config_word(12'd3072, 1'b0, 8'h33, 3'd7)}});
     access(1, 1'b0, ADDR_DROPPED, 32'd0, value);
     check("chip 1 DROPPED after board reset", value, 32'h0102);
 

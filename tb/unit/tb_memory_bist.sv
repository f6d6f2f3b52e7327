// Memory BIST bench

`timescale 1ns / 1ps

module tb_memory_bist;

  localparam int CORE_HALF_PS = 4134;

  logic clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic [1:0] rst_sync_q;
  logic rst_n;
  logic bist_mode = 1'b0;
  logic test_enable = 1'b0;
  logic hold;
  logic bist_en;
  logic [10:0] bist_men;
  logic bist_wen;
  logic [8:0] bist_addr;
  logic bist_pattern;
  logic bist_done;
  logic bist_fail;
  logic [127:0] capture_rdata;
  logic [255:0] bank_rdata;
  logic [31:0] table_rdata;
  logic [63:0] tracker_rdata;

  // Functional traffic of the core, held in reset with it
  logic core_rst_n;
  logic traffic_on = 1'b1;
  logic [10:0] men_q;
  logic [10:0] wen_q;
  logic [8:0] addr_q;
  logic [63:0] wdata_q;

  int errors = 0;
  int cycle = 0;
  string fault;
  string entry;

  always #(CORE_HALF_PS * 1ps) clk = ~clk;

  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      rst_sync_q <= '0;
    end else begin
      rst_sync_q <= {rst_sync_q[0], 1'b1};
    end
  end

  assign rst_n = rst_sync_q[1];
  assign core_rst_n = rst_n & ~hold;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      men_q <= traffic_on ? 11'($urandom) : '0;
      wen_q <= 11'($urandom);
      addr_q <= 9'($urandom);
      wdata_q <= {$urandom, $urandom};
    end
  end

  memory_bist dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .bist_mode     (bist_mode),
    .hold          (hold),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .capture_rdata (capture_rdata),
    .bank_rdata    (bank_rdata),
    .table_rdata   (table_rdata),
    .tracker_rdata (tracker_rdata),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // Place the eleven SRAMs
  for (genvar i = 0; i < 4; i++) begin : g_capture
    sram_512x32 u_sram (
      .clk        (clk),
      .test_enable (test_enable),
      .men        (men_q[i]),
      .wen        (wen_q[i]),
      .addr       (addr_q),
      .wdata      (wdata_q[31:0]),
      .bist_en    (bist_en),
      .bist_men   (bist_men[i]),
      .bist_wen   (bist_wen),
      .bist_addr  (bist_addr),
      .bist_wdata ({32{bist_pattern}}),
      .rdata      (capture_rdata[32*i +: 32])
    );

    function automatic int nonzero_words();
      int count;
      count = 0;
      for (int a = 0; a < 512; a++) begin
        if (g_capture[i].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != '0) count++;
      end
      return count;
    endfunction
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    sram_64x64 u_sram (
      .clk        (clk),
      .test_enable (test_enable),
      .men        (men_q[4 + i]),
      .wen        (wen_q[4 + i]),
      .addr       (addr_q[5:0]),
      .wdata      (wdata_q),
      .bist_en    (bist_en),
      .bist_men   (bist_men[4 + i]),
      .bist_wen   (bist_wen),
      .bist_addr  (bist_addr[5:0]),
      .bist_wdata ({64{bist_pattern}}),
      .rdata      (bank_rdata[64*i +: 64])
    );

    function automatic int nonzero_words();
      int count;
      count = 0;
      for (int a = 0; a < 64; a++) begin
        if (g_bank[i].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != '0) count++;
      end
      return count;
    endfunction
  end

  sram_256x32 u_table_sram (
    .clk        (clk),
    .test_enable (test_enable),
    .men        (men_q[8]),
    .wen        (wen_q[8]),
    .addr       (addr_q[7:0]),
    .wdata      (wdata_q[31:0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men[8]),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata ({32{bist_pattern}}),
    .rdata      (table_rdata)
  );

  for (genvar i = 0; i < 2; i++) begin : g_tracker
    sram_512x32 u_sram (
      .clk        (clk),
      .test_enable (test_enable),
      .men        (men_q[9 + i]),
      .wen        (wen_q[9 + i]),
      .addr       (addr_q),
      .wdata      (wdata_q[31:0]),
      .bist_en    (bist_en),
      .bist_men   (bist_men[9 + i]),
      .bist_wen   (bist_wen),
      .bist_addr  (bist_addr),
      .bist_wdata ({32{bist_pattern}}),
      .rdata      (tracker_rdata[32*i +: 32])
    );

    function automatic int nonzero_words();
      int count;
      count = 0;
      for (int a = 0; a < 512; a++) begin
        if (g_tracker[i].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != '0) count++;
      end
      return count;
    endfunction
  end

  // Check the guard cycles around every change of bist_en
  // The SRAM samples at each edge, so look at the two edges before and after a change.
  logic en_seen [$];
  logic access_seen [$];
  always @(posedge clk) begin
    en_seen.push_back(bist_en);
    access_seen.push_back((|men_q) | (|bist_men));
    cycle++;
    if (rst_n && hold !== 1'b1 && (bist_done !== 1'b0 || bist_fail !== 1'b0)) begin
      $display("ERROR: bist_done or bist_fail high outside BIST mode");
      errors++;
    end
    if (rst_n && hold !== 1'b0 && men_q !== '0) begin
      $display("ERROR: functional access while the core is held");
      errors++;
    end
  end

  task automatic check_guards();
    int changes;
    changes = 0;
    for (int k = 2; k + 1 < en_seen.size(); k++) begin
      if (en_seen[k] != en_seen[k - 1]) begin
        changes++;
        if (access_seen[k - 2] || access_seen[k - 1] || access_seen[k] || access_seen[k + 1]) begin
          $display("ERROR: access within two edges of a bist_en change at edge %0d", k);
          errors++;
        end
      end
    end
    $display("bist_en changed %0d times, guards checked", changes);
  endtask

  task automatic check_contents();
    int wrong;
    wrong = g_capture[0].nonzero_words() + g_capture[1].nonzero_words() +
            g_capture[2].nonzero_words() + g_capture[3].nonzero_words() +
            g_bank[0].nonzero_words() + g_bank[1].nonzero_words() +
            g_bank[2].nonzero_words() + g_bank[3].nonzero_words() +
            g_tracker[0].nonzero_words() + g_tracker[1].nonzero_words();
    for (int a = 0; a < 256; a++) begin
      if (u_table_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != '0) wrong++;
    end
    if (wrong != 0) begin
      $display("ERROR: %0d words not left at zero by the march", wrong);
      errors++;
    end
  endtask

  // Count the edges that pass each gate
  int unit_edges = 0;
  int data_edges = 0;
  int capture_read_edges = 0;
  int bank_read_edges = 0;
  int table_read_edges = 0;

  always @(posedge dut.unit_clk) unit_edges++;
  always @(posedge dut.data_clk) data_edges++;
  always @(posedge g_capture[0].u_sram.read_clk) capture_read_edges++;
  always @(posedge g_bank[0].u_sram.read_clk) bank_read_edges++;
  always @(posedge u_table_sram.read_clk) table_read_edges++;

  // Hold one cell of capture SRAM 2 at 1
  logic cell_stuck = 1'b0;
  always @(negedge clk) begin
    if (cell_stuck) begin
      g_capture[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][7] = 1'b1;
    end
  end

  task automatic expect_count(input string name, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s: %0d edges, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // Check that the controller's gates stay closed while it is idle
  // wait_q counts on every edge that passes the unit gate, and the compare
  // registers take the read data that the functional traffic changes.
  task automatic check_idle_closed(input int cycles);
    int unit_before;
    int data_before;
    logic [2:0] wait_before;
    logic [127:0] capture_before;
    @(negedge clk);
    unit_before = unit_edges;
    data_before = data_edges;
    wait_before = dut.wait_q;
    capture_before = dut.capture_data_q;
    repeat (cycles) @(negedge clk);
    expect_count("unit gate while idle", unit_edges - unit_before, 0);
    expect_count("data gate while idle", data_edges - data_before, 0);
    if (dut.wait_q !== wait_before || dut.capture_data_q !== capture_before) begin
      $display("ERROR: controller registers changed behind a closed gate");
      errors++;
    end
    $display("gates closed for %0d idle cycles", cycles);
  endtask

  // Check that each read register holds while its gate is closed
  // The functional traffic stops, so no read is in flight, and the macro's
  // output is forced to the inverse of the held word.
  task automatic check_read_hold();
    logic [31:0] capture_word;
    logic [63:0] bank_word;
    logic [31:0] table_word;
    @(negedge clk);
    traffic_on = 1'b0;
    repeat (4) @(negedge clk);
    capture_word = capture_rdata[31:0];
    bank_word = bank_rdata[63:0];
    table_word = table_rdata;
    force g_capture[0].u_sram.macro_dout = ~capture_word;
    force g_bank[0].u_sram.macro_dout = ~bank_word;
    force u_table_sram.macro_dout = ~table_word;
    repeat (8) @(negedge clk);
    if (capture_rdata[31:0] !== capture_word || bank_rdata[63:0] !== bank_word || table_rdata !== table_word) begin
      $display("ERROR: SRAM read data changed with no read");
      errors++;
    end
    release g_capture[0].u_sram.macro_dout;
    release g_bank[0].u_sram.macro_dout;
    release u_table_sram.macro_dout;
    traffic_on = 1'b1;
    $display("read registers held with no read");
  endtask

  // Check that scan enable opens every gate while the controller is idle
  task automatic check_scan_opens(input int cycles);
    int counts [5];
    @(negedge clk);
    traffic_on = 1'b0;
    repeat (4) @(negedge clk);
    counts = '{unit_edges, data_edges, capture_read_edges, bank_read_edges, table_read_edges};
    test_enable = 1'b1;
    repeat (cycles) @(negedge clk);
    test_enable = 1'b0;
    expect_count("unit gate in shift", unit_edges - counts[0], cycles);
    expect_count("data gate in shift", data_edges - counts[1], cycles);
    expect_count("capture read gate in shift", capture_read_edges - counts[2], cycles);
    expect_count("bank read gate in shift", bank_read_edges - counts[3], cycles);
    expect_count("table read gate in shift", table_read_edges - counts[4], cycles);
    counts = '{unit_edges, data_edges, capture_read_edges, bank_read_edges, table_read_edges};
    repeat (cycles) @(negedge clk);
    expect_count("unit gate after shift", unit_edges - counts[0], 0);
    expect_count("data gate after shift", data_edges - counts[1], 0);
    expect_count("capture read gate after shift", capture_read_edges - counts[2], 0);
    expect_count("bank read gate after shift", bank_read_edges - counts[3], 0);
    expect_count("table read gate after shift", table_read_edges - counts[4], 0);
    traffic_on = 1'b1;
    $display("scan enable opened every gate for %0d cycles", cycles);
  endtask

  task automatic run_bist(input bit expect_fail);
    int start_cycle;
    @(negedge clk);
    bist_mode = 1'b1;
    wait (bist_en);
    start_cycle = cycle;
    wait (bist_done);
    $display("FIGURE bist_cycles %0d", cycle - start_cycle);
    $display("bist_done with bist_fail %b", bist_fail);
    if (bist_fail !== expect_fail) begin
      $display("ERROR: bist_fail %b, expected %b", bist_fail, expect_fail);
      errors++;
    end
    repeat (20) @(posedge clk);
    if (!bist_done || bist_fail !== expect_fail || !hold) begin
      $display("ERROR: results not held in BIST mode");
      errors++;
    end
  endtask

  task automatic leave_bist();
    @(negedge clk);
    bist_mode = 1'b0;
    wait (!hold);
    repeat (200) @(posedge clk);
    if (men_q == '0) begin
      $display("ERROR: core traffic did not resume");
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("entry=%s", entry)) begin
      entry = "functional";
    end
    $display("fault: %s, entry: %s", fault, entry);
    #100ns;
    rst_n_pin = 1'b1;

    // Enter from reset with the gates already closed
    if (entry == "reset") begin
      wait (rst_n);
      check_idle_closed(4);
      $display("enter BIST from reset");
      if (fault == "cell") begin
        cell_stuck = 1'b1;
      end
      run_bist(fault != "none");
      if (fault == "none") begin
        check_contents();
      end
      leave_bist();
      cell_stuck = 1'b0;
    end

    // Idle in functional mode with the gates closed
    repeat (300) @(posedge clk);
    check_idle_closed(2000);
    check_read_hold();
    check_scan_opens(10);

    // Plant the fault at the read port of one SRAM
    if (fault == "bank") begin
      force g_bank[2].u_sram.macro_dout[17] = 1'b1;
    end
    if (fault == "tracker") begin
      force g_tracker[1].u_sram.macro_dout[0] = 1'b0;
    end

    if (fault == "abort") begin
      // Leave in mid-march, then run again from the start
      $display("enter and leave in mid-march");
      @(negedge clk);
      bist_mode = 1'b1;
      wait (bist_en);
      repeat (1500) @(posedge clk);
      leave_bist();
      if (bist_en || bist_done || bist_fail) begin
        $display("ERROR: BIST state left behind");
        errors++;
      end
      run_bist(1'b0);
      check_contents();
      leave_bist();
    end else if (entry != "reset") begin
      $display("enter BIST under functional traffic");
      if (fault == "cell") begin
        cell_stuck = 1'b1;
      end
      run_bist(fault != "none");
      cell_stuck = 1'b0;
      if (fault == "none") begin
        check_contents();
      end
      leave_bist();
    end

    // Reset the core in BIST mode and check that the mode comes back
    // The reset clears bist_en and the enables together, which the guard check cannot allow for.
    check_guards();
    $display("reset the core in BIST mode");
    release g_bank[2].u_sram.macro_dout[17];
    release g_tracker[1].u_sram.macro_dout[0];
    @(negedge clk);
    bist_mode = 1'b1;
    wait (bist_en);
    repeat (100) @(posedge clk);
    rst_n_pin = 1'b0;
    repeat (5) @(posedge clk);
    if (hold || bist_en || bist_men != '0) begin
      $display("ERROR: BIST outputs active in reset");
      errors++;
    end
    en_seen.delete();
    access_seen.delete();
    rst_n_pin = 1'b1;
    wait (bist_done);
    if (bist_fail) begin
      $display("ERROR: fail after reset in BIST mode");
      errors++;
    end
    leave_bist();

    check_guards();
    if (errors != 0) begin
      $fatal(1, "FAIL tb_memory_bist: %0d errors", errors);
    end
    $display("PASS tb_memory_bist");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_memory_bist: timeout");
  end

endmodule

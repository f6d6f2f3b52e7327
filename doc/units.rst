Units
=====

The core is split into the units below, one module per file under ``rtl/``.
The shared-SRAM request interface is the same everywhere: a unit raises
``req`` with ``we``, ``addr`` and ``wdata``, and the arbiter answers ``gnt`` in
the same cycle. The data of a granted read is on the SRAM wrapper's
``rdata`` two cycles later (``c + 2``), from a flip-flop. A unit that is not
granted keeps its request and tries again.

=========================  ==========  ===========================================================
Module                     Clock       Contents
=========================  ==========  ===========================================================
``channel_estimator``      all         Chip top: 84 pads, scan muxes, ``estimator_core``.
``estimator_core``         all         Units, SRAM wrappers, arbiters, reset synchronizers.
``capture_input``          smp_clk     Input registers and the FIFO write side.
``async_fifo``             two         Gray-pointer FIFO, used for capture and output.
``capture_control``        core_clk    Beat and sample counters, frame lock, frame parity.
``block_former``           core_clk    Header read-add-write and tail writes.
``transform_engine``       core_clk    Lanes, bank crossbar, twiddles, reciprocal multiply.
``butterfly``              core_clk    One radix-2 lane.
``twiddle_rom``            core_clk    ``W[j]`` table.
``tap_tracker``            core_clk    Threshold, smoothing, slope.
``response_sender``        core_clk    Response order, extrapolation, FIFO write.
``output_port``            brd_clk     FIFO read side, framing, padding, port registers.
``register_ring``          brd_clk     Shift register, registers, hand-over to and from the core.
``sequencer``              core_clk    Schedule, drops, skips, table state, branch states.
``memory_bist``            core_clk    March C- over the eleven SRAMs, mode entry and exit.
``sram_512x32``            core_clk    Wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist.
``sram_256x32``            core_clk    Wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist.
``sram_64x64``             core_clk    Wrapper of RM_IHPSG13_1P_64x64_c2_bm_bist.
``clock_gate``             any         Wrapper of sg13g2_slgcp_1.
``sync_cell``              any         Two-flop synchronizer.
``reset_sync``             any         Reset synchronizer, asserted at once, released after two edges.
=========================  ==========  ===========================================================

SRAM wrapper ports
------------------

===============  ===  ================================================================
Port             Dir  Function
===============  ===  ================================================================
``clk``          in   Drives ``A_CLK`` and ``A_BIST_CLK`` as one net.
``test_enable``  in   Scan enable of the read register's clock gate (``scan_en``).
``men``          in   Functional access this cycle.
``wen``          in   Write (with ``men``), else read.
``addr``         in   Word address.
``wdata``        in   Write data, all bits written.
``bist_en``      in   Selects the BIST port (``A_BIST_EN``).
``bist_men``     in   BIST access this cycle.
``bist_wen``     in   BIST write, else read.
``bist_addr``    in   BIST word address.
``bist_wdata``   in   BIST write data.
``rdata``        out  Read data, registered after ``A_DOUT``: valid at ``c + 2``.
                      The register is clocked only in the cycle after a read and
                      holds until the cycle after the next one.
===============  ===  ================================================================

Transform engine ports
----------------------

=====================  ===  ============================================================
Port                   Dir  Function
=====================  ===  ============================================================
``start``              in   Starts a branch (pulse, taken when ``busy`` is low).
``start_branch[1:0]``  in   Branch to transform.
``start_half``         in   Capture SRAM half ``P`` of the block.
``busy``               out  A transform runs.
``done``               out  Pulse after the last estimate word has been granted.
``done_branch[1:0]``   out  Branch of ``done``.
``noise_sum[22:0]``    out  Noise sum of the branch, held from ``done``.
``cap_*``              -    Request interface to the capture SRAM of ``start_branch``.
``rcp_*``              -    Request interface to the reciprocal table (read only).
``bank_men[3:0]``      out  Bank accesses.
``bank_wen[3:0]``      out  Bank writes.
``bank_addr[23:0]``    out  Four 6-bit bank addresses, bank 0 in bits 5:0.
``bank_wdata[255:0]``  out  Four 64-bit words, bank 0 in bits 63:0.
``bank_rdata[255:0]``  in   Registered read data of the four banks.
=====================  ===  ============================================================

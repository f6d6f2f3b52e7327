Timing constraints
==================

The chip is timed from its three clock pads in three modes. Each mode has one
SDC file in ``constraints/`` that stands alone and sources nothing, so the
flow can copy it and you can hand it off as it is. The three files differ only
in the periods, the mode pads, the port budgets and the three exceptions that
shift does not need. When you change one, change the others to match.

Clocks
------

Every clock is created on its top-level port, so the input pad and the clock
tree count in its latency. The clocks are not put in groups. Every path
between them is bounded by an exception instead (see Exceptions).

==========  ===============  ===========  ================================================
Clock       func, bist       shift        Registers
==========  ===============  ===========  ================================================
core_clk    8.267 ns         50 ns        everything but the two below
smp_clk     33.068 ns        50 ns        sample input registers, capture FIFO write side
brd_clk     66.137 ns        50 ns        output port, output FIFO read side, ring
==========  ===============  ===========  ================================================

Every mode uses a setup uncertainty of 0.25 ns, a hold uncertainty of 0.05 ns
and derates of 5% early and late on cells and nets. In shift the tester drives
all three pads from one 20 MHz source, so paths between the clocks are timed
as ordinary paths there, apart from the crossings.

Modes
-----

======  =========================  =========  =========  ================================
Mode    File                       test_mode  bist_mode  Scan enable
======  =========================  =========  =========  ================================
func    ``constraints/func.sdc``   0          free       0 by logic
shift   ``constraints/shift.sdc``  1          0          ``smp_i[6]``, free and timed
bist    ``constraints/bist.sdc``   0          1          0 by logic
======  =========================  =========  =========  ================================

The mode pads are held by ``set_case_analysis``. ``bist_mode`` is left free in
func, although the specification lists it as 0 there. A case value would hide
its synchronizer in every mode, and BIST is entered from functional operation,
so its entry is timed in func. ``test_mode`` is a strap and is held in every
mode.

Pads
----

Inputs get ``set_input_transition`` of 0.375 ns (min) and 0.75 ns (max). The
SDC takes slews at the 20 and 80% points of the cell library, which is read
first, so these are board edges of 0.5 to 1 ns between 10 and 90%. That covers
a 3.3 V CMOS driver on a short board run, and it lies well inside the input
pad's tables, which reach 3.5 ns.

Every output gets ``set_load 15.0``, which is 15 pF in the Liberty unit. The
sg13g2_IOPadOut30mA pad has a limit of 2.6 pF on its ``pad`` pin, but its
delay tables reach 30 pF. The sign-off configuration lists the ``pad`` pins of
the output pads under ``[[timing.macro_pin]]``, so the board load is held to
the tables' range instead.

Port budgets
------------

The budgets of the interface description apply at the pins. The port delays
are therefore given against the clock at its own pad with a plain ``-clock``,
and not against the registers' mean clock arrival (``at_mean_arrival``). That
is also how sign-off judges ports behind pads, and the SDC needs no second
reading after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``smp_frame``, ``smp_i``, ``smp_q``
     - smp_clk
     - 0 to 14 ns
     - none
     - none
   * - ``out_ready``
     - brd_clk
     - 0 to 43 ns
     - none
     - none
   * - ``out_i``, ``out_q``, ``out_branch``, ``out_start``, ``out_valid``
     - brd_clk
     - none
     - 0 to 43 ns
     - 15 pF
   * - ``ring_in``, ``ring_en``
     - brd_clk
     - 0 to 26 ns
     - none
     - none
   * - ``ring_out``
     - brd_clk
     - none
     - 0 to 26 ns
     - 15 pF
   * - ``bist_done``, ``bist_fail``
     - none
     - none
     - bounded (see Exceptions)
     - 15 pF

In shift every clocked port has 20 ns in and 20 ns out against the same clock,
so the scan inputs (``smp_i[5:0]``) and scan outputs (``out_i[5:0]``) are timed
with their interfaces.

An output of the port has 66.137 - 43 = 23.137 ns, less 0.25 ns of
uncertainty, for the clock pad, the clock tree, the register's
clock-to-output delay and the output pad. On the synthesized netlist at the
slow corner the register takes 0.43 ns and the output pad 4.98 ns at 15 pF,
which leaves 17.48 ns for the clock pad and tree. A sample-bus input has
33.068 - 14 = 19.068 ns for its input pad (1.08 ns) and the route to its
register. A ring output has 66.137 - 26 = 40.137 ns.

The minimum delays of 0 make hold the harder side at the inputs. Data passes
the input pad 0.1 ns after the edge at the pin, while the capturing clock has
the clock pad and its tree behind it. The flow must add about the insertion
delay of smp_clk to each of the 25 sample-bus inputs, and that of brd_clk to
``out_ready``, ``ring_in`` and ``ring_en``.

Exceptions
----------

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` and loses
its hold check with ``set_false_path -hold``. A multi-bit Gray pointer gets the
shorter of its two periods, and every other crossing one period of its
destination. The table gives the bounds of func and bist. In shift every
bound is 50 ns. The case values of the mode pads are given under Modes.

.. list-table::
   :header-rows: 1
   :widths: 28 28 10 34

   * - From
     - To
     - Bound
     - Reason
   * - ``core_rst_n``, ``brd_rst_n``, ``bist_mode``
     - anywhere
     - 8.267 ns
     - Asynchronous pads into synchronizers. The core period is the shortest
       destination period.
   * - any register
     - ``bist_done``, ``bist_fail``
     - 66.137 ns
     - Static until ``bist_mode`` falls, so no budget. One board period, the
       pace of the other board-facing pads.
   * - ``smp_i[5:0]``
     - core_clk, brd_clk
     - 33.068 ns
     - Scan inputs into the heads of the core and board chains, func and bist
       only. Scan enable is 0 there, but the kit's scan flops check ``SCD``
       whatever ``SCE`` holds, so these dead paths would otherwise be timed
       against the next edge of another clock.
   * - ``u_capture_fifo`` write pointer
     - ``u_capture_fifo.u_wr_gray_sync.stage1_q``
     - 8.267 ns
     - Gray pointer, smp_clk to core_clk.
   * - ``u_capture_fifo`` read pointer
     - ``u_capture_fifo.u_rd_gray_sync.stage1_q``
     - 8.267 ns
     - Gray pointer, core_clk to smp_clk.
   * - ``u_capture_fifo.storage_q``
     - core_clk
     - 8.267 ns
     - FIFO words, read two edges after the synchronized pointer passes them.
   * - ``u_output_fifo`` write pointer
     - ``u_output_fifo.u_wr_gray_sync.stage1_q``
     - 8.267 ns
     - Gray pointer, core_clk to brd_clk.
   * - ``u_output_fifo`` read pointer
     - ``u_output_fifo.u_rd_gray_sync.stage1_q``
     - 8.267 ns
     - Gray pointer, brd_clk to core_clk.
   * - ``u_output_fifo.storage_q``
     - brd_clk
     - 66.137 ns
     - FIFO words, read three edges after the synchronized pointer passes them.
   * - ``u_ring.handover_req_q``
     - ``u_ring.u_handover_req_sync.stage1_q``
     - 8.267 ns
     - Hand-over request level.
   * - ``u_ring.handover_ack_q``
     - ``u_ring.u_handover_ack_sync.stage1_q``
     - 66.137 ns
     - Hand-over acknowledge level.
   * - ``u_ring.handover_kind_q``, ``u_ring.handover_data_q``
     - core_clk
     - 8.267 ns
     - Held from request to acknowledge, taken two edges after the request.
   * - ``u_ring.mirror_req_q``
     - ``u_ring.u_mirror_req_sync.stage1_q``
     - 66.137 ns
     - Status mirror request level.
   * - ``u_ring.mirror_ack_q``
     - ``u_ring.u_mirror_ack_sync.stage1_q``
     - 8.267 ns
     - Status mirror acknowledge level.
   * - ``u_ring.mirror_bundle_q``
     - brd_clk
     - 66.137 ns
     - Held from request to acknowledge, taken two edges after the request.
   * - ``core_reset_req_q``
     - ``u_core_reset_req_sync.stage1_q``
     - 66.137 ns
     - Core reset request level, held until the other side answers.
   * - ``core_reset_ack_q``
     - ``u_core_reset_ack_sync.stage1_q``
     - 8.267 ns
     - Core reset acknowledge level, held until the other side answers.
   * - ``u_run_reset_sync.stage2_q``
     - smp_clk
     - 33.068 ns
     - Assertion of the sample domain's reset, released by
       ``u_smp_reset_sync``. Not in shift, where the bypass passes the pad.
   * - ``core_running_q``
     - ``u_core_ready_sync.stage1_q``
     - 66.137 ns
     - The core's running flag into brd_clk.
   * - ``board_running_q``
     - ``u_board_ready_sync.stage1_q``, ``u_board_clear_sync.stage1_q``
     - 8.267 ns
     - The board side's running flag into core_clk, for the core and for the
       output FIFO's write side.

Register names are those of the flat netlist, where every instance above
lies under ``u_core``. The top bit of a Gray pointer equals that of the binary
pointer, and synthesis keeps the merged register under either name, so the
pointers are matched as ``wr_*_q`` and ``rd_*_q``. The board reset stays
inside brd_clk, where ``u_brd_edge_reset_sync`` asserts it on edges, so it
needs no bound. If you rename any of these
registers, change the three SDC files and the ``[[crossing]]`` entries of the
sign-off configuration together.

Checking the constraints
------------------------

Run the early sign-off on the placed database, after the scan chains are
stitched::

   signoff run signoff/channel_estimator.toml --early build/flow/channel_estimator/3_place.odb

On the synthesized netlist the scan-input bound of func and bist matches no
path yet, so that run reports it under ``exceptions``.

While the clocks are timed together, a crossing that lost its exception is
still timed as an ordinary path, and the early run does not flag it. After
you change the RTL, check in OpenSTA that every path which
``find_timing_paths -from [get_clocks A] -to [get_clocks B]`` finds between
two different clocks is a path-delay path, apart from paths that start or end
at a port.

The sign-off configuration lists the crossings of func and bist by scheme. In
shift the scan enable is free, so every synchronizer has a scan multiplexer
ahead of its first stage and the chains run through it. The configuration
therefore lists the crossings of shift as scheme ``other``, with the scan
pins and the chain ends on ``out_i[5:0]``.

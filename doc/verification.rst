Verification
============

The top-level testbench ``channel_estimator_tb`` (``tb/channel_estimator_tb.sv``
with the arithmetic in ``tb/channel_estimator_tb_pkg.sv``) drives the chip
through its pads only. It runs the three clocks at their mission periods with
unrelated phases, plays a case of the reference model onto the sample bus,
loads the reciprocal table and the configuration through the register ring,
and checks every tap that leaves the output port.

How the bench predicts the port
-------------------------------

The reference model writes, for every frame and branch of a case, the
estimate ``e[n]`` and the noise sum. These depend only on the block and the
table, so they hold in any run. The bench keeps its own copy of the sequencer
rules and of the tap tracker. At every header end it decides which branches are
estimated (tail valid, table valid, tracker pass not skipped), runs the
threshold, smoothing, slope and extrapolation of the specification on the
model's estimate, and stores the four responses of each such branch. At the
start of every run the bench repeats the model's undisturbed run with its own
tracker and must match every tap of ``response.hex``, so the two
implementations of the arithmetic check each other before the chip is
simulated.

Every tap that moves is compared bit for bit. A response is matched to the
latest frame whose header end lies at least 1,000 core cycles before its tap
0, and its quarter point is counted per branch. The bench also checks:

* 256 taps per response, one branch throughout, and ``out_start`` on tap 0 of
  quarter point 0 only.
* The send order. A response must not start while a started branch has a lower
  quarter point waiting, or the same quarter point on a lower branch, and a
  branch must not send its first response before a lower estimated branch.
* No response from a branch or frame that must send none, and none of a frame
  after its responses were dropped.
* Held taps stay unchanged while ``out_ready`` is low, and ``out_valid`` is low
  while ``brd_rst_n`` is low.
* LOCK_LOSSES, DROPPED, SKIPPED and PADDED against the counts that follow from
  the rules. Responses that were not sent count as dropped, and outside a
  hold-off or reset none may be missing.
* ``bist_done`` and ``bist_fail`` are low outside BIST mode.

Where an outcome would depend on timing that the specification leaves open
(a response ending within a few cycles of a header end, a table command next
to a frame start or header end, a frame mark next to a reset release), the
run fails with a message that says so rather than guessing.

Runs
----

Each run is selected with ``+test=NAME`` and ends with ``BENCH PASS`` only if
every check passed. It reads the vectors from ``tests/cases/<case>/``, or from
another folder given with ``+cases=DIR``. Test frames have a body of 2,048
samples and operation frames 3,780.

===========  =========  ==================================================  ========================================================
Run          Case       What it drives                                      What it checks
===========  =========  ==================================================  ========================================================
workload     workload   Ring basics, then seven test frames with the port   ID, register defaults, unused addresses, an 80-bit shift
                        never held off. Frames 1 to 6 are estimated.        passed down the chain, ``body_len`` below 2,048 stored
                                                                            as 2,048. All 96 responses, no idle cycle between
                                                                            responses of a frame, FRAMES, and the first-response
                                                                            figure.
operation    operation  Four operation frames. Frame 2 with ``out_ready``   All responses and no drops under throttling and a short
                        low one cycle in eight, frame 3 with ``out_ready``  hold-off. First responses within 16,144 cycles.
                        low for 300 cycles.
core_reset   disturb    ``core_rst_n`` at tap 100 of a response in frame    The response padded to 256 taps with zeros, PADDED,
                        2, ring writes during the reset, a table start      writes dropped with STATUS[3], counters cleared, CONFIG
                        executed at the first board edge after the          kept and handed over again, estimation resumed from
                        release, then a reload.                             invalid branch states.
board_reset  disturb    ``brd_rst_n`` at tap 100 of a response in frame 2,  The response cut and the rest of the frame dropped and
                        and a ring command shifted from the first board     counted, ring defaults, PADDED cleared, later frames
                        edge after the release. Then a 10 ns pulse of       intact, after both the long reset and the pulse.
                        ``brd_rst_n`` between two board edges at tap 100
                        of the seventh response of frame 5, with the same
                        ring command after it.
lock_loss    disturb    Frame mark left out at frame 2, frame mark moved    LOCK_LOSSES, no responses in the first frame after lock,
                        into the header of frame 5 with the stream jumping  branch states kept across the loss. After the tail cut,
                        to frame 6. Then frame 8's tail cut at sample 10    frame 8's response in flight finished and the rest
                        by a jump to frame 9's mark.                        dropped, and nothing from frame 9 within 16,144 cycles.
holdoff      disturb    ``out_ready`` low from tap 64 of the sixth          Drops against DROPPED, the skipped tracker pass against
                        response of frame 2 until 1,000 cycles after frame  SKIPPED, suppressed tails, later estimates against the
                        4's header end.                                     model.
table_load   disturb    A short load and stray table commands, a reload     TABLE_CONTROL state and word count, no estimates while
                        while frames run, then a core reset after 100       the table is invalid, smoothing continued after the
                        words of another load.                              reload, the table invalid after the reset.
bist         disturb    ``bist_mode`` at tap 100 of the first response of   ``bist_done`` with ``bist_fail`` low, STATUS[1],
                        frame 2, left after ``bist_done``, then a reload.   padding, table invalid after BIST, estimation resumed.
saturate     saturate   Three test frames with the case's own table,        All 32 responses, with the reciprocal multiply, the
                        ``thr_mult`` 8 and ``alpha`` 0.                     folded stage, an inverse butterfly, the slope and the
                                                                            port taps in saturation.
overload     overload   Two test frames whose marks both come 30 samples    The 16 responses of frame 1, with the lower outputs of
                        early, and a table multiplied by eight.             even inverse butterflies in negative saturation.
body_mark    disturb    Frame 3's mark moved into frame 2's body at tap     Responses of frame 2 dropped except the one in flight,
                        100 of branch 2's first response, so that frame     its branch's tail suppressed, LOCK_LOSSES, no responses
                        3's header is written during the tracker pass of    in frame 3, and frames 4 and 5 against the model after
                        branch 3.                                           a tracker pass that waited for its capture SRAM.
shift_reset  none       ``test_mode`` high with scan enable low, all        STATUS shows lock, FRAMES is 1 and LOCK_LOSSES 0, because
                        clocks at 50 ns from one source, and                every reset comes from its pad in shift mode and the
                        ``core_rst_n`` released between two edges with a    capture takes the first beat after the release.
                        frame mark on the next beat.
===========  =========  ==================================================  ========================================================

The workload run prints ``FIGURE first_response_cycles``, the largest number of
core cycles from a header end to the last tap of a branch's first response,
and ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns``, which bound the
window in frame 3 from the first tap of the frame's first response to 10,692
cycles after the header end, when the last of the four one-lane transforms
ends. In that window the lane, the tracker and the output run while capture
carries body beats.
Every run prints ``FIGURE cycles`` with the core cycles it simulated.

Release 1.1 phases
------------------

Release 1.1 adds directed phases to five runs. Each phase starts after the
run's earlier phases, so their checks stay as they were. You can run one phase
alone after the run's common start (configuration, table load, frame 1) with
``+phase=NAME``, where ``base`` names the earlier phases of the run. Use this
to see each phase fail on its own on release 1.0's RTL, because in a full run
the first failure ends the run.

===========  =====================  ==================================================  ==================================================
Run          Phase                  What it drives                                      What it checks
===========  =====================  ==================================================  ==================================================
core_reset   ``held_port``          ``out_ready`` low at tap 100 of a frame's first     The held tap leaves unchanged, the rest of the
                                    response, ``core_rst_n`` low for 20 board cycles,   response is zeros within 300 board cycles, and
                                    ``out_ready`` raised four cycles after the          PADDED counts it once.
                                    release.
core_reset   ``short_resets``       ``core_rst_n`` pulses of 5 ns, 15 ns, one core      STATUS[1] reads 1 at the third board edge after
                                    period, one board period and two board periods,     the release, the response is padded and counted,
                                    at 2, 1, 30, 45 and 20 ns after a board edge,       CONFIG and TRACKER are kept, no lock loss over
                                    each during a frame's first response and followed   the frames of the reload, and the next first
                                    by a reload.                                        response matches the model.
board_reset  ``keep_config``        ``brd_rst_n`` for three board cycles between two    CONFIG and TRACKER read the core's values once
                                    frames, with ``body_len`` 2,048 and a TRACKER       STATUS[2] reads 0, the write is not dropped, the
                                    other than its reset value, then a write of         next two frames against the model and no lock
                                    TRACKER alone.                                      loss after the write applies.
board_reset  ``handover``           Twelve writes, alternately CONFIG and TRACKER,      Both registers read the values last written,
                                    each with ``brd_rst_n`` low for 20 ns from 1 to     which the core holds, after every reset.
                                    26 ns after its execute edge. The next mark is
                                    left out and the stream stopped once lock is
                                    lost, so no frame start applies them.
table_load   ``table_handover``     A table load whose first twelve words each get      TABLE_CONTROL counts every word, a commit at 256
                                    ``brd_rst_n`` low for 20 ns at the same offsets.    makes the table valid, and the next first
                                                                                        response matches the model.
holdoff      ``two_headers``        ``out_ready`` low from tap 64 of branch 0's         The rest of the held response tap by tap, the 12
                                    quarter point 3 response through the next two       responses of branches 1 to 3 in the frame after,
                                    header ends, raised 1,000 core cycles after the     LOCK_LOSSES, DROPPED, SKIPPED and PADDED.
                                    second.
body_mark    ``early_mark_...``     One mark 1,600 beats after a header end, one 520    Every response that leaves matches the model,
                                    beats after one, and two marks 400 and 650 beats    the branches whose work still ran are not
                                    after one.                                          estimated in the frame after the marks, DROPPED
                                                                                        and LOCK_LOSSES, and a full frame after the
                                                                                        last marks.
===========  =====================  ==================================================  ==================================================

The ``core_reset`` run also requires that the table start executed at the
first board edge after the release is dropped with STATUS[3] and leaves the
table invalid. It starts the load again only once STATUS[1] and STATUS[2] read
0. After a board reset, the ``board_reset`` run expects CONFIG and TRACKER to
read the values that the core holds (``0x00010800`` and ``0x00000128`` in the
``disturb`` case) instead of the reset values.

The ``core_reset``, ``table_load`` and ``body_mark`` runs need more frames than
the ``disturb`` case holds. Their new phases play the case again from 1,024
beats before frame 1's mark, so the expected mark is missing, lock is lost and
the first frame of each pass sends nothing, as the bench predicts. A jump back
to an earlier mark also starts a new pass.

At a header end that comes less than 11,452 cycles after the previous one, the
bench follows the previous frame's work with the one-lane schedule of the
interface description: the transform of the *b*-th estimated branch starts
2 + 2,693 *b* cycles after its header end, and its tracker pass ends
2,693 (*b* + 1) + 580 cycles after it. A branch that has not started keeps its
state, and a branch still at work gets no tail, so it is not estimated in the
next frame. Within 100 cycles of either figure the run fails with a message
that says so.

On one thread the twelve runs simulate 4.42 million core cycles, against 3.14
million before, and took 10.9 s together at a load average of 1 on 15 cores,
where release 1.0's bench took 7.0 s.

The release 1.1 bench lives in the release's patch, so release 1.0's bench
stays as it was. On release 1.0's RTL each new phase fails, run alone, with
the line below, except the table start of finding 20, which that RTL already
drops:

=======================  ===================================================================================
Phase                    Failing line on release 1.0
=======================  ===================================================================================
``keep_config``          ``CONFIG after a board reset reads 00010ec4, expected 00010800 under mask ffffffff``
``short_resets``         ``STATUS reads 00000001 at board edge 3 after a 5.000 ns core reset 2 ns after a
                         board edge``
``early_mark_boundary``  ``response of branch 3 in frame 4, which must send none``
``early_mark_inside``    ``response of branch 2 in frame 4, which must send none``
``early_marks_two``      ``frame 2 branch 0 quarter 0 tap 0 is I 9 Q 108, expected I 0 Q 0``
``handover``             ``CONFIG after a board reset 1 ns into a hand-over reads 00010ec4, expected 00010808``
``table_handover``       ``TABLE_CONTROL after a board reset 1 ns into a table word reads 00000002,
                         expected 00000006 under mask 000007ff``
``held_port``            ``response of branch 0 stopped at tap 101, not completed within 300 board cycles
                         after out_ready rose``
=======================  ===================================================================================

The ``handover`` phase cannot show the zero command on release 1.0 at the
pins, because the ring's resend of its defaults (the ``keep_config`` fault)
overwrites it first. The ``table_handover`` phase shows the lost word. With
every phase on, all twelve runs pass on release 1.1's RTL.

Running the bench
-----------------

You build the bench with Verilator from the project root, with the PDK's pad
and SRAM models and a model of the clock-gate cell, for example::

    KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
    verilator --binary --timing -Wno-fatal --top-module channel_estimator_tb \
        --timescale 1ns/1ps +define+FUNCTIONAL tests/unit/kit.vlt \
        $KIT/sg13g2_io/verilog/sg13g2_io.v \
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_{512x32,256x32,64x64}_c2_bm_bist.v \
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        tb/unit/sg13g2_slgcp_1.sv rtl/*.sv \
        tb/channel_estimator_tb_pkg.sv tb/channel_estimator_tb.sv
    obj_dir/Vchannel_estimator_tb +test=holdoff

The ``shift_reset`` run simulates fewer than 1,000 core cycles, and the others
between 130,000 and 380,000 each. On one thread the twelve runs take 21 to 23 s
together while other jobs load the machine (load average 16 to 19 on 15 cores),
and 22.1 s in the sign-off run named under Mutants. Most of the time goes to
Verilator's scheduling, not to the design. Every wait of the bench therefore
tests its condition at one event, ``progress``, raised after each sampled beat
and port edge. Do not add a ``wait`` on an expression: each call site adds a
trigger that Verilator evaluates at every step, and with one per call site the
same runs took 44 s under the same load.

The ``disturb`` case (ten undisturbed test frames with a slowly turning
channel, ``thr_mult`` 40 and ``alpha`` 1) is written by the reference model
like the other cases.

Mutants
-------

The sign-off mutant check runs the twelve runs above against single-bit
changes of the RTL. It must catch 26 of the 30 mutants drawn over all modules
and 14 of the 20 drawn in control logic. The run
``signoff run signoff/channel_estimator.toml --only bench,mutants,coverage``
on the sources of commit 6f5da3f gave:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Mutants, all modules                   27 of 30 caught (90%), 3 survived
Mutants, control logic                 20 of 20 caught (100%)
Line and branch coverage               98.9% of lines, 98.7% of branches
Bench, all twelve runs                 pass, 22.1 s of simulation
=====================================  ==========================================

The three survivors below change no pin of the chip under any sequence that
the specification allows, so no run of the top-level bench can catch them.
For each, the runs that come closest pass with logs identical to those on the
real RTL, tap for tap and cycle for cycle. Two are caught by a unit bench,
which the sign-off check does not run, and a proof shows that the third
changes no signal. The draw numbers change when the RTL changes, so each
survivor is named by its line and change.

===========================  ====================================  ========================================================  ================================
Line                         Change                                Why no pin shows it                                       Caught by
===========================  ====================================  ========================================================  ================================
``block_former.sv:43``       ``beat_sample == 8'd63`` stuck at 1   The tail-valid flag is set by a branch's first tail       ``tb_capture_path``, with 19
                             in ``last_tail``                      write instead of its 64th. The flag is read only at a     errors on releases 1.0 and 1.1
                                                                   header end. The body is at least 2,048 samples, so a
                                                                   tail ends before its frame does, and every event that
                                                                   stops a tail early (a misplaced or missing mark, a core
                                                                   reset, BIST) also clears the flag. ``lock_loss`` cuts a
                                                                   tail at sample 10.
``output_port.sv:56``        ``in_response_q`` stuck at 1 in       The port would hang on an entry without tap 0 instead of  ``tb_output_port``, both runs
                             ``discard_head``                      discarding it. Such an entry needs the sender to write    at the 50 ms time-out on
                                                                   after the FIFO write side has left reset. In func and     releases 1.0 and 1.1
                                                                   bist modes the sender sees a board reset two core
                                                                   cycles after the pad, while the FIFO is held, and stays
                                                                   held until the FIFO write side has left reset, because
                                                                   both wait for the board side's reset synchronizer. Only
                                                                   shift mode bypasses the synchronizers, and there the
                                                                   capture cannot follow a stream: a beat arrives every
                                                                   core cycle and the capture takes one every second
                                                                   cycle, so lock is lost in every frame and no branch is
                                                                   estimated. ``board_reset`` pulses ``brd_rst_n`` for
                                                                   10 ns.
``transform_engine.sv:479``  The compare in ``rcp_req_q`` stuck    The mutant changes no signal. While reciprocal reads      No test. A proof shows that the
                             at 1                                  remain, the compare is never false: the bank read of      compare is true in every
                                                                   group *g* + 1 may issue once bin 4\ *g* is granted and    reachable cycle
                                                                   is due when bin 4\ *g* + 4 is requested, at least four
                                                                   cycles later, and multiply-pass writes follow every
                                                                   second granted bin, so they never take two consecutive
                                                                   cycles. This holds for any pattern of table grants. A
                                                                   probe on the compare found it false in no cycle of the
                                                                   engine unit bench, with 30% or 90% of grants refused,
                                                                   nor of the ``workload``, ``table_load``, ``bist`` and
                                                                   ``lock_loss`` runs.
===========================  ====================================  ========================================================  ================================

``tests/unit/run_survivors.py`` checks the three survivors on two source sets:
release 1.0 as checked in, and release 1.1, which it makes by applying the
release's patch to its own copy under ``build/survivors/``. It first requires
each unit bench to pass on the unchanged RTL. It then writes each change into
a copy of the RTL, finding the line by its release 1.0 text because the patch
moves some lines, and runs the unit bench through the runner's ``RTL_DIR`` or
``--rtl`` option. A change is caught only when the bench reports its own
failure or time-out. A bench that does not build, or ends without a verdict
of its own, is an error. For the engine survivor the script also runs the
proof in ``tests/formal/`` for one and for two lanes. It ends with a
``SURVIVORS PASS`` or ``SURVIVORS FAIL`` line and exits with status 1 if any
change survives or any run gives no verdict::

    python3 tests/unit/run_survivors.py

The whole check took 178 s on one or two threads. The times below include the
build of each bench.

=======  ===========================  ========  ===================================================  ======
Release  Survivor                     Line      Result                                               Time
=======  ===========================  ========  ===================================================  ======
1.0      ``block_former.sv:43``       43        Caught, ``FAIL tb_capture_path: 19 errors``          10.3 s
1.0      ``output_port.sv:56``        56        Caught, ``FAIL tb_output_port: timeout`` in both     15.6 s
                                                runs
1.0      ``transform_engine.sv:479``  479       Bench passes, compare proved for 1 and 2 lanes       22.2 s
1.1      ``block_former.sv:43``       46        Caught, ``FAIL tb_capture_path: 19 errors``          8.9 s
1.1      ``output_port.sv:56``        57        Caught by the patched bench, timeout in both runs    16.1 s
1.1      ``transform_engine.sv:479``  479       Bench passes, compare proved for 1 and 2 lanes       22.6 s
=======  ===========================  ========  ===================================================  ======

On the unchanged RTL the three benches passed on both source sets in 8 to
24 s each. The patch does not touch the engine, so both source sets prove the
same file.

The proof runs SymbiYosys on ``transform_engine`` alone. Every input is free
(start, grants, read data, test enable, and the reset after the first step),
and the gated pipeline clock runs through the latch of the clock-gate cell
model, which SymbiYosys models with ``multiclock on``. Besides the compare,
the checker asserts the invariants that make it inductive: the request
register follows the granted bins and read groups, no bin is requested before
the bank read of its group, grants alternate between even and odd bins so
that multiply-pass writes never come in consecutive cycles, a pending group
read waits behind at most one write, and no pipeline stage holds an odd-bin
entry outside the pass. Entries left from the last forward pass are allowed
for the first cycles of the pass. k-induction with yices proves all of them at
depth 4 (two core cycles, since each clock edge is a step) in about 1 s for
each lane count, and the property already holds at depth 2. The compare is
therefore true in every reachable cycle in which it is evaluated, so the
mutant changes no signal and no test can catch it.

The checker was also bound into the engine unit bench by hand. Its assertions
held over ten blocks with 30% and with 90% of grants refused, for one and two
lanes. In a copy of the engine whose multiply pass reads each group one group
later, the compare assertion failed in simulation and the k-induction did not
close. To see the script fail, you can add a change that alters nothing with
``--extra-mutant FILE:LINE:OLD:NEW`` (a file in ``rtl/``, its release 1.0
line, and texts without a colon). With ``output_port.sv:57:== 8'd255:>= 8'd255``
on the 8-bit tap counter, ``tb_output_port`` passed on both source sets, and
the script reported the change as survived and ended with
``SURVIVORS FAIL: 8 mutant runs: 4 caught, 2 proved to change no signal, 2
survived, 0 errors, in 215 s`` and status 1.

Unit benches
------------

The unit benches test single modules and are not part of sign-off. Each runner
builds with Verilator, prints its progress and ends with a pass or fail line.
Set ``RTL_DIR`` to run the first two on a copy of the RTL, and ``--rtl`` for
the engine.

========================================  ==============================================================
Runner                                    Benches
========================================  ==============================================================
``tests/unit/run.sh``                     ``tb_async_fifo``, ``tb_register_ring``, ``tb_output_port``,
                                          ``tb_memory_bist``, ``tb_pad_ring``
``tests/unit/run_core_units.py``          ``tb_capture_path``, ``tb_tap_tracker``,
                                          ``tb_response_sender``, ``tb_sequencer``
``tests/unit/run_transform_engine.py``    ``transform_engine_tb`` with one and two lanes
========================================  ==============================================================

``tb_capture_path`` checks that each tail turns valid only with its 64th word,
which fails 19 times on the ``block_former.sv:43`` mutant. ``tb_output_port``
writes the rest of a response after a board reset, as the sender never does
in func mode, so the port must discard it. On the ``output_port.sv:56``
mutant the port hangs and both runs stop at the 50 ms time-out.

Limits
------

The bench assumes that the output FIFO and port registers hold fewer than 64
taps, so that a response stalled at tap 64 or later is still being read by the
sender. It reads FRAMES as the number of frame starts in lock, the start that
gains lock included. It takes a BIST entry to clear the core's counters,
because BIST holds the core in reset.

The unit benches have gaps of their own. On release 1.1's sources
``tb_capture_path`` leaves the new ``block_former`` inputs ``work_halves`` and
``pending_halves`` unconnected, so Verilator ties them to 0 and the bench
never exercises the new header gating or tail suppression. The top-level
bench's release 1.1 phases cover them. ``run_core_units.py`` and
``run_transform_engine.py`` import the reference model from their own root,
and ``run_core_units.py`` needs an absolute ``BUILD_DIR``. The engine proof
allows entries of the last forward pass in the pipeline at the start of the
multiply pass and shows that they do not disturb the pacing, but it does not
show that no such entry reaches a bank write.

Netlist simulations
-------------------

Three scripts in ``tests/netlist/`` simulate a gate-level netlist of the whole
chip in Icarus (``-g2012``) with the PDK's cell, pad and SRAM models, the SRAMs
built with ``FUNCTIONAL`` defined. They cover what sign-off does not: a shift
through every scan chain, a four-state run from an unknown state, and the
memory BIST. Each script takes a netlist or an OpenROAD database, prints its
progress, and ends with a ``PASS`` or ``FAIL`` line and a non-zero exit status
on failure. Given a database, it first writes the netlist into
``build/netsim/netlists/``::

    tests/netlist/run_scan.sh [NETLIST]
    tests/netlist/run_four_state.sh [NETLIST]
    tests/netlist/run_bist.sh [NETLIST]

=========================  ======================================  ==============================================
Script                     Default input                           Passes when
=========================  ======================================  ==============================================
``run_scan.sh``            The newest database in                  Six complete chains hold every flop, and each
                           ``build/flow/channel_estimator/``       delivers its pattern after exactly its length.
``run_four_state.sh``      ``build/route/6_final.odb``, else       No control output is unknown once the resets
                           ``1_synth.v``
                                                                   are asserted.
``run_bist.sh``            ``build/route/6_final.odb``, else       The march passes on good SRAMs and fails with
                           ``1_synth.v``
                                                                   one stuck cell.
=========================  ======================================  ==============================================

On the routed database of commit 1fac013 (``build/route/6_final.odb``) all
three passed: the shift through six chains of 3,956 flops in 104 s, the
four-state run in 62 s and the BIST run, with eleven SRAMs passing and a stuck
cell failing, in 133 s.

The runners give every flop and latch output a delay of 100 ps in a copy of
the cell models under ``build/netsim/models/``. With zero-delay models,
Icarus lets a flop behind a clock buffer or the clock gate take its
neighbour's new value in the same time step. On a netlist with a clock tree,
the unmodified models lost one to four bits in three of the core_clk chains.

Scan shift
~~~~~~~~~~

``scan_chains.py`` traces each chain in the netlist from the ``smp_i[k]`` pad
through buffers and the ``SCD`` pins of the scan flops to the scan-out mux of
``out_i[k]``, and prints its length, clock and end flops. It fails when a pad
starts no chain, when a chain stops, forks or mixes clocks, and when a flop is
on no chain. A netlist without stitched chains, such as ``1_synth.v`` or
``2_2_scan.odb``, therefore fails with ``no scan chain found``.

The bench then holds ``test_mode`` and ``smp_i[6]`` high, pulses the three
clocks together at 50 ns, and shifts a pseudo-random pattern into every chain
for the length of the longest chain plus 256 cycles. Each chain must show its
pattern at ``out_i[k]`` after exactly the traced number of shifts. The resets
are released before the shift, because in shift mode they come straight from
their pads.

Four-state reset
~~~~~~~~~~~~~~~~

The bench runs the three clocks at their mission periods with unrelated
phases and holds both resets low from time zero, so every flop and SRAM word
starts unknown. From the fourth ``brd_clk`` edge of the reset it samples the
outputs at every falling ``core_clk`` edge up to core cycle 4,000. After the
release it streams samples with a frame mark and reads ID and STATUS through
the ring, so that a netlist whose clocks or ring do not work cannot pass.

``out_valid``, ``out_start``, ``out_branch``, ``ring_out``, ``bist_done`` and
``bist_fail`` must never be unknown. ``out_i`` and ``out_q`` are checked only
while ``out_valid`` is high, because the interface description gives them a
meaning only then. No response is sent in this short run, so the bench only
reports how often the data outputs were unknown.

Memory BIST
~~~~~~~~~~~

The bench raises ``bist_mode`` 200 core cycles after reset and waits up to
20,000 core cycles for ``bist_done``. March C- makes ten accesses at every
address, so each SRAM must see exactly ten BIST accesses per word. The bench
then checks that ``bist_done`` and ``bist_fail`` hold, and that both fall once
``bist_mode`` falls. The second run (``+fault``) rewrites bit 21 of word 300
of tracker SRAM 1 to 1 after every clock edge, which acts as a stuck-at-1
cell, and expects ``bist_fail`` high. ``+fault_word``, ``+fault_bit`` and
``+fault_value`` move the fault within that SRAM.

Results
~~~~~~~

The runs below used one thread each. The routed netlist did not exist yet.
The clock tree netlist came from a scratch ``clock_tree_synthesis`` run on the
placed database, outside the flow, and served only to try the scripts behind
a clock tree.

======================  ===========  ==========================================================  ======
Script                  Netlist      Result                                                      Time
======================  ===========  ==========================================================  ======
``run_scan.sh``         placed       PASS. Chains 0 to 2 with 864 flops and chain 3 with 861     24 s
                                     on core_clk, chain 4 with 243 on smp_clk, chain 5 with
                                     260 on brd_clk, 3,956 flops in all.
``run_scan.sh``         clock tree   PASS, same chains.                                          29 s
``run_four_state.sh``   synthesized  PASS. ID reads ``0xCE570001`` and STATUS shows lock.        7 s
``run_four_state.sh``   placed       PASS.                                                       8 s
``run_four_state.sh``   clock tree   PASS.                                                       9 s
``run_bist.sh``         synthesized  PASS. ``bist_done`` 5,136 core cycles after ``bist_mode``,  13 s
                                     ``bist_fail`` low, and high with the stuck cell.
``run_bist.sh``         placed       PASS, same figures.                                         15 s
``run_bist.sh``         clock tree   PASS, same figures.                                         19 s
``run_scan.sh``         final        PASS. Same six chains, 3,956 flops, every chain flushed     124 s
                                     through ``out_i[5:0]``.
``run_four_state.sh``   final        PASS. ID reads ``0xce570001``, STATUS ``00000001``          55 s
                                     (capture locked), 3,970 core cycles with no unknown
                                     ``out_i`` or ``out_q`` while ``out_valid`` was low.
``run_bist.sh``         final        PASS. ``bist_done`` after 5,136 core cycles with             137 s
                                     ``bist_fail`` 0 on eleven good SRAMs, and 1 with the
                                     stuck cell.
======================  ===========  ==========================================================  ======

The rows marked final ran on the final database of run ``clean2`` (commit
feb6151, ``6_final.odb``, without the hot-spot straps), written by the
scripts from the database, and passed again as steps of run ``clean3``
(commit e1b92b0), whose final database is the same bit for bit. On the
final, post-ECO database of the release, run ``release5`` (commit ab5c123,
tagged v1.0, after its four ECO passes and one closure round), the three
scripts passed as steps of ``make signoff``: the scan shift over the same
six chains and 3,956 flops in 47 s; four-state in 19 s; BIST with
``bist_done`` after 5,136 core cycles and ``bist_fail`` 0 on eleven good SRAMs, and ``bist_fail`` 1
with the planted stuck cell, in 40 s. Its log lines:

.. code-block:: text

   scan_shift_tb: chain 0 ok, 864 flops, 256 bits compared at out_i[0]
   scan_shift_tb: chain 3 ok, 861 flops, 259 bits compared at out_i[3]
   scan_shift_tb: chain 4 ok, 243 flops, 877 bits compared at out_i[4]
   scan_shift_tb: chain 5 ok, 260 flops, 860 bits compared at out_i[5]
   SCAN PASS: 6 chains, 3956 flops shifted in build/netsim/netlists/route_6_final.v (47 s)
   four_state_tb: ID reads ce570001
   four_state_tb: 3970 core cycles checked, out_i and out_q unknown in 0 while out_valid was low
   FOUR-STATE PASS: no control output unknown after reset in build/netsim/netlists/route_6_final.v (19 s)
   bist_tb: bist_done after 5136 core cycles, bist_fail 0        (clean.log)
   bist_tb: bist_done after 5136 core cycles, bist_fail 1        (fault.log, stuck cell planted)
   BIST PASS: eleven SRAMs pass and a stuck cell fails in build/netsim/netlists/route_6_final.v (40 s)

They passed the same way on the final databases of ``release1`` (commit
979897e; ID ``ce570001``, 3,970 core cycles checked, ``bist_done`` after
5,136 core cycles, the stuck cell at tracker SRAM 1, word 300, bit 21),
``release3`` and ``release4`` (run record Release runs). A log excerpt of the scan run on ``clean2``'s netlist:

.. code-block:: text

   scan_shift_tb: chain 0 ok, 864 flops, 256 bits compared at out_i[0]
   scan_shift_tb: chain 3 ok, 861 flops, 259 bits compared at out_i[3]
   scan_shift_tb: chain 4 ok, 243 flops, 877 bits compared at out_i[4]
   scan_shift_tb: chain 5 ok, 260 flops, 860 bits compared at out_i[5]
   SCAN PASS: 6 chains, 3956 flops shifted in build/netsim/netlists/route_6_final.v (124 s)

Each script was also seen to fail on a broken copy of a netlist:

=====================================================  ==========================================================
Change to the netlist                                  Outcome
=====================================================  ==========================================================
``SCD`` of one flop in chain 2 left open               The tracer reports the chain cut after 895 flops and 59
                                                       flops on no chain. The pattern never reaches ``out_i[2]``.
``SCE`` of one flop in chain 4 tied low                The trace passes. The pattern never reaches ``out_i[4]``.
``RESET_B`` of bit 39 of the ring shift register open  ``ring_out`` is unknown, and ID reads ``XXXX000X``.
Tracker group of the BIST compare tied low             The stuck cell leaves ``bist_fail`` low.
=====================================================  ==========================================================

Weaknesses found by review
--------------------------

Reading release 1.0's RTL against the plan and the pin budgets, while the
interface and integration documents were written, showed the following.
Release 1.0's bench does not cover them.

=============================================  ===============================================================
Finding                                        What happens
=============================================  ===============================================================
A board reset changes the core's               When the board side leaves reset, the ring hands its defaults
configuration                                  (body length 3,780, threshold and smoothing settings) to the
                                               core, which applies them at its next frame start. The plan says
                                               that the core keeps its configuration. The ``board_reset`` run
                                               rewrites CONFIG at once, which hides it.
A short core reset can go unseen by the        A ``core_rst_n`` pulse shorter than one ``brd_clk`` period can
board side                                     be missed there, so a response in flight is neither padded nor
                                               resent and the ring shows settings that the core no longer
                                               holds. The integration notes ask for at least two ``brd_clk``
                                               periods.
An early misplaced frame mark can corrupt a    A misplaced mark less than about 7,174 core cycles after a
branch                                         header end lets the new tail's writes meet the running branch's
                                               estimate and slope words in its capture SRAM. Found by reading
                                               the RTL only, not simulated.
Two chips cannot be chained on the ring by     ``ring_out`` is only bounded at 40.137 ns after the board edge,
the budgets alone                              while ``ring_in`` expects its data by 26 ns.
The capture FIFO pops at most every other      The specification said one beat per cycle. It matters only in
core cycle                                     shift mode, where the capture cannot follow a stream.
The ``core_reset`` run accepts either outcome  The RTL always drops a table start at the first board edge after
for a table start at the first board edge      the release, so the bench's check is looser than the design.
after the release
=============================================  ===============================================================

Release 1.1 fixes the first three, and its bench covers them and the last one
(Release 1.1 phases). The ring chaining figures are now in the integration
notes, section Chaining chips on the ring. The capture FIFO's pop rate is
unchanged and stays open. Release 1.1 also fixes two faults of the same kind
that this table missed: a board reset during a hand-over could give the core a
zero command, and a port held off through a core reset never padded.

The sign-off mutant check on release 1.1's sources (``signoff run
signoff/channel_estimator_eco.toml --only bench,mutants,coverage``) passes
with 27 of 30 mutants caught over all modules and 19 of 20 in control logic.
Its bench took 32 s. Besides the three survivors of release 1.0, it drew two
in the new logic. The ``two_headers`` phase catches the inverted
``sender_half == parity`` of ``block_former.sv:68``, which failed with ``frame
2 branch 0 quarter 3 tap 73 is I 67 Q 56, expected I 0 Q 0``. The other two
change no pin:

==========================  =====================================  ==================================================
Line                        Change                                 Why no pin shows it
==========================  =====================================  ==================================================
``estimator_core.sv:177``   ``!core_ready_brd`` stuck at 0 in      Both terms come from synchronizers on ``brd_clk``
                            ``core_in_reset_brd``                  that a board reset clears. The core's running flag
                                                                   is 0 only while its reset request is 1, so the
                                                                   first term implies the second except at the first
                                                                   two edges after a board reset, when every reader
                                                                   is idle (no response, an empty FIFO, no write and
                                                                   no copy). A probe counted 2 such edges per board
                                                                   reset over all twelve runs, each at an idle port
                                                                   and ring.
``register_ring.sv:258``    ``mirror_req_at_brd`` stuck at 0 in    The flag is read only while the ring waits for its
                            the set of ``mirror_fresh_q``          first copy. Whenever the mutant sets it with the
                                                                   request high, the original sets it at the edge
                                                                   where the request falls, before the next copy is
                                                                   taken. A shadow of the flag differed at 33 edges of
                                                                   the twelve runs and the copy taken at none.
==========================  =====================================  ==================================================

For the three mutant survivors named under Mutants, each change was applied to
a copy of release 1.1's RTL and all twelve runs of the release 1.1 bench were
repeated. Every run passed, with logs identical to those on the real RTL, so
the new phases do not catch them either. The reasons given under Mutants still
hold: release 1.1 suppresses a tail whole at a header end and never cuts it
partway, still flushes both sides of the output FIFO on either reset before the
sender writes again, and does not touch the engine. On release 1.1's
sources the unit benches catch the first two changes, ``tb_capture_path``
with 19 errors and the patched ``tb_output_port`` at its time-out in both
runs, and the engine's compare is proved as on release 1.0 (Mutants).

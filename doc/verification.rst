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
together while other jobs load the machine (load average 16 to 19 on 15 cores).
The bench check of the sign-off run named under Mutants took 36.6 s on
release 1.1's RTL. Most of the time goes to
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
and 14 of the 20 drawn in control logic. The draw numbers change when the RTL
changes, so each survivor below is named by its line and change. The run
``signoff run signoff/channel_estimator_lp.toml --only
lock,design,bench,mutants,coverage --out build/signoff/tests`` on the sources
of commit 5d4f1c1, which carry release 1.1's RTL and bench, gave:

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Mutants, all modules                   27 of 30 caught (90%), 3 survived, 2 others proved
                                       equivalent and 1 set aside by rule
Mutants, control logic                 19 of 20 caught (95%), 1 survived
Line and branch coverage               98.9% of lines (1,571 of 1,588), 98.8% of branches
                                       (722 of 731)
Bench, all twelve runs                 pass, 36.6 s
=====================================  ====================================================

The unit bench, proof and script changes that followed touch no RTL and no
locked file. The same run on commit 12cc1de, which carries them, gave the same
mutant verdicts and survivors, 98.9% of lines and 98.8% of branches, and a
passing bench in 35 s.

On the gated RTL of release 1.2 (commit d9af181, with the clock gates of the
specification's section Clock gates) the same command with ``--out
build/signoff/gates`` gave the figures below. It ran on two cores while three
layout runs loaded the machine, and took 11 minutes 20 seconds.

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Mutants, all modules                   26 of 30 caught (86.7%), 4 survived, 2 others proved
                                       equivalent and 1 set aside by rule
Mutants, control logic                 19 of 20 caught (95%), 1 survived
Line and branch coverage               98.9% of lines (1,581 of 1,598), 97.7% of branches
                                       (720 of 737)
Bench, all twelve runs                 pass, 117.8 s
=====================================  ====================================================

Eight drawn mutants were set aside by rule and redrawn, because each changes
only a RAM's idle pins, unused reads, the order of words or scan mode. The
first response figure is 13,557 cycles, as on release 1.1.

On the RTL of release 1.2.2 (commit 62bf401, with the ring's hand-over wait)
the sign-off runs of release16, rel17t and rel21 (release 1.2.3, same RTL) each
caught 26 of 30 and 19 of 20 mutants, with
the survivors listed below (the ring's now on line 288), and gave 98.96% of
lines and 97.75% of branches. The bench passed all twelve runs, with the
first response at 13,565 cycles.

Survivors
~~~~~~~~~

The table lists the five survivors of the run on the gated RTL and the
``output_port.sv`` survivor of releases 1.0 and 1.1, which neither draw picked,
at their lines in the current RTL. The reset changes of commits d043dd4 and
e48f0d8 moved four of them from the lines that the gated run named
(``block_former.sv:46``, ``output_port.sv:57``, ``estimator_core.sv:177`` and
``register_ring.sv:278``), and the code of each is still there. On release
1.1's RTL the ring survivor stood at line 258. None of them changes a pin in
any run of the top-level bench. The first three are caught by a unit bench,
which sign-off does not run, and a proof shows that the third changes no output
of the tracker and the fourth no signal. The last two are settled by proofs of
equivalence, the ring's under bounds on the clock ratio.

===========================  ====================================  ==================================================  ====================================
Line                         Change                                Why the top-level bench passes                      Caught by
===========================  ====================================  ==================================================  ====================================
``block_former.sv:47``       ``beat_sample == 8'd63`` stuck at 1   The tail-valid flag is set by a branch's first      ``tb_capture_path``, which requires
                             in ``last_tail``                      tail write instead of its 64th. It is read only at  every tail to turn valid with its
                                                                   a header end, the body is at least 2,048 samples,   64th word
                                                                   and every event that stops a tail early (a
                                                                   misplaced or missing mark, a core reset, BIST)
                                                                   also clears the flag.
``output_port.sv:62``        ``in_response_q`` stuck at 1 in       The port would hang on an entry without tap 0       ``tb_output_port``, which writes the
                             ``discard_head``                      instead of discarding it. The sender writes such    rest of a response after a board
                                                                   an entry only in shift mode, where the capture      reset, so the port must discard it
                                                                   cannot follow a stream and no branch is estimated.
``clock_gate.sv:10``         ``scan_en`` inverted at pin ``SCE``   The tracker's gate is open on every edge. Every     ``tb_tap_tracker``, which requires
                             of ``u_core.u_tracker_clock_gate``    tracker register keeps its load condition behind    the gate to pass no edge while the
                                                                   the gate, so the extra edges change only            tracker is idle. ``tracker_gate.sby``
                                                                   ``read_limit_q`` between reset and the first pass   proves that no output changes
                                                                   and the slot of a clear read tag, which no output
                                                                   reads.
``transform_engine.sv:479``  The compare in ``rcp_req_q`` stuck    While reciprocal reads remain the compare is never  ``engine_pacing.sby``, which proves
                             at 1                                  false, whatever the table grants.                   the compare true in every reachable
                                                                                                                       cycle for one and two lanes
``estimator_core.sv:203``    ``!core_ready_brd`` stuck at 0 in     The core's running flag is 0 only while its reset   ``board_reset_window.sby``, which
                             ``core_in_reset_brd``                 request is 1, and both cross to ``brd_clk``         proves that no reader of the signal
                                                                   through synchronizers of equal length. Only the     acts where its terms differ, at any
                                                                   flag's has a board reset, so the terms differ only  clock ratio
                                                                   at the first two edges after a board reset, and
                                                                   only while the request reads 0. There the output
                                                                   FIFO's read side is still empty and the ring can
                                                                   have shifted at most one bit.
``register_ring.sv:288``     ``mirror_req_at_brd`` stuck at 0 in   The flag is read only while the ring waits for its  ``ring_snapshot.sby``, which proves
                             the set of ``mirror_fresh_q``         first copy after a board reset. The mutant sets it  that both flags agree at every copy
                                                                   while the mirror request is still high, the         while ``core_clk`` runs 2 to 9 times
                                                                   original at the edge where it falls. They differ    as fast as ``brd_clk``
                                                                   at a copy only if a hand-over acknowledge reaches
                                                                   the board side between those two edges.
===========================  ====================================  ==================================================  ====================================

``tests/unit/run_survivors.py`` checks each survivor on this tree. It first
runs every check on the unchanged RTL and requires it to pass. It then writes
each change into its own copy of ``rtl/`` under ``build/survivors/``, finding
the line by its number and requiring the old text exactly once there, and runs
the check through the runner's ``RTL_DIR`` or ``--rtl`` option. A change is
caught when the bench reports its own failure or time-out. Where the bench
passes and a proof is listed (the engine's compare and the ring's flag), the
script runs the proof on the unchanged RTL, and the change counts as caught
only if every prove task ends in a successful k-induction and every cover
task reaches all its cover statements. The ``estimator_core.sv`` change is
checked by ``board_reset_window.sby`` alone, which the script runs once on
the unchanged RTL in place of a bench. An ``--extra-mutant`` in
``estimator_core.sv`` still builds the top-level bench on the copy and runs
``core_reset`` and ``board_reset``. A bench that does not build or ends
without a verdict of its own is an error. Each change is reported as CAUGHT,
SURVIVED or ERROR, and the script exits with status 1 unless all are
caught::

    python3 tests/unit/run_survivors.py [--harmless] [--only NAME] [--extra-mutant FILE:LINE:OLD:NEW]

``--harmless`` adds ``== 8'd255`` changed to ``>= 8'd255`` on the 8-bit tap
counter of ``output_port.sv:63``, which alters nothing, and must be reported
as survived. ``--extra-mutant`` adds any other change to a file that a check
covers. On the current RTL (commit e48f0d8) the run ``python3
tests/unit/run_survivors.py`` took 228 s on one core while other jobs loaded
the machine. The times include the build of each bench.

=====  ===========================  =======================  ========  =======  ============================================
Order  Change                       Check                    Result    Time     Outcome
=====  ===========================  =======================  ========  =======  ============================================
1      ``block_former.sv:47``       ``tb_capture_path``      CAUGHT    12.2 s   ``FAIL tb_capture_path: 38 errors``, first
                                                                                ``tail of branch 0 valid after 1 of 64 words``
2      ``output_port.sv:62``        ``tb_output_port``       CAUGHT    17.8 s   ``FAIL tb_output_port: timeout`` in both runs,
                                                                                the port stuck on an entry without tap 0
3      ``transform_engine.sv:479``  ``transform_engine_tb``  CAUGHT    28.8 s   Bench passes, proved for one and two lanes
                                                                                in 1.8 s and 1.9 s
4      ``estimator_core.sv:203``    ``board_reset_window``   CAUGHT    15.9 s   Proved in 3.4 s, cover reached in 12.5 s
5      ``register_ring.sv:288``     ``tb_register_ring``     CAUGHT    68.2 s   Bench passes, proved in 1.6 s, cover reached
                                                                                in 42.0 s
6      ``clock_gate.sv:13``         ``tb_tap_tracker``       CAUGHT    5.4 s    ``FAIL tb_tap_tracker: 3 errors``, first
                                                                                ``20 edges passed the idle tracker's gate``
=====  ===========================  =======================  ========  =======  ============================================

The run ended with ``SURVIVORS PASS: 6 changes: 6 caught, 0 survived, 0
errors, in 228 s``. Every check passed on the unchanged RTL first:
``tb_capture_path`` in 10.2 s, ``tb_output_port`` in 10.3 s,
``tb_register_ring`` in 25.4 s, ``tb_tap_tracker`` in 6.6 s and
``transform_engine_tb`` in 26.7 s. A run with ``--harmless`` caught the same
six and reported the harmless change as survived, as it must (``SURVIVORS
FAIL: 7 changes: 6 caught, 1 survived, 0 errors, in 222 s``). Sign-off names
the tracker gate's change by the cell's instance on line 10, and the script
changes its ``SCE`` connection on line 13. In the tracker bench the wrapper
holds the only gate, so the copy changes exactly that gate.

Before the RTL change the same script caught all six changes at their older
lines, with both benches and the ring proof passing on the unchanged RTL
(``SURVIVORS PASS: 6 changes: 6 caught, 0 survived, 0 errors, in 201 s``),
and a run with ``--harmless`` reported the harmless change as survived, as it
must. The run before the two proofs of equivalence, with the two top-level
reset runs as the check of the ``estimator_core.sv`` change, ended with
``SURVIVORS FAIL: 6 changes: 4 caught, 2 survived, 0 errors, in 585 s``.

Proofs
~~~~~~

``tests/formal/engine_pacing.sby`` runs SymbiYosys on ``transform_engine``
alone. Every input is free (start, grants, read data, test enable, and the
reset after the first step), and the gated pipeline clock runs through the
latch of the clock-gate cell model (``multiclock on``). The checker
``engine_pacing_check.sv`` asserts two properties and the invariants that make
them inductive:

* The pacing compare is true in every reachable cycle of the multiply pass.
  The invariants tie the request register to the granted bins and read groups,
  make grants alternate between even and odd bins so that multiply-pass writes
  never come in consecutive cycles, and let a pending group read wait behind
  at most one write.
* Every bank write of the multiply pass comes from an entry that a table grant
  started. A ghost bit follows each granted entry through the tags and lane
  stages. The load, forward and multiply passes each write once for every
  pair, read or odd bin, counted against the entries still in flight, so the
  pipeline holds nothing of the forward pass but its last write when the
  multiply pass begins, and no forward-pass entry reaches a bank write.

The proof assumes that the pipeline is empty when a transform is accepted,
because the invariants do not follow the output pass to its end. k-induction
with yices proves every assertion at depth 4 (two core cycles, since each
clock edge is a step) in under 2 s for each lane count
(``cd tests/formal && sby -f --prefix ../../build/formal/engine_pacing
engine_pacing.sby``), on the current RTL as before the reset changes, which do
not touch the engine. ``run_transform_engine.py`` binds
the same checker into the engine unit bench, where the assumption is checked
as an assertion at every start. Every assertion held over ten blocks for one and two lanes, with
30% of grants refused (``python3 tests/unit/run_transform_engine.py``) and
with 90% (``--refuse 90 --seed 2``). In a copy of the engine under
``build/engine_bad/`` whose forward pass advances one write early, the proof,
run from a copy of ``tests/formal/`` beside it, did not close for either lane
count (the forward count failed for two lanes, and the multiply-pass start for
one). The unit bench on that copy (``--rtl build/engine_bad/rtl --lanes 2
--blocks 2``) stopped on the forward count assertion in its first block.

``tests/formal/tracker_gate.sby`` compares two copies of ``tap_tracker`` with
shared inputs, one behind a clock gate with the core's enable and one behind a
gate whose test enable is tied high, which is the tracker gate's survivor. It
asserts that every output is equal in every step, with invariants that order
the tracker's pointers, read tags and returns within a pass and clear them
between passes. The clock toggles at every step, inputs change only at rising
edges, a pass starts only while the tracker is neither busy nor done and never
on two edges in a row, and both copies start in reset with the same contents
of the slot registers, which have no reset. k-induction with yices proves
every assertion at depth 8 in 43 s on the current RTL, which leaves the
tracker as it was (``cd tests/formal && sby -f --prefix
../../build/formal/tracker_gate tracker_gate.sby``). Run from copies under
``build/tracker_bad/``, the proof failed in its base case at step 3 when the
multiply counter of ``tap_tracker.sv`` lost its hold condition, and did not
close when ``done`` was left out of the gated copy's enable, so that
``done`` stays high behind the closed gate.

The three ring proofs share a harness. ``ring_core_resets.sv`` wraps
``register_ring`` in a copy of ``estimator_core``'s reset logic, so that
``core_reset_seen``, ``core_reset_held`` and ``core_in_reset_brd`` follow a
core reset as in the chip: both core reset synchronizers, the board reset
asserted and released on ``brd_clk`` edges, and the core reset request with its
16-cycle hold, acknowledge and synchronizers. As in the core, the request's
synchronizer has no reset, so it starts from any value and samples the
request through a board reset too. BIST is left out, since its hold only
lengthens a reset. ``ring_snapshot_top.sv`` toggles ``core_clk`` at every
solver step and holds each level of ``brd_clk`` for at least
``BRD_LEVEL_STEPS`` and at most ``BRD_LEVEL_MAX`` steps, so a board period
spans that many core periods at any phase. The test strap is held, at a value
that a task may choose. The other inputs, the status values among them, are
free. In operation the ratio is 8, and in shift mode 1.

``tests/formal/ring_snapshot.sby`` settles the ``register_ring.sv:288``
survivor. Its checker keeps the mutant's flag beside ``mirror_fresh_q`` and
asserts that both agree whenever a copy can be taken. The RTL change made a
core reset withdraw the hand-over request on a board edge through
``core_reset_seen``, where it had cleared it between edges, and made the core
take a request only after seeing it low since its reset, so the invariants
were written again for it:

* A request that was up in a core reset stays away from the core. The core's
  synchronizer samples it high from the reset on, so the core cannot arm
  before it falls.
* The core raises no mirror request while it holds its reset request, and
  the board side clears the hand-over request on the edge at which it
  acknowledges a core reset, so the synchronizers of each pair never carry a 1
  together.
* A request that has fallen leaves nothing in flight after two board edges.
  Every synchronizer stage that the board reset clears is counted from it.
  The core reset request's synchronizer is not, and the core reset
  acknowledge that follows it can rise at the first edge after the release.
* While the early flag leads, the mirror acknowledge is up and no hand-over
  request, acknowledge or synchronizer stage holds a 1, so the original sets
  its flag at the same acknowledge.

With ``core_clk`` between 2 and 9 times as fast as ``brd_clk`` the ``prove``
task closes by k-induction at depth 24 in 2 s, and the ``reach`` task covers a
copy after a hand-over held through a board reset and one after a core reset
cut it, both in 71 steps (36 s). Without the upper bound, k-induction does not
close at depth 24 or 48. It fails on the invariant that nothing is in flight
where the early flag can set, from a state that the bound excludes, and BMC
with every board level at least 10 steps, on the main assertion alone, found
no differing copy within 240 steps (19 minutes). The old ``stale`` and ``stopped`` tasks reached differing copies at a
ratio of 1 and with a pausing core clock, through a core reset that cleared
the request between board edges. The RTL no longer does that, and a cover run
at a ratio of 1 or more reached no differing copy within 100 steps (18
minutes), so both tasks were removed. Asserting the two flags equal at every step instead of at copies
fails at step 49 in BMC, which shows that they do differ between copies.

``tests/formal/ring_handover.sby`` proves the hand-over rule of the reset
change. After a core reset the core takes no hand-over command that the board
side requested before the reset or during it. The checker marks the last
request stale while the core's run reset is asserted and fresh when a request
rises outside a reset, and asserts that ``handover_take``, which ``cmd_valid``
follows one core edge later, is never high for a stale request. Its invariants
are the first group above, with the settle count of ``handover_settle_q``
(0, 1, 2 and held there) never at 3, and at 1 or more only once the core's
synchronizer has sampled the request. The checker also proves that a core
reset withdraws the request, in a board reset too, which is the only way the
request, having no reset, is cleared at power-up. It counts the board edges
that sampled ``core_reset_req_q`` high and asserts that the request's
synchronizer carries a 1 after one of them, ``core_reset_seen`` after two, and
the request is low after three. The ``prove`` task, with ``core_clk`` at least
twice as fast as ``brd_clk``, closes by k-induction at depth 12 in 1 s, and so
do ``slow`` at a ratio of 1 or more and ``stopped`` with a pausing core clock.
The ``cover`` task reaches a take in 4 steps, a withdrawal inside a board reset
in 10 steps, and a take after a later core reset of a request raised after it
in 84 steps (49 s in all).

The proofs fail on copies that break what the property or an invariant
states. Each runs from a copy of ``tests/formal/`` beside its changed RTL or
harness under ``build/``:

=================================================  ====================================================
Copy                                               Result of the ``prove`` task
=================================================  ====================================================
``handover_take`` without ``handover_armed_q``     Fails at step 4, a take of a stale request
Settle count wrapping instead of holding at 2      Fails at step 6 on the count at 3, here and in
                                                   ``ring_snapshot.sby``
Settle count starting at 1 after a core reset      Fails at step 0 on the count at 1 before the
                                                   synchronizer has sampled the request
Harness request synchronizer with the board reset  Fails at step 2 on the synchronizer invariant. This
                                                   is the RTL before commit e48f0d8. Without the two
                                                   synchronizer invariants it fails at step 10 on the
                                                   request itself, which stays up through a board
                                                   reset held from power-up in test mode while the
                                                   core holds its reset request
Harness reset acknowledge without the board reset  Fails at step 0 in ``ring_snapshot.sby`` on the
                                                   acknowledge counted from the board reset
=================================================  ====================================================

``tests/formal/ring_mirror.sby`` proves that ``mirror_bundle_q`` does not
change from the edge that raises its request at the board side's synchronizer
input until the acknowledge has returned to the core. A core reset clears the
core's side of the handshake, so there the hold lasts until the board side has
let the request go and its acknowledge is low. The checker compares the bundle
on every core edge of that interval, across core resets, and its invariants
are the second group above. In functional mode with ``core_clk`` between 2 and
9 times as fast as ``brd_clk`` the ``prove`` task closes by k-induction at
depth 48 in 2 s. The ``scan`` task holds the test strap high, where the reset
synchronizers are bypassed, at the ratio of 1 that shift mode uses, and closes
at depth 48 in 3 s. The ``cover`` task reaches a hold that a core reset cut
while the board side still has the request in 49 steps (2 s). A copy whose
``mirror_load_q`` ignores ``core_reset_held`` fails the hold at step 30 in BMC.

The mirror property does not hold above that ratio. BMC at a ratio of exactly
10 in functional mode fails at step 154 (76 s), in this order:

#. The board side leaves its power-up reset while the core holds its reset
   request. The request's synchronizer has sampled it through the reset, so
   the acknowledge rises at the first board edge after the release.
#. The core drops its reset request when the acknowledge arrives, loads the
   bundle and raises the mirror request.
#. The next board edge samples the mirror request, and a second core reset on
   that edge withdraws it and raises the reset request again.
#. The core's 16-cycle hold ends while the board side's acknowledge of the
   first reset is still high, so the core drops the reset request before the
   board side has seen the second reset, and reloads the bundle.
#. The reload comes while the board side's acknowledge of the withdrawn
   request has not returned. In this trace the board side took the bundle on
   the board edge just before the reload, so what it took is whole.

The acknowledge of the first reset stays high until two board edges after the
board side samples the core's request low, while the second reset's hold ends
16 core cycles after its four-edge release. The two meet once a board period
exceeds about 9 core periods.

``tests/formal/board_reset_window.sby`` covers the ``core_in_reset_brd``
survivor. It reads the whole ``estimator_core`` with every input and all
three clocks free, both resets asserted in the first step and the test strap
held. The kit's SRAM models are cut points, so their read data is free. The
running flag's synchronizer holds its reset value from the release of
``brd_edge_rst_n`` to its second board edge. The request's synchronizer has
no reset and carries the core's request there, so the two terms
``!core_ready_brd`` and ``core_reset_req_brd`` differ only in those two edges,
and only while the request reads 0. The checker asserts that at those two
edges, whatever the request reads, every reader of the signal is in a state
in which it ignores the signal:

===========================  ===================================================
Reader                       State asserted in the window
===========================  ===================================================
``output_port``              FIFO empty and no response open, so neither
                             ``head_ready`` nor ``pad_now`` nor the pending pad
                             can change
Port flush flag              wherever it differs from a flag set by the reset
                             request alone, the FIFO is empty, so no word is
                             flushed or taken differently
Ring hand-over block         ``snapshot_wait_q`` set, which blocks every send
STATUS read                  no read of STATUS executes, and no other copy is
                             read, so the masked read-back is the same
Ring status copy             no copy taken and every copied register clear, so
                             clearing it changes nothing
===========================  ===================================================

Invariants keep the reset request up while the core is not running, count
board edges from the board reset, and hold the running flag's synchronizer,
the ring's shift register, the mirror synchronizer and the output FIFO's read
pointers at their reset values until the second edge. From the first edge on,
one of the two synchronizers' first stages holds a 1, since both sample the
flag and the request at the same edge. The write pointer reaches the read side through three
stages, so the FIFO stays empty until the third edge, one edge after the
window, which covers the flush flag that the window sets. The edge reset
synchronizer has no reset, so the checks start once the first board reset has
reached the board registers. The ``prove`` task closes by k-induction at depth
8 in 4 s, and the ``cover`` task reaches the window's second edge with the
board side out of reset in test mode in 2 steps, and with the core running
and a ring command executing in functional mode in 43 steps, in 15 s (``cd
tests/formal && sby -f --prefix ../../build/formal/board_reset_window
board_reset_window.sby``). The functional cover needs a board reset after the
core's request has fallen, because the request reads 1 from power-up until
the board side has acknowledged it, so the cover depth is 60.

Run on copies of the RTL, the proof fails as follows:

================================================  ==============================================
Copy                                              Result of the ``prove`` task
================================================  ==============================================
Write pointer read after two stages, not three    Fails at step 4 on the flush flags
FIFO read side without the board reset            Fails at step 0 on the empty FIFO
``snapshot_wait_q`` reset to 0                    Fails at step 0 on the snapshot wait
Request synchronizer reset by the board reset     Passes, since the window and its readers are
                                                  the same with either. This is the RTL before
                                                  commit e48f0d8.
================================================  ==============================================

Unit benches
------------

The unit benches test single modules against the specification and the
interface description, and are not part of sign-off. Each runner builds with
Verilator, prints its progress and ends with a pass or fail line. Set
``RTL_DIR`` to run the first two runners on a copy of the RTL, and ``--rtl``
for the engine. ``BUILD_DIR`` moves the build folders, and may be relative to
the folder you start from. On a copy whose ``register_ring`` still has the
``handover_rst_n`` port, ``run.sh`` builds with ``RING_HANDOVER_RESET``, and on
one whose ``block_former`` has no ``queued_halves`` input,
``run_core_units.py`` builds with ``FORMER_WITHOUT_QUEUE``. The ring and
hold-off benches then connect the earlier ports and, for the ring, the earlier
reset wiring, so you can run them on the RTL of commit 81cf144.

========================================  ==============================================================
Runner                                    Benches
========================================  ==============================================================
``tests/unit/run.sh``                     ``tb_async_fifo``, ``tb_register_ring``, ``tb_ring_resets``,
                                          ``tb_ring_cut_shift``, ``tb_output_port``, ``tb_output_crossing``,
                                          ``tb_memory_bist``, ``tb_pad_ring``
``tests/unit/run_core_units.py``          ``tb_capture_path``, ``tb_tap_tracker``,
                                          ``tb_response_sender``, ``tb_sequencer``, ``tb_header_holdoff``
``tests/unit/run_transform_engine.py``    ``transform_engine_tb`` with one and two lanes
``tests/unit/check_gate_cell.sh``         ``tb_gate_cell`` on the unit benches' cell model (Verilator and
                                          Icarus) and on the PDK's cell model (Icarus)
``tests/unit/run_late_gates.py``          The unit bench of each gate, on copies of the RTL whose gate
                                          enable comes one cycle late
========================================  ==============================================================

Every bench of a module with a clock gate compiles ``rtl/clock_gate.sv`` and
the cell model ``tb/unit/sg13g2_slgcp_1.sv``. ``tests/unit/lint.sh`` reads the
wrapper with the SRAM wrappers, ``register_ring`` and ``memory_bist``, and takes
the cell from the PDK's Liberty as a black box in Yosys. It lints
``async_fifo`` twice, the second time with ``RD_SYNC_STAGES`` at 3 as in the
output FIFO.

========================  ========================================================================
Bench                     What it covers
========================  ========================================================================
``tb_async_fifo``         Eleven runs at fixed and random clock ratios, three of them with three
                          read synchronizer stages, with traffic, a reset in mid-traffic, a
                          clear of the write side while the read side is in reset (no word
                          written during the clear may come out), and a fill with the reader
                          stopped.
``tb_register_ring``      Two chips on one ring, each with the core's reset crossing (held
                          reset request and acknowledge): reads, writes, every hand-over kind,
                          writes to read-only and unused addresses, the hand-over time, writes
                          dropped while busy or while the core is in reset, a write at the
                          first edge after STATUS[1] falls, the resend after a core reset, the
                          status copy, board and core resets in mid-hand-over, a write
                          completed by a one-cycle shift, and the five gates.
``tb_ring_resets``        One chip with the core's reset wiring from both pads: a core reset
                          after a board reset while the status copy arrives, and reads of the
                          status copy at a core reset (below).
``tb_ring_cut_shift``     The same wiring: a board reset that cuts a ring shift after every bit
                          count (below).
``tb_output_port``        Responses at full rate, core resets in mid-response, at the last tap
                          and with the port held off, the FIFO emptied by the port after a
                          core reset, and a board reset in mid-response followed by the rest of
                          that response, which must be discarded. The FIFO is wired as in the
                          core, so a core reset leaves it as it is.
``tb_output_crossing``    The whole ``estimator_core`` under 60 core resets at random phases
                          against ``brd_clk``, with the output FIFO written in place of the
                          sender (below).
``tb_memory_bist``        The march over all eleven SRAMs, the guard cycles around every change
                          of ``A_BIST_EN``, faults at the read port of a bank and a tracker SRAM,
                          a stuck cell in capture SRAM 2, an abandoned march, a core reset in
                          BIST mode, BIST entered from reset and after idle functional cycles
                          with the controller's gates closed, and the gates of the controller
                          and the three SRAM wrappers.
``tb_pad_ring``           The chip top's pads and test-mode muxes around a stand-in core.
``tb_capture_path``       Capture input, FIFO, beat counting and the block former: lock, lost
                          and misplaced marks, a FIFO backlog, the cyclic block, tail validity,
                          tails suppressed by the sender, the header gating and tail
                          suppression by running work, queued transforms and waiting responses
                          (below), and the pop and beat gates.
``tb_tap_tracker``        Ten tracker passes against the reference model with grants refused at
                          random, behind a clock gate with the core's enable, and the gate
                          between passes.
``tb_response_sender``    The send order, hold-off across a frame end, a cancelled branch and a
                          board reset in mid-response.
``tb_sequencer``          The schedule, drops and table states around a stand-in engine and
                          tracker, ``queued_halves`` against the transform queue in every
                          cycle, and the six gates.
``tb_header_holdoff``     Capture control, block former, sequencer and sender with a stand-in
                          engine and tracker, in the two-mark case with board resets (below).
``transform_engine_tb``   Ten blocks per lane count against the reference model with 30% of
                          grants refused, the bank loop latency, and every assertion of the
                          engine proof's checker, which the runner binds into the bench.
``tb_gate_cell``          The clock-gate cell: ``GCLK`` against a latch that follows
                          ``GATE | SCE`` while ``CLK`` is low, with the enables changed at random
                          in both clock phases.
========================  ========================================================================

The gating frames of ``tb_capture_path`` start from a reset after the older
frames and drive ``work_halves``, ``queued_halves`` and ``pending_halves`` from
the bench. In frame 11, branch 0 works and branch 2 waits on the half that the
header is written to, while branches 1 and 3 work or wait on the other half. In
frame 12 branch 1 starts work on the written half at header sample 128, branch 2
waits there from sample 192 and branch 0's transform is queued there from
sample 64. The work and waiting masks fall before the header end, and the
queued mask stays up through it, which must keep every tail. The
bench takes a copy of the written half at each frame start and requires every
held-off sample to keep its old word and every other sample to hold its block
value. It also requires the tails of branches 0 and 1 in frame 11 to be
suppressed and left unwritten, and those of branches 2 and 3 to be written,
because a waiting response does not suppress a tail. Each of these one-line
changes to a copy of ``block_former.sv`` under ``build/gating/`` made the
bench fail (``RTL_DIR=$PWD/build/gating/NAME/rtl python3
tests/unit/run_core_units.py tb_capture_path``):

================================================  ======================================================================
Change                                            Outcome
================================================  ======================================================================
``work_halves`` term left out of ``half_in_use``  ``FAIL tb_capture_path: 10 errors``, first ``frame 11 branch 0 word 0:
                                                  0091038b, expected fe9d0191 (held off)``
``pending_halves`` term left out                  ``FAIL tb_capture_path: 10 errors``, first ``frame 11 branch 2 word 0``
``work_halves`` indexed by ``!parity``            ``FAIL tb_capture_path: 10 errors``, first ``frame 11 branch 0 word 0``
``work_busy`` left out of ``suppress_q``          ``FAIL tb_capture_path: 4 errors``, first ``suppressed tail of frame 11
                                                  branch 0 written at word 0``
``queued_halves`` term left out                   ``FAIL tb_capture_path: 5 errors``, first ``frame 12 branch 0 word 64:
                                                  020bff23, expected fd5d0051 (held off)``
``queued_halves`` added to the tail suppression   ``FAIL tb_capture_path: 2 errors``, first ``frame 13: tail_valid 1110,
                                                  expected 1111``
================================================  ======================================================================

Reset crossings and queued transforms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four directed tests cover the reset and frame-mark rules that the RTL of
commit 81cf144 broke. Each fails on that RTL and passes on the current one.

``tb_header_holdoff`` connects the real capture control, block former,
sequencer and sender with the core's capture SRAM arbiters, and models the
engine (2,673 cycles, reading the block at its start and writing its estimate
at its end) and the tracker. It plays test frames with four valid tails. Two
marks come 104 and 502 beats after the header end of frame 2 (t = 0), so the
header of frame 4 is written into the half of frame 2's blocks from about
t = 2,008 to t = 6,104. The case runs without a board reset and with a 24-cycle
board reset at the sender at t = 2,600, 3,500, 4,400 and 5,300. The bench
requires that the block former never writes into the half of a branch whose
transform waits in the queue or whose transform or tracker pass runs, that
every transform reads the block of its header end and every tracker pass the
estimate, and that at the next header end in lock exactly the branches whose
work or response still ran have no tail. On the current RTL the transforms of
frame 2 start at t = 2, 2,675 and 5,348, branch 3 is left out at t = 6,104 and
keeps its tails, and frame 5 estimates branches 0, 1 and 3 after each board
reset.

``tb_ring_resets`` drives one ring from the two reset pads through the core's
reset synchronizers and its held core reset request. Its ``+test`` plusarg
selects one part:

* ``config_after_resets`` writes CONFIG ``0x00010800`` and TRACKER ``0x328``,
  pulses ``brd_rst_n`` for two board periods and then ``core_rst_n`` for
  100 ns or 2 us, starting 5 ns after the 8th to 11th board edge after the
  release. Once STATUS[2:1] reads 0, CONFIG and TRACKER must read the host's
  values or the reset values (``0x00010EC4``, ``0x220``), and the last CONFIG
  hand-over and the core's configuration must equal what they read. The
  current RTL gives the reset values after edges 8 to 10 and the host's values
  after edge 11.
* ``status_at_core_reset`` reads STATUS and FRAMES with the copy locked while
  ``core_rst_n`` falls 1 to 4 edges before the execute edge, at five phases of
  the status copy. Where STATUS[1] reads 1 at the execute edge the reads must
  return ``0x2`` and 0, and elsewhere the copy or 0.

``tb_ring_cut_shift`` uses the same reset wiring and a core model that also
keeps the table state, so that a table start shows in TABLE_CONTROL. It loads
a full table, writes CONFIG and TRACKER, then reads TRACKER and shifts the
first 0 to 40 bits of a TRACKER write straight after it. Between the last of
those edges and the next one, ``brd_rst_n`` falls for about 40 ns or for four
to six board periods, early (3 to 10 ns after the edge), near the middle or
within 6 ns of the next edge. The host keeps the pin timing of ``ring_en``: it
drives its next bit 20 ns after the edge, and its own reset, which arrives with
the pad's fall, lowers ``ring_en`` at the fall if that comes at most 26 ns
after the edge and otherwise 1 ns after the next edge, so a later fall lets
one more bit shift in. The bench finds the edge that executes the register's
content and applies the interface description's rule. A command that executes
2.5 ns or more after the fall must be lost: once STATUS[2:1] reads 0, CONFIG,
TRACKER and TABLE_CONTROL must read what they held before, and nothing may
have been handed to the core. One that executes less than 2.5 ns after the
fall may instead be taken exactly once, with CONFIG and TRACKER then reading
the core's values. Only a whole write can execute that soon, since a cut one
executes at least 40 ns after the fall. The five preloads make some cut a
CONFIG or TRACKER write, a table word, a table start and a table commit
(bits executed):

===================  ============  ===================================
TRACKER before       Write         Cut that executes a hand-over
===================  ============  ===================================
``0x440``            ``0x7FF``     33 bits, CONFIG ``0x0400000F``
``0x410``            ``0x7FF``     29 bits, TRACKER ``0x10400000``, and
                                   35 bits, a table word
``0x041``            ``0x7FF``     33 bits, a table start
``0x041``            ``0x77F``     33 bits, a table commit
``0x220``            ``0x7FF``     34 bits, TRACKER ``0x0800001F``
===================  ============  ===================================

CONFIG is ``0x00010800`` in the first four and ``0x00000EC4`` in the last. The
third run adds ``+late_reset``: a fall less than 2.5 ns before a board edge
reaches the second synchronizer only after that edge, so the ring's reset
comes at the third edge after the pad, as with a synchronizer whose aperture
the fall meets. Every other fall is sampled at the first edge after it, as in
the other runs. On the RTL of commit 8de1cfe every run fails 56 of 1,200 cuts
and takes the whole write 3 to 5 times in the window and 25 to 27 times
outside it. On the current RTL every run passes: the first two lose every
whole write (5 and 3 of them executed in the window), and the third takes the
4 that executed in the window and loses the other 26.

``tb_output_crossing`` runs the whole ``estimator_core`` with the PDK's SRAM
models. Forces on the sender's ``fifo_write`` and ``fifo_data`` write
responses into the output FIFO, stop at once when the core reset is asserted
and resume 20 board edges after STATUS[1] falls. ``out_ready`` is random and
the core resets last 1 ns to 3 us at random phases. The bench asserts that
``output_empty`` changes only at a ``brd_clk`` edge and ``output_read_data``
only at one or while the FIFO reads empty. At the port, every response must be
256 taps of one branch with ``out_start`` on tap 0 of quarter point 0, every
tap must be its own or a zero tap, zero taps must follow a core reset with at
most three real taps after it, and PADDED must equal the padded responses.
Responses must reach the port in at least half of the reset intervals. A gap
can end before the first tap after a resume moves at the lowest write and
ready rates, so a response in every interval is not asked for.

``tests/unit/measure_resets.py`` measures the reset figures of the interface
description on the whole chip (``tb_reset_timing``), on the current RTL and
on commit 81cf144's, with zero-delay synchronizers and with models that settle
one edge late (``late_sync_cell``, ``late_reset_sync``), over 32 phases of the
resets against the clocks. It writes ``tests/unit/reset_figures.txt`` and
counts anomalies (a cut response, ``out_valid`` falling without a move, a
port output changing while a tap waits, CONFIG or TRACKER unlike the core's
configuration). It is a measurement: it reports the anomalies but does not
fail on them, and it is not part of ``make unit-tests``. The last run gave 0
anomalies in 896 simulations.

==============================================  ===================================================================  ==========================================
Test                                            Failing line on commit 81cf144                                       Current RTL
==============================================  ===================================================================  ==========================================
``tb_header_holdoff``                           ``board reset at t = 2600: header or tail sample of branch 1         ``PASS tb_header_holdoff``, 0 errors in
                                                written to word 37 of half 0 at t = 2611 while its transform         every case
                                                waits``. Every reset time fails (573, 395, 227 and 57 errors).
``tb_ring_resets +test=config_after_resets``    ``core reset of 100 ns 5 ns after board edge 9: CONFIG reads         ``outcomes: 2 with the host's values, 6
                                                00000000 and TRACKER 00000000, expected the host's or the reset      with the reset values``, ``PASS
                                                values``, and the same after edge 10 and for 2 us.                   tb_ring_resets``
``tb_ring_resets +test=status_at_core_reset``   ``STATUS shifted 0 cycles after a copy with the core reset 3 edges   ``PASS tb_ring_resets``, with ``0x2`` and 0
                                                before it, at the first edge with STATUS[1] at 1: STATUS reads       at the first edge at all five phases
                                                00000003, expected 00000002``, and FRAMES reads ``00000005``.
``tb_output_crossing``                          ``output_empty changed to 1 at 118705.278 ns, 20.637 ns after a      ``PASS tb_output_crossing`` on three seeds,
                                                brd_clk edge``, with 52 to 57 errors on each seed.                   43 to 46 padded of 62 to 65 responses
==============================================  ===================================================================  ==========================================

On commit 81cf144's RTL ``tb_output_crossing`` finds nothing wrong at the port,
because a zero-delay simulation cannot show the metastability that a clear
between ``brd_clk`` edges risks, so only its assertion fails. On the current
RTL the three seeds saw ``output_empty`` change 894 to 1,296 times and
``output_read_data`` about 10,000 times. The three new benches took 48 s
together, builds included.

Clock gates
~~~~~~~~~~~

Release 1.2 clocks most core registers through the 28 clock gates of the
specification's section Clock gates. The unit benches check the 27 new gates
of the RTL, and ``transform_engine_tb`` keeps covering the engine's. Each bench
counts the rising edges of every gated clock net of its module and checks
each gate in three ways:

* Hold. With the unit idle, the bench changes the data that the registers
  behind the gate would take and requires that no edge passes the gate and
  that the registers keep their values. ``tb_memory_bist`` stops the
  functional traffic and forces each SRAM wrapper's ``macro_dout`` to the
  inverse of the held word, and reads the controller's wait counter, which
  counts on every edge that passes. ``tb_capture_path`` forces the FIFO's read
  data with the FIFO hidden. In ``tb_register_ring`` two gates open in idle
  too, so the mirror gate must pass exactly the core edges on which the
  snapshot request rises, and the status gate the board edges on which the
  snapshot is taken.
* Late enable. ``run_late_gates.py`` writes a copy of ``rtl/`` under
  ``build/late_gates/`` for each gate, in which a register of the enable feeds
  the gate, and runs the gate's unit bench on it. The bench must fail. The SRAM
  read gate is changed once in each of the three wrappers. The tracker's gate
  sits in ``estimator_core``, so its copy delays the enable inside
  ``clock_gate.sv``, which ``tb_tap_tracker`` instantiates in front of the
  tracker as the core does.
* Test enable. The modules take ``scan_en`` on their ``test_enable`` port, and
  ``test_mode`` reaches them only through the reset synchronizers. Every run
  above keeps ``test_enable`` low, so the gates follow their enables as in
  scan capture. Each bench then raises ``test_enable`` for 10 cycles with the
  unit idle and requires every gate to pass every edge, and no edge once it
  has fallen. At the chip, the locked bench's ``shift_reset`` run holds
  ``test_mode`` high with ``scan_en`` low.

The run ``python3 tests/unit/run_late_gates.py`` on the current RTL (commit
e48f0d8) and benches ended with ``LATE GATES PASS: 19 gates: 19 caught, 0
missed, 0 errors, in 322 s`` on one core, after every bench had passed on the
unchanged RTL (``tb_capture_path`` in 11.4 s, ``tb_memory_bist`` in 12.3 s,
``tb_register_ring`` in 24.6 s, ``tb_sequencer`` in 7.4 s and
``tb_tap_tracker`` in 5.6 s). Each copy's bench took 5 to 28 s:

=========================================  ====================  ============================================================
Gate with its enable one cycle late        Bench                 First failure
=========================================  ====================  ============================================================
``memory_bist`` ``u_unit_clock_gate``      ``tb_memory_bist``    ``unit gate while idle: 1 edges, expected 0`` after reset
                                                                 (``+entry=reset`` runs)
``memory_bist`` ``u_data_clock_gate``      ``tb_memory_bist``    ``bist_fail 1, expected 0``
``sram_512x32``, ``sram_256x32``,          ``tb_memory_bist``    ``bist_fail 1, expected 0``, for each wrapper
``sram_64x64`` ``u_read_clock_gate``
``capture_control`` ``u_pop_clock_gate``   ``tb_capture_path``   ``frame 1 branch 0 word 23: fe1503a7, expected fae7fd79``
``capture_control`` ``u_beat_clock_gate``  ``tb_capture_path``   No header end, bench time-out
``sequencer`` ``u_config_clock_gate``      ``tb_sequencer``      ``body_len: 3780, expected 2048``
``sequencer`` ``u_frame_clock_gate``       ``tb_sequencer``      ``thr_mult after frame start: 32, expected 77``
``sequencer`` ``u_track_clock_gate``       ``tb_sequencer``      ``tracker got the wrong noise sum``
``sequencer`` ``u_dispatch_clock_gate``    ``tb_sequencer``      ``tracker got the wrong noise sum``
``sequencer`` ``u_drop_clock_gate``        ``tb_sequencer``      ``dropped: 2, expected 15``
``sequencer`` ``u_word_clock_gate``        ``tb_sequencer``      ``table word out of order``
``register_ring`` ``u_config_clock_gate``  ``tb_register_ring``  ``TRACKER after a one-cycle shift: read 00000733, expected
                                                                 00000001``
``register_ring``                          ``tb_register_ring``  The command after the one-cycle shift carries the previous
``u_handover_clock_gate``                                        hand-over's data
``register_ring``                          ``tb_register_ring``  ``chip 0: command 0 is 000000000, expected 000440800``
``u_command_clock_gate``
``register_ring`` ``u_mirror_clock_gate``  ``tb_register_ring``  ``CONFIG reset: read 00000000, expected 00010ec4``, the
                                                                 snapshot after a board reset taken from a bundle that
                                                                 was never loaded
``register_ring`` ``u_status_clock_gate``  ``tb_register_ring``  ``LOCK_LOSSES within 32 cycles: read 00000000, expected
                                                                 0000beef``
Tracker gate (``clock_gate.sv``)           ``tb_tap_tracker``    ``pass does not end``
=========================================  ====================  ============================================================

The script's pattern also matches the hand-over and mirror gates, whose
enables are ``shifted_q | resend_q`` and ``mirror_load_q``.

Before the one-cycle-shift phase was added, the ring bench passed with the
configuration and hand-over gates late. A late controller gate in
``memory_bist`` only delays each state change by one edge, so its copy fails on
the edge count and not on the march.

A register behind a gate in Verilator takes a value that the bench assigns in
the same time step as the clock edge, even with a nonblocking assignment. The
new checks therefore drive their inputs at the falling edge. ``tb_sequencer``
assigned all its stimulus at the rising edge and failed with 1,284 errors on
the gated RTL, first ``body_len: 3780, expected 2048``. It now feeds every
input of the sequencer through a 1 ns delay (``assign #1``), and its checks
are unchanged:

========================================  ====================================  ========================================
Bench                                     RTL                                   Result
========================================  ====================================  ========================================
Before the fix                            Gated (commit dbccfdc)                ``FAIL tb_sequencer: 1284 errors``
Inputs delayed by 1 ns                    Gated                                 ``PASS tb_sequencer``
Inputs delayed by 1 ns                    Release 1.1 (commit 5d4f1c1)          ``PASS tb_sequencer``
Inputs delayed by 1 ns, gate checks       Gated, config gate enable one cycle   ``FAIL tb_sequencer: 4 errors``
                                          late
========================================  ====================================  ========================================

The release 1.1 row comes from commit eafbd17. The gate checks added after it
connect ``test_enable``, which release 1.1's sequencer does not have, so the
bench no longer builds on that RTL.

``tb_memory_bist`` enters BIST in two more ways with the controller's gates
closed: from reset, four cycles after the reset ends (``+entry=reset``), and
after 2,000 idle functional cycles in every other run. Each march ends with
``bist_done`` after 5,128 core cycles and ``bist_fail`` low. With one cell of
capture SRAM 2 held at 1 (word 300, bit 7, written back at every falling
edge), ``+fault=cell`` and ``+entry=reset +fault=cell`` end with
``bist_fail`` high.

``check_gate_cell.sh`` compares the unit benches' cell model with the
specification: ``GCLK`` must equal ``CLK`` ANDed with a latch that follows
``GATE | SCE`` while ``CLK`` is low, sampled 47,990 times between events over
4,000 random changes of ``GATE`` and ``SCE`` in both clock phases. The model
passes under Verilator and Icarus, and the PDK's own ``sg13g2_slgcp_1`` passes
under Icarus with its specify block. A copy of the model that latches while
``CLK`` is high failed with 3,332 errors under Verilator and 3,950 under
Icarus.

Limits
------

The bench assumes that the output FIFO and port registers hold fewer than 64
taps, so that a response stalled at tap 64 or later is still being read by the
sender. It reads FRAMES as the number of frame starts in lock, the start that
gains lock included. It takes a BIST entry to clear the core's counters,
because BIST holds the core in reset.

These remain open in the unit benches and proofs:

* The ring snapshot proof, which settles the ``register_ring.sv:288``
  change, covers ``core_clk`` running without a pause 2 to 9 times as fast as
  ``brd_clk``. Outside that range it is not proved, and no bench checks it.
* The mirror bundle hold is proved only for ``core_clk`` at most 9 times as
  fast as ``brd_clk``, and fails at a ratio of 10 after two core resets in a
  row (Proofs). In operation the ratio is 8.
* The engine proof assumes an empty pipeline when a transform is accepted. Only
  the runs of the engine unit bench check that, since the invariants do not
  cover the output pass.
* ``tb_capture_path`` drives the work and waiting-response masks itself, so it
  checks the block former's rule and not that the sequencer and the sender
  raise the masks at the right cycles. ``tb_header_holdoff`` runs the real
  sequencer and sender, but only in its two-mark case. The top-level bench's
  release 1.1 phases cover the masks in the chip.
* ``tb_output_crossing`` resumes its writes only once the board side sees the
  core run again, so no response starts while the port still empties the FIFO
  after a core reset. Such a response would be discarded without a count. The
  sender cannot have one, because the table is invalid after a core reset.
* The path from the pad of ``brd_rst_n`` through the first board reset
  synchronizer's clear to the second synchronizer is not timed by sign-off,
  which bounds it only by a maximum delay. The 2.5 ns bound of the
  interface description rests on ``make reset-window`` (integration notes,
  Board reset at the pins), and ``tb_ring_cut_shift`` takes that bound as
  given. The top-level bench pulses the pad 1 ns after the executing edge in
  zero-delay simulation only.
* ``tb_ring_resets``, ``tb_ring_cut_shift`` and ``tb_register_ring`` model the
  core by a register of the configuration that it was last handed and by
  status inputs that the bench sets. ``tb_ring_cut_shift`` emulates a late
  synchronizer with its own logic instead of ``late_sync_cell``.
* ``tb_ring_cut_shift`` puts only 3 to 5 whole writes per run inside the
  2.5 ns window, none aimed at its edge, and its late run makes every fall in
  the window late while the other runs make every one early; the band in
  between is not modelled fall by fall. One constant sets both the late model
  and the accepted window. No cut of fewer bits can execute inside the window
  with its host, and no fall comes between 20 and 26 ns after the edge. Its
  shifts before the cut, like those of the other ring benches, change
  ``ring_in`` and ``ring_en`` 33 ns after the edge, later than the 26 ns of
  the pin timing, which zero-delay simulation does not notice.
* ``run_core_units.py`` and ``run_transform_engine.py`` import the reference
  model from their own root.
* ``tb_tap_tracker`` catches the tracker gate's inverted test enable by the
  gated clock's edges, not by an output, and the tracker proof shows that no
  output can show it. The proof assumes that inputs and the run reset change
  only at rising core_clk edges, which holds outside test mode, where the reset
  synchronizers pass the pad reset through.
* A late enable of the ring's configuration and hand-over gates shows only
  when a single shifted cycle precedes the execute, because every longer
  shift keeps ``shifted_q`` high on the edge before it. The one-cycle-shift
  phase of ``tb_register_ring`` is the only check that covers them.
* The gate checks read the gated clock nets and some registers by their names
  in the RTL.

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
signoff/channel_estimator_eco.toml --only bench,mutants,coverage``) passed
with 27 of 30 mutants caught over all modules and 19 of 20 in control logic,
and its bench took 32 s. Besides the three survivors of release 1.0, it drew
two in the new logic. The ``two_headers`` phase catches the inverted
``sender_half == parity`` of ``block_former.sv:68``, which failed with ``frame
2 branch 0 quarter 3 tap 73 is I 67 Q 56, expected I 0 Q 0``. The other two,
in ``core_in_reset_brd`` and ``mirror_fresh_q``, change no pin in any run of
the bench. On release 1.1 a probe counted two edges per board reset at which
the first differs, each at an idle port and ring, and a shadow of the second
flag differed at 33 edges of the twelve runs and at no copy taken. Mutants
gives how far each is covered now.

For the three survivors of release 1.0, each change was applied to a copy of
release 1.1's RTL and all twelve runs of the release 1.1 bench were repeated.
Every run passed, with logs identical to those on the real RTL, so the new
phases do not catch them either. Release 1.1 suppresses a tail whole at a
header end and never cuts it partway, still flushes both sides of the output
FIFO on either reset before the sender writes again, and does not touch the
engine.

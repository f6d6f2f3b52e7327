Design review
=============

The plan was reviewed before design work by working concrete cases through
it. A second reading of the plan against the requirements added cases 15 to
20, and a reading of the power plan of release 1.2 against release 1.1's RTL,
flow and bench added cases 21 to 25. Each finding below gives its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are the
plusargs of the top-level testbench, listed in the verification notes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One lane, test frames, responses in branch order: the port idles before
       branches 1 to 3 and the 16 responses overrun the frame, so branch 3's
       first response passes 16,144 cycles by the fourth frame.
     - serious
     - Work-conserving send order. One lane only if the workload shows every
       first response inside the limit. One lane was chosen: its largest first
       response is 13,557 cycles.
     - ``test=workload`` prints ``first_response_cycles`` over five frames,
       and the goal in the sign-off configuration holds it.
   * - 2
     - With two lanes, branch 1's tracker pass and branch 0's first response
       share one tracker SRAM, so the port stalls or the tracker overruns.
     - serious
     - Tracker SRAMs pair branches 0 with 2 and 1 with 3. The sender has
       priority.
     - ``test=workload`` checks that the port never idles between responses
       once the first estimate of a frame is ready.
   * - 3
     - The per-branch cycle table left out branch 3's tracker pass, the
       drains and the idles of the class schedule.
     - minor
     - Table recomputed in the specification.
     - ``first_response_cycles`` in ``test=workload``, and the engine's unit
       bench, which measures the bank loop latency.
   * - 4
     - ``core_rst_n`` alone while branch 0 has sent 100 of 256 taps: the
       demodulator counts the next response's taps into the old one.
     - serious
     - The board side owns framing and pads a response in flight with zero
       taps, counted in PADDED.
     - ``test=core_reset``.
   * - 5
     - A table load through the ring takes longer than a frame, so a frame
       divides by a part-old table.
     - serious
     - A load starts at a frame boundary and suspends estimation until a
       commit. A reset or BIST during a load leaves the table invalid.
     - ``test=table_load`` (load while frames run, and a core reset during a
       load).
   * - 6
     - ``bist_mode`` rises during a pass with ``A_MEN`` high on all banks,
       which breaks the SRAM's rule around ``A_BIST_EN``.
     - serious
     - ``bist_mode`` is synchronized, the core is held in reset through the
       mode, and both enables are low two cycles around each change.
     - ``test=bist`` (entry and exit mid-frame), and the BIST simulation on
       the final netlist.
   * - 7
     - In BIST mode the macro runs from ``A_BIST_CLK``, but its Liberty times
       the read only from ``A_CLK``.
     - minor
     - Each wrapper drives both clock pins from one net.
     - Sign-off timing in the bist mode.
   * - 8
     - A hold-off longer than a frame lets stale responses hold the banks, so
       the next transforms start late on overwritten blocks.
     - serious
     - Unstarted responses of the previous frame are dropped and counted at
       each header's end.
     - ``test=holdoff`` checks drops against DROPPED and the later estimates
       against the model. ``test=operation`` holds the port off for 300
       cycles without a drop.
   * - 9
     - The first floorplan did not fit: the tracker pair had no room east of
       the bank stack.
     - serious
     - New coordinates. Replaced again by finding 19.
     - Floorplan run and the floorplan check script.
   * - 10
     - 84 pads fill each edge exactly, leaving no room for the I/O fillers
       that the supply pads need.
     - serious
     - The die is sized from the pads plus fillers after a ring-only DRC run.
     - Ring-only DRC run in ``runs/``.
   * - 11
     - The 16 mA output pad's tables end at the 15 pF board load.
     - minor
     - Outputs use sg13g2_IOPadOut30mA.
     - Sign-off electrical check.
   * - 12
     - The power-virus window as first stated never occurs, because header
       capture ends before the lanes start.
     - minor
     - The window is the overlap of lanes, tracker and output with capture
       carrying body beats. The header window is analyzed too.
     - ``virus_start_ns`` and ``virus_end_ns`` from ``test=workload``, and
       the power and drop runs of both windows.
   * - 13
     - ``cells`` in the limits is twice the estimate, so 93,000 cells would
       pass the size check.
     - minor
     - None. The limit is kept, and the cell count is held near 31,000 by
       ``LANES`` and recorded at every synthesis.
     - Cell count in ``runs/``.
   * - 14
     - The limits do not bound crossings: a skewed Gray pointer could be read
       as a value that never existed.
     - minor
     - None in the limits. The SDC bounds every crossing.
     - Sign-off constrained and crossings checks. See also finding 20.
   * - 15
     - A 5,000-cycle hold-off: branch 1's last response starts after the next
       header has begun overwriting its slopes, so complete responses leave
       with wrong taps.
     - serious
     - The next block goes into the other half of the capture SRAM, so slopes
       stay in place until the next header's end, when unstarted responses
       are dropped. A started response keeps its slopes: its branch's tail
       write and tracker pass are skipped and counted.
     - ``test=holdoff`` (hold-off across two header ends) and ``test=body_mark``.
   * - 16
     - A channel that delays by one sample: no combination of two stored
       headers supplies ``pn[255]`` at index 0, so the block is not cyclic.
     - serious
     - The 64 samples that follow each header are stored as the tail and added
       to the first 64 samples of the next header. The equation is stated in
       the specification and the model.
     - The model test on a multipath channel, and every bench run, which
       compares the estimates with the model.
   * - 17
     - After a dropped response the demodulator cannot tell which quarter
       point it receives, and it never recovers.
     - serious
     - ``out_start`` marks tap 0 of each branch's first response of a frame.
       Its pad is freed by taking the scan enable from ``smp_i[6]`` under
       ``test_mode``.
     - Every run checks ``out_start`` on every response, among them
       ``test=holdoff`` and ``test=board_reset``, which drop responses.
   * - 18
     - After power-up the tracker SRAMs hold random data, and the second frame
       smooths against it. A core reset also had to keep the table flag.
     - serious
     - ``core_rst_n`` marks the table, every branch state and every tail
       invalid. The first estimate after that is sent unsmoothed with zero
       slope.
     - ``test=core_reset`` (estimation resumes from invalid branch states
       after a reload), and gate-level runs from random starts.
   * - 19
     - The bank buses had to cross 784 um wide banks vertically, where Metal5
       has no vertical tracks.
     - serious
     - The banks form two rows of two at the south and north edges of the
       core, every pin edge facing the engine between them, so that only pad
       nets cross a bank row and no bank bus crosses an SRAM. Two earlier
       arrangements overflowed at global route (both rows at the south edge
       around one lane band, and the banks turned into columns).
     - Global route without overflow (run record Bank rows at the core
       edges) and the floorplan check script.
   * - 20
     - A ``set_max_delay`` of one destination period lets the bits of the
       output FIFO's Gray pointer skew by 66 ns, so a read sees a value that
       was never written.
     - serious
     - Multi-bit Gray pointers are bounded to 8.267 ns, the shorter of the two
       periods.
     - Sign-off constrained and exceptions checks on the SDC.
   * - 21
     - The power plan kept two lanes, but the locked bench times its early-mark
       cases and the power window from the one-lane schedule, so
       ``test=body_mark`` fails and the power window holds no lane work.
     - serious
     - ``LANES`` stays 1, as in release 1.1.
     - The twelve bench runs, and ``first_response_cycles`` (13,557 cycles,
       equal to release 1.1's).
   * - 22
     - Leaf clusters sized by slew alone break the fanout limit of 8, which
       sign-off holds on clock nets too, and a non-default rule on clock nets
       can stop timing repair with ODB-0445.
     - serious
     - Leaf clusters of at most 8 sinks, each with the smallest buffer that
       meets slew. Clock nets keep the default rule.
     - Sign-off's electrical check, and the clock report (tree cells, skew
       and registers on inner nets by clock).
   * - 23
     - A gate whose test enable is ``scan_en`` ORed with ``test_mode`` is open
       through all of test mode, so a counter behind it counts every edge in
       ``test=shift_reset``, and no scan capture tests a gate's enable.
     - serious
     - Every gate's test enable is ``scan_en`` alone.
     - ``test=shift_reset``, the gate unit benches (with ``test_mode`` high
       and ``scan_en`` low each gate follows its enable), and the scan shift
       simulation on the final netlist.
   * - 24
     - With the BIST controller's gate closed, a ``bist_mode`` synchronizer
       behind the same gate never samples the pad, so the gate never opens and
       BIST never starts.
     - serious
     - The synchronizer stays on the free-running core_clk, and the gate is
       open while the synchronized ``bist_mode`` is high or the controller is
       not idle.
     - ``test=bist``, the BIST unit bench entering the mode from reset and
       from functional operation, and the BIST simulation on the final
       netlist.
   * - 25
     - Gating the SRAM enables saves nothing, since ``A_MEN`` is already high
       only on accesses, and synthesis's own clock-gate pass would use a gate
       without a test pin, so registers behind it stop shifting.
     - serious
     - No SRAM-enable lever. Every gate is an ``sg13g2_slgcp_1`` behind the
       gate wrapper, instantiated in the RTL, with the test pin on
       ``scan_en``.
     - The power summary by group of the final database against the
       specification's power budget.

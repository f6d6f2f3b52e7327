Release runs
============

Runs of ``make signoff`` from a clean checkout, each a fresh clone of the
repository with ``build`` a link to an empty folder, with nothing run by
hand: ``release1`` on the flow with the hot-spot straps and the closure
stage, ``release2`` and ``release3`` with the clock spread stage added,
``release4`` with a second strap pass, and ``release5`` with a buffer for
each register on an inner clock-tree net. ``release5`` (commit ab5c123) is
the release, tagged v1.0.

=========  =======  ==============================================  ====================================
Run        Commit   Flow                                            Verdict
=========  =======  ==============================================  ====================================
release1   979897e  straps, closure stage                           SIGNOFF PASS; two hot spots left
release2   d3ce88b  + clock spread                                  stopped in DRC by a machine shutdown
release3   c231d29  + clock spread (spec commit on d3ce88b)         SIGNOFF FAIL: clock slew, one pin
release4   72e6807  + second strap pass                             SIGNOFF PASS; no hot spot
release5   ab5c123  + buffers for registers on inner tree nets      SIGNOFF PASS; no hot spot; v1.0
release11  14d2252  release 1.0, then the functional ECO            SIGNOFF PASS; no hot spot; v1.1
=========  =======  ==============================================  ====================================

``release1``: commit 979897e
----------------------------

Commit 979897e clears ``signoff/pending``; its flow is that of commit
ef4ccfe (17 straps with the mesh's own vias, the closure stage). Started at
06:18 and finished at 10:39 (``time``: 4 hours 20 minutes), with
``release2`` beside it from 07:02 and, until 07:02, the rest of run
``rung``.

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Synthesis to placement     06:29
Straps                     06:29       12 straps, 197 stacks; 244 new shapes keep 1.64 um from the
                                       other net; ``3_place.odb`` equal to ``rung``'s by checksum
Clock tree                 06:32
Global route and repair    06:50       0 overflow, setup +0.05 ns, hold +0.10 ns
Detailed route             07:34       0 violations, two antenna rounds; ``5_2_route.odb`` equal
                                       to ``rung``'s by checksum
ECO func                   07:52       setup +0.485, hold -0.032 ns before; 41 SRAM outputs and 4
                                       inputs buffered, 94 cells, 181 nets, 0 violations
ECO shift                  08:16       hold -1.783 ns before; 14 cells, 59 nets, 0 violations;
                                       one new cell drives a functional pin
ECO func again             08:25       setup -0.130 ns before; 3 cells, 8 nets
ECO shift again            08:32       hold +0.099 ns before; 2 cells, 4 nets
Closure                    08:35       every mode met on the first reading, no pass: func setup
                                       +0.197 ns slow, hold +0.099 ns fast, 0 pins over
Fill and GDS               08:58
``signoff run --record``   10:23       **SIGNOFF PASS**
Own steps                  10:39       all thirteen passed
=========================  ==========  ===========================================================

Sign-off: 29 checks passed, and frozen, rebuilt, levels, faults and record
had nothing to judge (record wrote its figures to ``runs/signoff.csv``).

==========================  ===============================================================
Check                       Figures
==========================  ===============================================================
slack                       60 of 60 items. Func and bist setup +0.197 ns slow, +3.413
                            typical, +5.121 fast (u_bist tag3_value_q to group_fail_q[1]
                            at slow). Hold +0.099 ns fast, +0.192 typical, +0.346 slow in
                            every mode. Shift register setup +22.68 ns slow.
electrical                  0 pins over slew, capacitance or fanout in any mode or corner
antenna, routing            0 nets over the ratio; 0 violations, opens or shorts in 41,139
                            signal nets; 2,794 mm of wire, 280,226 vias
lvs                         21 of 21 items, 127,963 instances, 41,599 nets, 70 ports,
                            2,088 s
drc                         863 rules with density, 0 markers, 4,957 s; 1,083 markers
                            inside the kit's pad cells, not counted by the command
power, ir                   72.99 mW; VSS 0.387% (4.64 mV), VDD 0.384% (4.61 mV)
clocks                      27 of 27 items; core_clk skew figure 0.554 ns, mean latency
                            2.238 ns
goals                       die 5,484,964 um2; first response 13,557 cycles
bench, mutants, coverage    17 of 17; 90% and 100%; 98.9% lines, 98.7% branches
==========================  ===============================================================

The project's own steps, all passed:

* timing report: func and bist setup +0.197 ns slow, hold +0.099 ns fast;
  shift setup +19.625 ns slow (to the output port ``out_i[3]``, which
  sign-off reports among its output items), 0 pins over in every mode;
* clock report, slow corner, pad included: core_clk registers 1.891 to
  2.455 ns, skew 0.563 ns; SRAMs 2.354 to 2.457 ns;
* floorplan check: utilization 50.6%; die, macros, keep-outs, pad sides,
  scan chains and routing layers passed;
* pinout: 84 pads, ``doc/pinout.csv`` unchanged;
* scan shift on the final netlist: 6 chains (864, 864, 864, 861, 243 and
  260 flops), 3,956 flops, every chain compared at its ``out_i`` pin, 138 s;
* four-state: no control output unknown after reset, ID ``ce570001``,
  3,970 core cycles checked, 68 s;
* BIST: eleven SRAMs, ``bist_done`` after 5,136 core cycles with
  ``bist_fail`` 0; with tracker SRAM 1, word 300, bit 21 stuck at 1,
  ``bist_fail`` 1;
* activity (630 s), drop maps on extracted wires: virus VDD 4.87 mV,
  VSS 5.42 mV (6.09 and 6.78 mV at 1.25 times); header VDD 3.22 mV,
  VSS 3.94 mV;
* hot spots on those maps: virus VDD at (1576, 566) um, 0.49 mV above its
  surroundings, and VSS at (1597, 578) um, 0.45 mV above, both on clock
  buffers; header VDD at (1576, 566) um, 0.43 mV above. These are the spots
  that the trial on ``clean2``'s database foresaw;
* publish, and the hand-off views with all 15 read-back checks.

``release2``: commit d3ce88b
----------------------------

Commit d3ce88b adds the clock spread stage (one box beside the
reciprocal-table SRAM, twelve clock-tree cells padded 20 sites apart) to the
flow of ``release1``. Started at 07:02, beside ``release1``. The closure
stage found one pin over its electrical limit after the four ECO passes and
ran one func round more; every mode then met, func setup +0.380 ns at the
slow corner and hold +0.103 ns at the fast corner. ``signoff run --record``
had passed its ir, rtl and lvs checks, among others, and was in DRC when the
machine was shut down at about 10:47. The run ended there with no verdict;
its build folder and log did not survive, so the figures above are those
read from the log while the run was going, and nothing of it is counted
as signed off.

``release3``: commit c231d29
----------------------------

The flow of ``release2`` (with the clock spread stage), run again from a
clean checkout after the machine's restart, alone on the machine until
12:28. Started at 10:47, finished at 13:10 (``time``: 2 hours 24 minutes).
**SIGNOFF FAIL**, on one check: clocks.

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Straps                     10:49       12 straps, 197 stacks, as in ``release1``
Clock trees, spread        10:51       the same twelve cells of the box moved
Global route and repair    10:58       0 overflow, setup +0.05 ns, hold +0.10 ns, design area
                                       1,354,907 um2
Detailed route             11:21       0 violations
ECO passes                 11:58       func, shift, func again, shift again
Closure                    12:09       one func round for one pin over its electrical limit; then
                                       func setup +0.380 ns slow, hold +0.103 ns fast, 0 pins over
Fill and GDS               12:12
``signoff run --record``   12:51       **SIGNOFF FAIL**: clocks
Own steps                  13:10       all thirteen passed
=========================  ==========  ===========================================================

``signoff run``: 28 checks passed and frozen, rebuilt, levels, faults and
record had nothing to judge. The one that failed:

* clocks: 24 of 27 items. Slew at the typical corner in func, shift and bist:
  167.69 ps at ``u_core.u_capture_input.q_q[8]$_DFF_PN0_/CLK``, against at
  most 150 ps, 1 of 3,956 clock pins over. The register, a capture port
  register, hangs on ``clknet_3_0_0_smp_clk_p2c``, a level-3 net of the
  smp_clk tree driven by ``clkbuf_3_0_0_smp_clk_p2c`` at (812, 1117) um,
  which also feeds five leaf buffers between (390, 856) and (774, 879) um:
  0.151 pF of wire, with the leaf buffers' inputs at 144 to 187 ps. The
  tree builder leaves 32 registers on such inner nets in this flow's
  trees; in ``release1`` the same register stayed under the limit. The fix,
  a buffer of its own for each of them at the tree stage (commit ab5c123),
  is in run ``release5``.

The rest, in figures: setup +0.380 ns slow (func and bist, at
``u_capture_sram3``'s read data), +3.403 typical, +5.079 fast; hold
+0.103 ns fast, +0.199 typical, +0.350 slow; shift setup +22.62 ns
between registers and +19.665 ns to ``out_i[3]``; 0 pins over their
electrical limits; routing 0 violations, opens and shorts in 41,121 nets,
2,795 mm of wire, 280,037 vias; LVS 21 of 21 items, 127,945 instances,
41,581 nets, 70 ports (1,274 s); DRC 0 markers from 863 rules with
density (2,304 s); 72.96 mW; drop VSS 0.387% (4.64 mV), VDD 0.384%
(4.61 mV); cell area 629,328 um2, utilization 50.6%; clock skew figure
0.554 ns, mean core_clk latency 2.204 ns.

Own steps: clock report at the slow corner, core_clk registers 1.859 to
2.423 ns (skew 0.563 ns), smp_clk 1.035 to 1.259 ns, brd_clk 0.908 to
1.067 ns; scan shift 6 chains, 3,956 flops (46 s); four-state (16 s); BIST
eleven SRAMs pass and the stuck cell fails (34 s); activity (424 s) and
drop maps (203 s): virus VDD 4.87 mV, VSS 5.42 mV; hot spots: virus VSS 1
at (1521, 609) um, 0.42 mV above, no other (record Strapping the spot that
the clock spread leaves); the views and all 15 read-back checks.

The two clock-buffer spots of ``release1`` are gone from these maps.

``release4``: commit 72e6807
----------------------------

The flow of ``release3`` with the second strap pass over the spot that
``release3``'s maps kept (``flow/hotspots_spread.txt``, one VSS strap at
x 1521 um). Started at 12:28, beside the end of ``release3`` and, from
13:12, beside ``release5``; finished at 14:44 (``time``: 2 hours 16
minutes). **SIGNOFF PASS**, and all thirteen own steps passed.

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Straps, two passes         12:33       12 straps and 197 stacks, then 1 strap and 21 stacks (13
                                       within 200 um of a bank)
Clock trees, spread        12:35
Global route and repair    12:43       0 overflow, setup +0.06 ns, hold +0.10 ns, design area
                                       1,355,306 um2 (``release3``: +0.05, +0.10, 1,354,907)
Detailed route             13:05       0 violations
ECO passes                 13:43       func, shift, func again, shift again
Closure                    13:44       every mode met on the first reading: func setup +0.402 ns
                                       slow, hold +0.101 ns fast, 0 pins over
Fill and GDS               13:47
``signoff run --record``   14:27       **SIGNOFF PASS**
Own steps                  14:44       all thirteen passed
=========================  ==========  ===========================================================

Sign-off: 29 checks passed, and frozen, rebuilt, levels, faults and record
had nothing to judge.

==========================  ===============================================================
Check                       Figures
==========================  ===============================================================
slack                       60 of 60 items. Func and bist setup +0.402 ns slow (at
                            ``u_capture_sram3``'s read data), +3.387 typical, +5.048 fast.
                            Hold +0.101 ns fast, +0.196 typical, +0.354 slow. Shift setup
                            +22.55 ns into registers and +19.638 ns to ``out_i[3]``, slow.
clocks                      27 of 27 items; clock slew at most 115.65 ps at the typical
                            corner, at ``u_core.u_capture_input.q_q[8]`` again (167.69 in
                            ``release3``, so the figure of that one pin follows its net's
                            routing); skew figure 0.559 ns, mean core_clk latency 2.227 ns
electrical                  0 pins over in any mode or corner
antenna, routing            0 nets over the ratio; 0 violations, opens or shorts in 41,131
                            signal nets; 2,793 mm of wire, 279,842 vias
lvs                         21 of 21 items, 127,945 instances, 41,591 nets, 70 ports,
                            1,283 s
drc                         863 rules with density, 0 markers, 2,355 s
power, ir                   72.99 mW; VSS 0.387% (4.64 mV), VDD 0.384% (4.61 mV)
goals                       die 5,484,964 um2; first response 13,557 cycles
bench, mutants, coverage    17 of 17; 90% and 100%; 98.9% lines, 98.7% branches
==========================  ===============================================================

Own steps: clock report at the slow corner, core_clk registers 1.877 to
2.445 ns (skew 0.568 ns), SRAMs 2.348 to 2.445 ns, smp_clk 1.015 to
1.210 ns, brd_clk 0.912 to 1.076 ns; port registers 0.072 ns (core_clk),
0.192 ns (smp_clk), 0.034 ns (brd_clk); scan shift 6 chains, 3,956 flops
(50 s); four-state (18 s); BIST eleven SRAMs pass and the stuck cell fails
(26 s); activity (385 s) and drop maps (194 s): virus VDD 4.87 mV and VSS
5.42 mV (6.09 and 6.78 mV at 1.25 times), header VDD 3.23 mV and VSS
3.94 mV; **no hot spot on either rail in either window**; the views and all
15 read-back checks.

``release5``: commit ab5c123, the release
-----------------------------------------

The flow of ``release4`` with one change at the clock-tree stage: each
register that the tree builder leaves on an inner tree net (a net that also
feeds clock buffers) gets a ``sg13g2_buf_8`` of its own at its clock pin,
32 registers in this tree. Started at 13:12, beside ``release4`` until
14:44; finished at 15:40 (``time``: 2 hours 28 minutes). **SIGNOFF PASS**,
and all thirteen own steps passed. Commit ab5c123 is tagged v1.0.

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Straps, two passes         13:17       as in ``release4``
Clock trees                13:18       32 registers on inner tree nets given a buffer of their
                                       own; setup +0.07 ns, hold +0.09 ns on placement parasitics
Spread                     13:19       13 clock-tree cells of the box padded apart
Global route and repair    13:27       0 overflow, setup +0.06 ns, hold +0.10 ns, design area
                                       1,355,807 um2
Detailed route             13:49       0 violations
ECO passes                 14:37       func (setup +0.272 ns and hold -0.041 ns before it; 41
                                       SRAM outputs and 1 input buffered, 79 cells, 156 nets),
                                       shift, func again, shift again
Closure                    14:45       func and bist setup -0.324 ns slow (TNS -1.643 ns) after
                                       the four passes; one func round, then setup +0.084 ns,
                                       hold +0.102 ns fast, 0 pins over in every mode
Fill and GDS               14:48
``signoff run --record``   15:24       **SIGNOFF PASS**
Own steps                  15:40       all thirteen passed
=========================  ==========  ===========================================================

Sign-off: 29 checks passed, and frozen, rebuilt, levels, faults and record
had nothing to judge (record wrote its figures to ``runs/signoff.csv``).

==========================  ===============================================================
Check                       Figures
==========================  ===============================================================
slack                       60 of 60 items. Func and bist setup +0.084 ns slow
                            (``u_engine.cap_wdata[1]`` to ``noise_sum[21]``), +3.200
                            typical, +4.925 fast. Hold +0.102 ns fast, +0.196 typical,
                            +0.340 slow in every mode. Shift setup +22.02 ns into
                            registers and +19.675 ns to ``out_i[3]``, slow.
clocks                      27 of 27 items; clock slew at most 30.5 ps at the typical
                            corner (``release4``: 115.7 ps, ``release3``: 167.7 ps, all
                            at registers on inner nets); skew figure 0.422 ns, mean
                            core_clk latency 2.189 ns
electrical                  0 pins over slew, capacitance or fanout in any mode or corner
antenna, routing            0 nets over the ratio; 0 violations, opens or shorts in 41,148
                            signal nets; 2,791 mm of wire, 279,812 vias
lvs                         21 of 21 items, 127,902 instances, 41,608 nets, 70 ports,
                            1,204 s
drc                         863 rules with density, 0 markers, 2,160 s; 1,083 markers
                            inside the kit's pad cells, not counted by the command
power, ir                   73.28 mW; VSS 0.388% (4.66 mV), VDD 0.386% (4.63 mV)
goals                       die 5,484,964 um2; first response 13,557 cycles
bench, mutants, coverage    17 of 17; 90% and 100%; 98.9% lines, 98.7% branches
==========================  ===============================================================

The project's own steps, all passed:

* timing report: every mode met at the slow, typical and fast corners,
  func and bist setup +0.084 ns slow, hold +0.102 ns fast;
* clock report, slow corner, pad included: core_clk registers 1.976 to
  2.403 ns (skew 0.428 ns), SRAMs 2.303 to 2.406 ns; smp_clk 1.106 to
  1.248 ns (0.141 ns); brd_clk 1.033 to 1.075 ns (0.043 ns); port
  registers 0.079 ns (core_clk), 0.120 ns (smp_clk), 0.033 ns (brd_clk);
* floorplan check: cells 630,054 um2, utilization 50.6%; die, macros,
  keep-outs, pad sides, scan chains and routing layers passed;
* pinout: 84 pads, ``doc/pinout.csv`` unchanged;
* scan shift on the final netlist: 6 chains, 3,956 flops, 47 s;
* four-state: no control output unknown after reset, 19 s;
* BIST: eleven SRAMs pass and the planted stuck cell fails, 40 s;
* activity (360 s), drop maps on the extracted wires (183 s): virus VDD
  4.89 mV and VSS 5.43 mV (6.11 and 6.79 mV at 1.25 times), header VDD
  3.24 mV and VSS 3.94 mV;
* hot spots: none on either rail in either window;
* publish, and the hand-off views with all 15 read-back checks.

After the run, ``make routed-picture`` drew ``doc/routed_chip.png`` and
``make power-summary`` wrote ``doc/ir/activity.rst`` from the same final
database (73.5 mW in the virus window). The commit that the maps' tables
name reads ``ab5c123-dirty`` because ``signoff run --record`` had just
written ``runs/signoff.csv`` in that checkout.

Against ``release4``, the buffers at the inner nets' registers took the
core_clk register skew at the slow corner from 0.568 to 0.428 ns: those
registers had been clocked one buffer level early. The closure needed one
func round more, and the func setup slack at the end is +0.084 ns against
+0.402 ns.

``release11``: commit 14d2252, release 1.1
------------------------------------------

``make signoff NUM_CORES=4`` in a fresh clone of commit 14d2252, with
``build`` a link to an empty folder and an empty ``HOME``. It built release
1.0's database, applied the functional ECO and signed off
``signoff/channel_estimator_eco.toml``. Started at 20:32 and finished at
22:44, 2 hours 12 minutes, with the hand-off views of ``eco22``, the
survivor benches and one CI run beside it for part of the time. Release 1.0's final DEF and the ECO's final DEF are equal,
byte for byte, to those that runs in the working build folder had made
(``eco22`` for the ECO).

The ECO's closure took two func passes, and the wire order wrote one net
again::

    closure: round 2 runs a func pass into 5_7_eco_closed_2
    wire_order: 1 of 41827 nets left in pieces by the extractor's wire order
    wire_order: spare_40_tie_net: 62 paths, written sorted
    compare: 0 start cells moved
    SIGNOFF PASS channel_estimator_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --record`` wrote the same 17 figures as ``eco21`` and
``eco22``, so ``runs/signoff.csv`` did not change. All 13 own steps passed:

* timing report: every mode met at the slow, typical and fast corners,
  func and bist setup +0.081 ns slow, hold +0.099 ns in shift fast;
* clock report, slow corner, pad included: core_clk registers 1.976 to
  2.418 ns (skew 0.442 ns), SRAMs 2.302 to 2.409 ns; smp_clk 1.095 to
  1.244 ns (0.149 ns); brd_clk 1.033 to 1.420 ns (0.387 ns); port
  registers 0.077 ns (core_clk), 0.128 ns (smp_clk), 0.169 ns (brd_clk);
* floorplan check: cells 642,049 um2, utilization 51.1%; die, macros,
  keep-outs, pad sides, scan chains and routing layers passed;
* pinout: 84 pads, equal to ``doc/pinout.csv``;
* scan shift on the final netlist: 6 chains, 4,006 flops, 38 s;
* four-state: no control output unknown after reset, 12 s;
* BIST: eleven SRAMs pass and the planted stuck cell fails, 23 s;
* activity (302 s), drop maps on the extracted wires (136 s): virus VDD
  4.92 mV and VSS 5.45 mV, header VDD 3.30 mV and VSS 3.92 mV, all within
  1.6%;
* hot spots: none on either rail in either window;
* publish (``doc/ir/eco/``, copied from that checkout), and the hand-off
  views with all 15 read-back checks.

Against release 1.0 (``release5``), the brd_clk register skew rose from
0.043 to 0.387 ns at the slow corner. The registers at the extremes were not
traced; the ECO's new board-side registers, which hang on leaf buffers of
their own, are the likely cause. Sign-off's ``clocks`` check, which judges
the port registers' spread and the slew, passed.

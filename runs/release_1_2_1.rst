Release 1.2.1 layout runs
=========================

Release 1.2.1 is release 1.2 with four reset and frame-mark faults of the
RTL mended: a queued transform's half held out of header writes, a status
bundle that a core reset can no longer zero under a withdrawn request,
status copies masked in reset, and board-side registers that only ever see
another reset change on a brd_clk edge. It is laid out again from RTL with
release 1.2's flow. Each run below was started with ``make signoff
NUM_CORES=4`` in a fresh clone of its commit, with an empty build folder.

Checks before layout
--------------------

On the mended RTL the locked bench passed all 17 items (twelve runs), with
the first response at 13,565 cycles against 13,557 before, since the output
FIFO's write pointer now crosses in three stages. Mutants: 26 of 30 and 19
of 20 caught, coverage 98.95% lines and 97.73% branches (``signoff run
--only lock,design,bench,mutants,coverage``). On the placed database the
crossings check passed once its reset entry no longer named the board
reset's ``reset_sync`` output, which stays in brd_clk now.

The four-state simulation of the placed netlist first failed::

    four_state_tb: FAIL, STATUS reads 0000000X, not locked and running
    four_state_tb: FAIL, out_valid unknown in 3730 of 3970 samples

The hand-over request has no reset, and the synchronizer that withdraws it
was held by the board reset, so the core took an unknown command after
power-up. With that synchronizer left without a reset (commit e48f0d8) the
four-state, scan and BIST simulations of the placed netlist passed.

release13: the mended RTL
-------------------------

Commit e48f0d8, 23:01 to about 01:05. ``signoff run --record`` gave::

    SIGNOFF FAIL channel_estimator_lp (not signed off): 27 passed; failed: parasitics, clocks

* parasitics: ``spare_36_tie_net`` and ``spare_45_tie_net`` had partial
  parasitics at every corner. The extractor joins a net's paths in the
  order that the router wrote them, and for these two nets that order left
  pieces, as on release 1.1's ``spare_40_tie_net``. The hand-off views'
  read-back failed for the same two nets.
* clocks: ``spare_1_10_sdfrbpq_1/CLK`` read 188.93 ps at the typical corner
  (limit 150 ps), 2 of 4,008 pins over. Three spare flops and three SRAM
  read registers shared one core_clk leaf at (807, 1047) um, and the spares
  stood 350 to 600 um from it.

Everything else passed: setup +0.219 ns, hold +0.080 ns, 47.79 mW, 37,729
cells. The clock report read core_clk 0.199 ns (met), smp_clk 0.180 ns and
brd_clk 0.154 ns (both missed). The hot-spot finder found 7 spots in the
power-virus window and 5 in the header window, the largest 1.0 mV above its
surroundings at (821, 1542) um on VDD.

Fixes (commit 87da3c1): the first clock pass moves a register more than
300 um from its leaf to the nearest leaf of the same tree with room, or
gives it a sibling leaf beside it, on the same input net. On release13's
routed database it moved 1 register and made 6 sibling leaves, with the
core_clk target unchanged at 2.858 ns, and rerouted with no violation. A
buffer beside each register instead raised the target to 2.968 ns, since
the balance then delays every other branch to it. ``flow/wire_order.py``,
release 1.1's fix, now runs after the finish stage: on release13's final
database it wrote both nets' paths again in sorted order, and ``signoff run
--only parasitics`` passed. On a copy split by ``tests/cases/split_wire.py``
it exits 1 (``u_core.u_ring.u_command_clock_gate.enable: 2 paths, no order
joins them``).

Trial: fitting smp_clk and brd_clk by size
------------------------------------------

On a copy of release13's database after the second clock pass, a third pass
sized the smp_clk and brd_clk tree buffers in closed loop: each buffer whose
sinks all arrive early goes one size smaller, and each whose sinks are all
late and that drives the latest registers one size larger, each swap timed
at once, since sizes leave the extracted wires as they were. It was not put
into the flow. The session's own figures were better than the extraction
after legalization and rerouting showed:

=============================  ===============  ===============
Register spread, slow corner   smp_clk (ns)     brd_clk (ns)
=============================  ===============  ===============
After the second clock pass    0.190            0.156
Leaves only, in the session    0.133            0.106
Leaves only, extracted         0.129            0.108
All tree buffers, session      0.098            0.056
All tree buffers, extracted    0.118            0.100
=============================  ===============  ===============

The early leaves stop at ``sg13g2_buf_2`` or ``sg13g2_buf_1`` on the slew
bar of 0.19 ns, and the cells that legalization moved lengthened the
latest branches. The patch of the trial is ``runs/clock_fit.patch``
(against commit c90028a).

release14: the release build
----------------------------

Commit 87da3c1, ``make signoff NUM_CORES=4`` in a fresh clone with an empty
build folder, 00:54 to 02:57 (2 hours 3 minutes), beside other builds. The
first clock pass moved 1 register and made 6 sibling leaves, as on
release13's database, and ``wire_order.py`` wrote ``spare_36_tie_net`` and
``spare_45_tie_net`` again in sorted order. ``signoff run --record`` gave::

    SIGNOFF PASS channel_estimator_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure (sign-off)               release14           release12b
==============================  ==================  ==================
``power_mw``                    47.92 mW            47.10 mW
Clock power (sign-off's split)  11.00 mW            10.32 mW
Setup slack                     +0.212 ns (slow)    +0.239 ns
Hold slack                      +0.077 ns (fast)    +0.100 ns
Clock-pin slew, typical         126.6 ps            140.3 ps
Clock skew (sign-off's figure)  1.062 ns            0.159 ns
Clock latency (mean, slow)      2.630 ns            2.507 ns
Static IR drop                  0.29% (3.46 mV)     0.25% (3.03 mV)
Mutants                         26 of 30, 19 of 20  26 of 30, 19 of 20
Coverage                        98.96%, 97.74%      98.9%, 97.7%
Synthesized cells               37,729              37,721
First response (bench)          13,565 cycles       13,557 cycles
==============================  ==================  ==================

Of the 14 own steps, 13 passed: timing of every mode at three corners
(func and bist slow setup +0.212 ns, fast hold +0.077 ns), floorplan check,
pinout, scan shift (6 chains, 4,008 flops), four-state, BIST, activity,
power summary (47.9 mW virus, 16.9 mW header), drop maps (worst 3.74 mV on
VSS), hot spots (13 listed), publishing, and the hand-off views with all 15
read-back checks. The clock report failed::

    FAIL core_clk register skew 1.041 ns over 0.250 ns
    FAIL smp_clk register skew 0.190 ns over 0.100 ns
    FAIL brd_clk register skew 0.154 ns over 0.100 ns

The six latest core_clk registers are those that the first clock pass
reconnected: ``spare_13_10``, ``spare_1_10`` and ``spare_9_10`` at 3.62 to
3.67 ns, ``u_bank0.read_q`` at 3.58 ns on sibling leaves, and
``u_capture_sram0.read_q`` and ``u_capture_sram2.read_q`` at 3.27 ns on
their old leaf, against a mean of 2.69 ns. The leaf's input net is driven by
a balance cell, an ``sg13g2_buf_2``, which now also drives the sibling
leaves up to 600 um away, so both the old leaf and its siblings arrive late.
Sign-off's clock check, which holds the slew and the port registers, and
every slack passed. A sibling leaf needs a driver of the tree's own size,
or the register a place near its leaf; neither was tried in this session.

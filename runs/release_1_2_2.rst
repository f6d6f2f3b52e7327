Release 1.2.2 layout runs
=========================

Release 1.2.2 is release 1.2.1 with one ring fault mended and the layout
faults of run release14 fixed in the flow. A board reset whose pad fell
while the host was shifting made the ring execute the half-shifted register
at the next brd_clk edge and hand it to the core. The ring now requests a
write's hand-over two brd_clk edges after it executes, and the board reset,
which reaches the ring at the second edge after the pad, clears it in
between. Each run below was started with ``make signoff NUM_CORES=4`` in a
fresh clone of its commit, with an empty build folder, unless it says
otherwise.

Checks before layout
--------------------

On the mended RTL (commit 62bf401) the locked bench passed all 17 items
(twelve runs) with the first response at 13,565 cycles, as before. Mutants
caught 26 of 30 and 19 of 20, and coverage passed (``signoff run --only
bench,coverage,mutants``). The new bench ``tb_ring_cut_shift`` fails 36 of
1,200 cuts in each run on commit 8de1cfe, and on 62bf401 passes its two runs
with the ring's reset at the second edge. Its third run, with the reset one
edge late, still fails 36 cuts (``tb/pending``). A first version that waited
three edges failed the locked bench's ``board_reset`` test, which pulses the
pad 1 ns after a write's executing edge and requires the write::

    BENCH FAIL board_reset: CONFIG after a board reset 1 ns into a hand-over
    reads 00010800, expected 00010808

The proofs ``ring_handover``, ``ring_snapshot``, ``ring_mirror`` and
``board_reset_window`` pass with the request's new source, and the new
snapshot invariant (no write waits while a copy is awaited) fails on a copy
whose wait takes every executed write. ``run_survivors.py`` caught 6 of 6
and ``run_late_gates.py`` 19 of 19.

Trial: the clock passes on release14's database
-----------------------------------------------

The first clock pass of release14 put each far register's own leaf buffer
beside the register. The balance cell that drives the leaf, an
``sg13g2_buf_2``, then drove 20 loads over up to 600 um, with an edge of
1.0 ns at the slow corner, and the leaf and its siblings arrived 0.6 to
1.1 ns late. On a copy of release14's routed database the passes were run
again with the sibling buffer beside the leaf buffer (commit b4fbbe7). The
second pass then gave the same registers a second sibling, since their new
leaves stand far from them, and commit fc967d6 leaves such leaves alone.
Register spread at the slow corner, from each stage's extraction
(``scripts/register_arrivals.tcl``; release14's row from its clock report):

=====================================  ==========  ==========  ==========
Stage                                  core_clk    smp_clk     brd_clk
=====================================  ==========  ==========  ==========
release14, final                       1.041 ns    0.190 ns    0.154 ns
Second clock pass                      0.178 ns    0.235 ns    0.156 ns
First size fit                         0.178 ns    0.157 ns    0.100 ns
Second size fit, on the first's        0.178 ns    0.138 ns    0.063 ns
extraction
=====================================  ==========  ==========  ==========

The first fit read 0.108 ns for smp_clk in its session, and rerouting the
resized cells' nets moved some leaves by up to 0.05 ns. A second fit on
that extraction agreed with its session. The flow now runs both (commit
f497083). Release 1.2.1's trial patch ``runs/clock_fit.patch`` (against
commit c90028a) is the first of them.

t1: the trial build
-------------------

Commit b4fbbe7, with ``flow/eco.tcl`` of commit fc967d6 taken in before its
second clock pass, 03:56 to 05:44. It ran one size fit. Its closure stage
stopped after three rounds::

    shift  slow  setup  19.251 ns (TNS    0.000)  hold   0.220 ns (TNS    0.000)  electrical 1 pins over

``fanout13273``, an ``sg13g2_buf_1`` in scan enable's fanout with six
antenna diodes on its net, drove 0.31 pF against its 0.30 pF limit. Scan
enable is constant in func mode, so the func pass never repairs that net,
and the shift pass repairs only hold. The shift pass now sizes up the
drivers of pins over their slew or capacitance limit (commit b2c241d): on
t1's second closure database it sized that buffer up, and every mode read
0 pins over at both corners.

On that second closure database the registers spread 0.163 ns (core_clk),
0.093 ns (smp_clk) and 0.070 ns (brd_clk) at the slow corner. Three spare
flops and bank 0's read register still hung 500 to 990 um from their leaf,
at 0.271 ns of clock-pin slew at the slow corner, because the router had
put ten antenna diodes on that leaf and the first clock pass took it for an
inner net. Commit f232b71 counts the diodes out: on t1's routed database the
pass then moved 2 registers and made 8 sibling leaves, and the farthest
spare read 0.152 ns.

The power-virus drop maps of that database, made from a copy of it, showed
two spots of the power-virus window, 0.83 mV at (813, 1089) um on VDD and
0.45 mV at (984, 1054) um on VSS, and one header spot of 0.41 mV at
(1657, 824) um on VDD that lies apart from them. They are the fifth strap
pass's list, ``flow/hotspots_1_2_2.txt`` (commit d07f36e). The VDD spot lay
in the gap between two straps of earlier passes at one x, where the strap
pass found no room, and a strap may now extend one of its own net there.

release15: the fallback build
-----------------------------

Commit f497083, 05:00 to about 07:35, with ``flow/eco.tcl`` of commit
b2c241d taken in before its func pass, so that its shift passes sized the
drivers over their limits. It had four strap passes and the first clock
pass of t1, which left the far spare flops on their leaf. Its closure stage
passed in its first round. ``signoff run --record`` gave::

    SIGNOFF FAIL channel_estimator_lp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

    fail slew/func/typ_1p20V_25C: 212.96 ps (at most 150), spare_1_10_sdfrbpq_1/CLK; 3 of 4010 pins over

as t1 had shown, at 47.33 mW, setup +0.192 ns and hold +0.100 ns. Its
registers spread 0.164 ns (core_clk), 0.085 ns (smp_clk) and 0.074 ns
(brd_clk) at the slow corner on the closure database
(``scripts/register_arrivals.tcl``).

release16: the release build
----------------------------

Commit d07f36e, 06:02 to 08:16 (2 hours 14 minutes), with ``flow/eco.tcl`` of commit
f232b71 (antenna diodes on a leaf) taken in while it synthesized, before
any stage that reads it. The first clock pass moved 2 registers and gave 8
their own leaves beside the leaf buffers, with 1 left, and the closure
stage passed in its first round. The ECO passes left core_clk at 0.292 ns:
``spare_1_10`` behind a delay cell of the first pass, an
``sg13g2_dlygate4sd1_1``, read 2.740 ns against the first pass's target of
2.634 ns, three registers behind a lone leaf 2.69 ns, and the output FIFO's
leaf 2.448 ns. On the first pass's extraction ``spare_1_10`` read 2.674 ns,
0.040 ns after the target, so the second pass kept the delay cell and sized
the register's leaf buffer up from ``sg13g2_buf_8`` to ``sg13g2_buf_16``.
The larger input loaded the delay cell, and the register read 2.722 ns on
the second pass's extraction. smp_clk read 0.070 ns and brd_clk 0.057 ns.

``signoff run --record`` gave::

    SIGNOFF PASS channel_estimator_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure (sign-off)               release16           release14
==============================  ==================  ==================
``power_mw``                    47.34 mW            47.92 mW
Clock power (sign-off's split)  10.47 mW            11.00 mW
Setup slack                     +0.407 ns (slow)    +0.212 ns (slow)
Hold slack                      +0.076 ns (fast)    +0.077 ns (fast)
Clock-pin slew, typical         145.3 ps            126.6 ps
Clock skew (sign-off's figure)  0.278 ns            1.062 ns
Static IR drop                  0.26% (3.06 mV)     0.29% (3.46 mV)
Mutants                         26 of 30, 19 of 20  26 of 30, 19 of 20
Coverage                        98.96%, 97.75%      98.96%, 97.74%
Synthesized cells               37,799              37,729
First response (bench)          13,565 cycles       13,565 cycles
==============================  ==================  ==================

Of the 14 own steps, 13 passed: timing of every mode at three corners,
floorplan check, pinout, scan shift (six chains of 875, 875, 875, 872, 240
and 273 flops), four-state, BIST, activity, power summary (47.4 mW virus,
16.9 mW header), drop maps (worst 3.25 mV on VSS in the power-virus window),
hot spots (none in either window), publishing, and the hand-off views with
all 15 read-back checks. The clock report failed on core_clk alone::

    core_clk  registers    3497    2.394    2.489    2.677    0.282     0.178
    smp_clk   registers     240    1.197    1.245    1.270    0.073     0.144
    brd_clk   registers     273    1.316    1.352    1.380    0.064     0.176
    FAIL core_clk register skew 0.282 ns over 0.250 ns

release16b: a third clock pass on release16's databases
-------------------------------------------------------

Commit ae299a1 added a third clock pass with the first pass's targets before
the closure stage. A fresh clone of it, whose build folder held release16's
databases up to its last ECO pass (the content stamps took them as they
were), ran ``make signoff NUM_CORES=4`` from 07:36. The pass made one delay
cell smaller and added two, and the closure passed in its first round.
On the closure database the registers spread 0.196 ns (core_clk), 0.070 ns
(smp_clk) and 0.056 ns (brd_clk). Sign-off failed on the clock-pin slew of
one register, 230 um from the buffer of a leaf with 13 loads::

    SIGNOFF FAIL channel_estimator_lp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

    fail slew/func/typ_1p20V_25C: 155.28 ps (at most 150), u_core.u_capture_sram0.read_q$_DFF_P_/CLK; 1 of 4010 pins over

The same pin read 0.195 ns at the slow corner in release16 and 0.210 ns
here. The pass was taken out of the flow again, and its rule is kept as
``runs/clock_trim.patch`` (against commit c4bfbee). Release 1.2.2 is
release16, with the core_clk target open.

Not run
-------

No build ran from a clean clone of f232b71 itself: release16 started at
d07f36e and took f232b71's ``flow/eco.tcl`` before any stage that reads it.
No build has the fixed first clock pass and the third pass together with a
slew bar that holds the typical corner, and the ring's proofs were not run
with ``core_clk`` ten times as fast as ``brd_clk``.

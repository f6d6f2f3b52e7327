Release 1.2.3 layout runs
=========================

Release 1.2.3 is release 1.2.2 with the core_clk skew target met. The RTL is
that of release 1.2.2 (commit 62bf401); only the flow changed. Run
release16 had left core_clk at 0.282 ns against 0.25 ns: a spare flop on a
far sibling leaf sat behind a delay cell of the first clock pass, and the
output FIFO's leaf was the earliest. A third clock pass before the closure
(run release16b) read 0.196 ns but broke sign-off's clock-pin slew on
``u_core.u_capture_sram0.read_q`` (155.28 ps at the typical corner).

Cause of the slow clock pin
---------------------------

``scripts/register_arrivals.tcl`` and a slew probe on release16's databases
(OpenROAD, slow corner, each stage's own extraction) read the pin at 0.163 ns
on the routed database, 0.160 ns after the first clock pass, 0.193 ns after
the second and 0.195 ns at the closure. Its leaf, ``clkbuf_5_0_0``, had
driven four far registers (three spare flops and bank 0's read register)
before the first pass moved them, and kept the ten antenna diodes that the
router had put along the old wire to them. Routed again, the leaf's wire
still ran out to every diode: 0.25 pF and 1.7 kOhm in the extraction, for
two registers 166 and 215 um from the buffer.

Flow changes
------------

* Commit 012bfe2: the first clock pass destroys the antenna diodes of every
  leaf that gave up a register and routes the leaf again; the antenna repair
  after routing adds what the new wire needs. The third clock pass of
  ``runs/clock_trim.patch`` goes into the flow (stage ``5_6_1_clock``).
* Commit ea67180: repair_antennas names its first diode after the lowest free
  ``ANTENNA_`` index and counts on without looking again, so the gap that
  the removal left made it create an existing name and crash
  (``dbInst::getBBox`` in ``setDiodeLoc``, func pass of the first rel17t).
  The highest-numbered diodes now take the free names.
* Commit d98d9af (taken back by bfb2bf3): a floor on the earliest register in
  the size fit's slow step. Run rel18 shows why it went.
* Commit e7213e4: the rule for the final DEF and netlist gets a recipe. Without
  one, make kept the DEF's old date, and a build folder that held an earlier
  GDS streamed the new GDS only after sign-off had read the old one. A
  three-rule makefile shows it: with the DEF rule empty, a newer database
  left the GDS as it was; with the recipe, the GDS was made again.

Runs
----

rel17t, first start (commit 012bfe2), 10:20: a fresh clone whose build
folder held release16's databases; the content stamps took every stage up to
the routed database, and the run began at the first clock pass. That pass
took 10 diodes off 3 leaves; the func pass crashed in ``repair_antennas``
(segmentation fault, ``setDiodeLoc``). A clean build of the same commit,
started beside it, was stopped.

rel17t (commit ea67180), 10:42 to 12:26: the same procedure. The first pass
took 10 diodes off 3 leaves and renamed 10. The read registers' clock pins
read 0.067 and 0.066 ns of slew after the first pass and 0.103 ns after the
second. On the third pass's extraction the registers spread 0.209 ns
(core_clk), 0.102 ns (smp_clk) and 0.056 ns (brd_clk). Sign-off failed
lvs and drc, and only on the GDS read-back (4,991 database shapes and 460
cells not in the GDS), because the GDS was release16's (commit e7213e4);
its 27 other checks passed, among them clocks (27 of 27). Of the own steps,
13 of 14 passed: the clock report passed with core_clk 0.200 ns, smp_clk
0.098 ns and brd_clk 0.065 ns, and the hot-spot step found none.

rel18t (commit d98d9af), 12:07 to 13:42: the same procedure. The change of
``flow/balance.tcl``, which the tree stage also reads, made the run start at
the tree stage, so it ran as a full layout from the placed database. Its
sign-off read a stale GDS as rel17t's did. Clock report: smp_clk 0.101 ns
and brd_clk 0.123 ns over their 0.10 ns.

rel18 (commit d98d9af), 12:07 to 14:05, ``make signoff NUM_CORES=4`` in a
fresh clone with an empty build folder: **SIGNOFF PASS** (29 passed; not
applicable frozen, rebuilt, levels, faults, record), 47.31 mW, setup +0.396
ns, hold +0.087 ns, clock slew 115.2 ps, sign-off skew figure 0.199 ns, IR
drop 0.25% (3.06 mV). Own steps 13 of 14: the clock report failed on smp_clk
0.101 ns and brd_clk 0.123 ns, with core_clk at 0.200 ns. The fit's floor
kept its slow step from raising brd_clk's early subtrees, since nearly every
smaller buffer lightens a net with other registers below it: the first fit
took brd_clk from 1.273 to 1.418 ns only to 1.286 to 1.413 ns (rel17t: 1.332
to 1.404 ns). Commit bfb2bf3 took the floor back.

rel17t, sign-off again (commit bfb2bf3), 14:28 to 15:33: the clone was
brought to bfb2bf3, whose flow equals ea67180's but for the DEF rule, and
release16's GDS was deleted; ``make signoff NUM_CORES=4`` streamed the GDS
from rel17t's final database and ran every check. ``signoff run --record``
gave::

    SIGNOFF PASS channel_estimator_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure (sign-off)               rel17t              release16
==============================  ==================  ==================
``power_mw``                    47.27 mW            47.34 mW
Clock power (sign-off's split)  10.40 mW            10.47 mW
Setup slack                     +0.393 ns (slow)    +0.407 ns (slow)
Hold slack                      +0.076 ns (shift,   +0.076 ns (shift,
                                fast)               fast)
Clock-pin slew                  117.9 ps            145.3 ps
Clock skew (sign-off's figure)  0.199 ns            0.278 ns
Static IR drop                  0.25% (3.05 mV)     0.26% (3.06 mV)
Cell area                       604,837 um2         605,111 um2
==============================  ==================  ==================

All 14 own steps passed: timing of every mode at three corners, the clock
report, floorplan check, pinout, scan shift (six chains, 4,010 flops),
four-state, BIST, activity, power summary (47.3 mW virus, 16.8 mW header),
drop maps (worst 3.24 mV on VSS in the power-virus window), hot spots (none
in either window), publishing, and the hand-off views with all 15 read-back
checks. The clock report::

    core_clk  registers    3497    2.394    2.489    2.594    0.200     0.167
    smp_clk   registers     240    1.180    1.235    1.277    0.098     0.172
    brd_clk   registers     273    1.316    1.352    1.380    0.065     0.176

rel19 (commit bfb2bf3), from 14:28: ``make signoff NUM_CORES=4`` in a fresh
clone with an empty build folder. The session stop ended it in detailed
routing (track assignment of the first route); it gave no figures.

Clean builds
------------

rel20 (commit 9d58387, flow of bfb2bf3), 16:25 to 18:53, and rel21 (commit
711b3bb, the same flow and RTL), 16:39 to 19:06, ran ``make signoff
NUM_CORES=4`` side by side, each in a fresh clone with an empty build folder,
from synthesis on. Both gave SIGNOFF PASS with 29 checks passed and all 14
own steps passed, with figures equal to rel17t's to the last digit: 47.27 mW,
setup +0.393 ns (func and bist, slow), hold +0.076 ns (shift, fast), clock
skew 0.199 ns, clock slew 117.9 ps, IR drop 0.25% (3.05 mV), cell area
604,837 um2, the same clock report, no hot spot in either window, and a
routed picture equal byte for byte. The closure stage met every mode in its
first round, after the third clock pass. rel21 is the release build: its
drop maps and activity tables are in ``doc/ir``.

``make reset-window`` on rel21's and rel20's final databases gave the board
reset synchronizer's aperture at 1.961 to 1.185 ns before the brd_clk edge
at the slow corner and 1.062 to 0.578 ns at the fast corner, as on rel17t.

Open
----

The size fit still lets a smaller buffer make other registers earlier; the
release's smp_clk spread (0.098 ns) has 2 ps of room.

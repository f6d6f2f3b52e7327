Full sign-off runs
==================

Three runs of ``make signoff`` decided the state of the chip. ``clean3`` is
the one that signs it off from a clean checkout; ``clean`` and ``clean2``
built the same final database in two parts.

``clean``: from a clean checkout
--------------------------------

A fresh clone of the repository, with ``build`` a link to an empty folder,
ran ``make signoff`` from synthesis to the end. It started at commit 00f9c97.
Before its first ECO pass began, the clone was fast-forwarded to 0897494,
whose changes touch only ``flow/eco.tcl``, documents and the sign-off
target's later steps; make had read its recipes at the start, so the views
step of the later target did not run. Its stages before the ECO read the
same files in both commits.

=========================  ==========  ===========================================================
Stage                      Time        Result
=========================  ==========  ===========================================================
Synthesis to placement     about 20    placement WNS -0.07 ns (slow corner at 1.12 times wire
                           minutes     capacitance), 47.1% of the core
Clock tree                 3 minutes   setup +0.07 ns, hold +0.08 ns
Global route and repair    25 minutes  0 overflow, setup +0.05 ns, hold +0.04 ns
Detailed route             36 minutes  0 violations, two antenna rounds
ECO, func                  17 minutes  41 SRAM output and 1 input buffers at the pin, 182 nets
                                       rerouted, 0 violations
ECO, shift                 23 minutes  hold -1.774 ns before, 13 cells, 58 nets, 0 violations
ECO, func again            8 minutes   setup -0.035 ns before, 1 cell sized, 3 cells added
Fill and GDS               about 8     seal ring and metal fill
                           minutes
``signoff run --record``   about 90    see below
                           minutes
=========================  ==========  ===========================================================

``signoff run`` gave SIGNOFF FAIL: 26 checks passed; slack was open on one
endpoint, ``smp_i[3]`` to ``u_output_fifo.storage_q[169]/SCD``, -0.021 ns of
shift-mode hold at the fast corner; and drc, electrical and record failed
only because their rows in ``signoff/pending`` had nothing left under them.
Every other check passed: lock, design, size, structure, placement, antenna,
bench, grid, crossings, equiv, parasitics, corners, macros, coverage, clocks,
constrained, sdc, exceptions, routing, mutants, gatesim, power (72.97 mW),
IR (VSS 0.388%, VDD 0.387%), rtl, LVS and goals (die 5,484,964 um2). DRC
found nothing in the GDS. The project's own steps after it all passed:
the flow's timing report (equal to sign-off's, ``runs/timer_correlation.rst``),
the clock report, the floorplan check (50.6%), the pinout, the scan shift,
four-state and BIST simulations, and the power and drop maps.

``clean2``: the fourth ECO pass
-------------------------------

Commit feb6151 adds a fourth ECO pass (shift mode again) and clears the
pending list. A fresh clone at feb6151, whose build folder held only the
synthesized netlist, the seal ring and ``5_5_eco_final.odb`` of ``clean``,
ran ``make signoff -o build/route/5_5_eco_final.odb``. Make therefore ran
the extraction of that database, the fourth pass, fill, GDS and
``signoff run --record``. The target's next step, the timing report, calls
make again without ``-o``, and that make began to rebuild the earlier stages
from the synthesized netlist. It was stopped at global routing, before it
reached any database that the run had signed off (their files kept their
times and sizes), and the target's remaining steps were then run one by one
with the same commands, and with ``-o`` given for the final databases. In
a clean checkout the steps' own makes find everything built and rebuild
nothing, as in ``clean``.

The fourth pass read -0.021 ns of shift-mode hold before its repair, the
same figure as sign-off's on ``clean``, added 3 cells on that scan input and
rerouted 7 nets with no violation (18 minutes).

``signoff run --record`` gave **SIGNOFF PASS**: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge (record
wrote its 17 figures to ``runs/signoff.csv``). From its report:

==========================  ===============================================================
Check                       Figures
==========================  ===============================================================
slack                       60 of 60 items. Func and bist setup +0.063 ns slow, +3.270
                            typical, +5.041 fast. Hold +0.100 ns fast, +0.194 typical,
                            +0.326 slow in every mode. Shift setup +19.67 ns slow.
electrical                  0 pins over slew, capacitance or fanout in any mode or corner
antenna, routing            0 nets over the ratio; 0 violations, opens or shorts in 41,149
                            signal nets; 2,789 mm of wire, 279,965 vias
lvs                         21 of 21 items, 2,527 s
drc                         863 rules with density, 0 markers, 4,585 s; 1,083 markers inside
                            the kit's pad cells, where the bond pad meets its I/O cell, are
                            not counted by the command
power, ir                   72.98 mW; VSS 0.388%, VDD 0.387% (4.65 mV each)
clocks                      27 of 27 items; core_clk skew figure 0.565 ns, mean latency
                            2.202 ns
goals                       die 5,484,964 um2 (at most 5,484,964); first response 13,557
                            cycles (at most 16,144)
bench, mutants, coverage    17 of 17; 90% and 100%; 98.9% lines, 98.7% branches
==========================  ===============================================================

The project's own steps then passed on the signed-off database: the flow's
timing report (func setup +0.063 ns slow, hold +0.100 ns fast in every
mode, each equal to sign-off's to the picosecond), the clock report (the
same figures as ``clean``, ``runs/clock_skew.rst``), the floorplan check
(50.6%), the pinout (unchanged), the scan shift (6 chains, 3,956 flops),
four-state and BIST simulations (``doc/verification.rst``), and the power
and drop maps. The hand-off views ran last and passed all 15 read-back
checks.

``clean3``: one run from a clean checkout
-----------------------------------------

A fresh clone at commit e1b92b0, with ``build`` a link to an empty folder,
ran ``make signoff`` from synthesis to the end, with nothing run by hand. It
started at 00:22 and shared the machine with run ``release`` and the strap
trial for most of its time.

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Synthesis to placement     00:32       ``3_place.odb`` equal to ``clean``'s by checksum
Clock tree                 00:34
Global route and repair    00:51       0 overflow, setup +0.05 ns, hold +0.04 ns
Detailed route             01:35       0 router violations, two antenna rounds
Four ECO passes            02:48       as in ``clean`` and ``clean2``
Fill and GDS               02:53
``signoff run --record``   04:20       **SIGNOFF PASS**, DRC 5,059 s of it
Own steps                  04:50       all passed, see below
=========================  ==========  ===========================================================

The final database, ``6_final.odb``, and the netlist are bit for bit those
of ``clean2`` (same MD5), and ``signoff run --record`` wrote the same 17
figures to ``runs/signoff.csv``, which is therefore unchanged. The GDS
differs only in its file (the stream carries its own date). Sign-off: 29
checks passed, and frozen, rebuilt, levels, faults and record had nothing to
judge. Its figures are those of ``clean2`` in the table above: setup
+0.063 ns slow, hold +0.100 ns fast in every mode, 0 pins over their
electrical limits, 0 antenna nets, 0 routing violations, LVS 21 of 21, DRC 0
markers from 863 rules with density, 72.98 mW, VSS 0.388% and VDD 0.387%,
core_clk skew 0.565 ns, die 5,484,964 um2, first response 13,557 cycles,
mutants 90% and 100%, coverage 98.9% and 98.7%.

The project's own steps: all twelve passed: the flow's timing report (func and bist setup
+0.063 ns slow, hold +0.100 ns fast in every mode, equal to sign-off's), the
clock report (core_clk registers 1.868 to 2.441 ns, skew 0.573 ns at the slow
corner), the floorplan check (utilization 50.6%), the pinout (``doc/pinout.csv``
unchanged), the scan shift (6 chains, 3,956 flops, 110 s), four-state (54 s)
and BIST (eleven SRAMs pass, a stuck cell fails, 138 s) simulations on the
final netlist, the activity, the drop maps (drawn at that commit with
placement estimates of the wires: VSS 5.20 mV), their publication, and the
hand-off views with all 15 read-back checks. The whole run took 4 hours
28 minutes (``time``: 268 minutes), with run ``release`` and the strap
trial beside it.

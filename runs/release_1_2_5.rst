Release 1.2.5 layout runs
=========================

Release 1.2.5 is release 1.2.4 laid out once more for three faults that
sign-off does not report: two SRAM inputs over the antenna ratio that may
stand, smp_clk's register skew over its target, and the own drop maps, which
stopped on their feed-point check. The RTL is unchanged (commit 62bf401).

What release 1.2.4 left
-----------------------

All figures below were read on run ``relB``'s databases (release 1.2.4,
commit 4527950 with ``BLOCK_DIODES=pads``).

Antennas
~~~~~~~~

``check_antennas -net -verbose`` on ``6_final.odb`` read 170.47 on Metal2
for the net of ``u_core.u_bank1.u_macro/A_BIST_ADDR[5]``, where the strict
deck had read 239.7. The SRAM LEF gives that pin 13.66 um2 of Metal2 of its
own over 0.20085 um2 of gate, a ratio of 68.0: the checker leaves the SRAM's
own wire out. The same on every one of the 1,744 nets into an SRAM input,
with each pin's own ratio added to the checker's worst cumulative ratio:

=========================  ======
Total ratio over           Inputs
=========================  ======
130                        62
150                        34
180                        15
200                        6
220                        2
=========================  ======

The two over 220 are the strict deck's two (238.5 and 229.4 here, 239.7 and
230.7 in the deck, which reads about 1.2 more on each net).

smp_clk skew
~~~~~~~~~~~~

The smp_clk leaves of the final database sit within 2 ps each. The earliest
registers hang on single-register buffers that are already
``sg13g2_buf_1``, and the latest (1.306 to 1.316 ns at the slow corner) on
five ``sg13g2_buf_4`` leaves under one ``sg13g2_buf_16``, itself behind a
``sg13g2_buf_2`` delay cell. The fit passes size one buffer at a time and
keep a swap only where no register gets earlier than the earliest or later
than the latest; sizing any one of the five leaves up makes its siblings
later, so none moved. In session the second fit pass read 1.250 to 1.349 ns
(0.099 ns), and the clock report 0.103 ns on the final database.

Drop maps
~~~~~~~~~

``write_pg_spice`` after the solve shows where the solver feeds each rail:
for the south VDD point at (1009.0, 330.04) um the sources are
``Node_TopMetal2_1004000_329415`` and ``Node_TopMetal2_1014000_329415``,
the two edges of the 10 um square across the ring, on the ring's centre
line. Every point takes two nodes so, and ``ir.sh``'s count of one node a
point failed.

Flow changes
------------

* ``flow/sram_antenna_lef.py`` writes each SRAM's LEF to ``build/flow/lef``
  with every input pin's gate area scaled by (200 - r) / 200, r the pin's
  own cumulative ratio (up to 72.0, on ``A_ADDR[3]``). Synthesis reads the
  copies, so every stage's database carries them, and the router's antenna
  repair covers each SRAM input. Sign-off's ``macros`` check passes on a
  database with them (15 of 15 on the CI clone's placement).
* ``flow/balance.tcl``: the fit's last step sizes a buffer over the latest
  registers one size up, or one over the earliest one size down, and keeps
  the swap where the clock's register spread narrows by more than 1 ps. On
  run ``relB``'s second clock pass (``5_2_2_clock``) it took smp_clk from
  1.162 to 1.346 ns to 1.260 to 1.337 ns in session (0.077 ns) and brd_clk
  to 0.047 ns, in 40 s; on the final database it found only 1 ps.
* ``flow/power/feed_check.py``, run by ``ir.sh`` on each rail and window,
  reads the written network's sources: every feed point must own a source
  node on its layer inside its square, every source node must lie in a
  square of its own net, and the count must equal the solver's. On run
  ``relB``'s database both windows were solved with two nodes at each of
  the ten points; no hot spot on either rail in either window. Its twelve
  cases (``tests/cases/feed``) run in ``make unit-tests``, which passed in
  full on commit 13f731c's tree.

Runs
----

``relC``: ``make signoff NUM_CORES=4`` on commit e99128a, stopped in
placement, since the next commit changed only the drop maps' scripts and
its run ``relD`` lays out the same chip.

``relD``: ``make signoff NUM_CORES=4`` in a fresh clone of commit 13f731c
with an empty build folder, 02:23 to 05:10 (2 hours 47 minutes; GDS at
04:10), beside other work on the machine. ``make`` exited 0.

* Global route as in run ``relB`` (setup 0.00 ns, no overflow, 31 pad
  diodes). Detailed route: 304 nets over the ratio after the first pass
  (297 in run ``relB``), 478 diodes, then 7 and 0; the func ECO pass needed
  three antenna rounds and left none. 73 of the 1,744 SRAM input nets carry
  a diode, 98 diodes in all (67 and 91 in run ``relB``); 533 diodes in the
  chip.
* Fit passes in session: smp_clk 1.146 to 1.330 ns, then 1.244 to 1.321 ns;
  then 1.252 to 1.334 ns (0.082 ns). brd_clk 1.391 to 1.442 ns.
* Closure: every mode met in its first round (setup +0.379 ns, hold
  +0.070 ns, shift, fast).
* ``signoff run --record``: **SIGNOFF PASS**, 29 passed, five with nothing
  to judge (frozen, rebuilt, levels, faults, record). Power 47.33 mW, setup
  +0.379 ns (func, slow), hold +0.070 ns (shift, fast), clock-pin slew
  121.4 ps, IR 0.26% (3.13 mV), cell area 604,264 um2.
* All 14 own steps passed: timing report, clock report (core_clk 0.163,
  smp_clk 0.082, brd_clk 0.057 ns at the slow corner), floorplan, pinout,
  scan, four-state, BIST, activity, power summary (header window 16.7 mW),
  own drop maps (virus VDD 3.24 and VSS 3.37 mV, header 1.45 and 1.68 mV),
  hot spots (none), publish, and the views with their read-back.
* ``make antenna-strict``'s commands on a copy of its ``6_final.gds``
  (04:19 to 05:02, beside sign-off): 10 gates of 5 inputs over 200, none
  over 220; ``scripts/antenna_summary.py`` passes. The five stand at 200.2 to
  200.5, at (1303.87, 624.68), (905.81, 1187.98), (1089.16, 1305.02),
  (872.36, 745.46) and (1002.44, 768.14) um, inside a ``sg13g2_nand3_1``,
  two ``sg13g2_o21ai_1`` and two ``sg13g2_dlygate4sd3_1``; none is an SRAM
  input. Four of them stand in run ``relB``'s list at the same places and
  figures.
* ``make tm2-space``'s command on its GDS: 0 places.

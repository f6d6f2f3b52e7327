First full pass and sign-off run
================================

The floorplan with the bank rows at the core edges (see the run record Bank
rows at the core edges) was taken from placement to GDS and through a full
``signoff run``, in every mode and at every corner, with the project's own
scripts beside it. The database is ``build/route/6_final.odb``, built at
commit 1fac013 with LANES = 1. Stages ran at 8 to 14 threads; other runs
shared the machine.

Flow
----

==========================  ==========  =========  ========================================  ======
Stage                       Setup (ns)  Hold (ns)  Other                                     Time
==========================  ==========  =========  ========================================  ======
Placement (estimate)        +0.28       -0.45      no overflow; scan_en on three buffers     4 min
Clock tree, after repair    +0.20       +0.06                                                3 min
Global route, after repair  +0.05       +0.10      no overflow                               3 min
Detailed route                                     0 violations after 4 iterations           9 min
Antenna rounds                                     319 nets, then 8, then 0; 515 diodes      10 min
Extracted, before the ECO   +0.468      -0.017     func mode, slow and fast corners          3 min
Timing ECO                                         18 hold buffers, 87 nets rerouted, 0      4 min
                                                   router violations
Fill and GDS                                       seal ring, Activ, GatPoly and metal fill  5 min
==========================  ==========  =========  ========================================  ======

The router's figures come from ``build/route/reports/``. The ECO reads the
routed database's SPEF, which ``flow/extract.tcl`` writes in a session of its
own: extracting inside the ECO's session altered the routed wires, and the
router then refused them (DRT-1010).

Sign-off
--------

``signoff run signoff/channel_estimator.toml`` on that database:

===========  =======================================================================================
Check        Result
===========  =======================================================================================
slack        func and bist met at the slow, typical and fast corners (setup +0.172 ns);
             shift misses hold:
             -1.874 ns slow (5 endpoints), -1.249 ns typical (10), -0.902 ns fast (63), on scan
             paths (scan inputs to the first flop of a chain, and flop to flop inside the ring
             and output-port registers)
electrical   slew: 5 SRAM pins over, worst ``u_capture_sram0`` ``A_BIST_ADDR[0]`` 0.613 ns for
             0.595; capacitance: 6 SRAM outputs over, worst ``u_table_sram`` ``A_DOUT[17]``
             79.0 fF for 64 fF (slow corner); the same in all three modes
antenna      4 nets over the ratio, worst ``u_core.u_engine.odd_q[25]`` 285 on Metal2 against
             200, each at a hold buffer that the ECO added
routing      passed: no router marker, open, short or wire outside the die
parasitics   passed
clocks       passed
power        passed, 72.8 mW; IR passed: VDD 0.40% and VSS 0.39% at 67.2 mW on the grid
lvs          passed (SRAMs, pads and bond pads as black boxes)
drc          only fill rules fail: M2Fil.a1 848 markers (Metal2 fill pieces under
             1 um wide), M2Fil.b 397 (pieces under 0.42 um apart), M3Fil.h 3 and
             M4Fil.h 2 (800 um windows under 25% density over the middle of the
             core); 1,083 Pad.fR markers where bond pads meet their I/O cells are
             the kit's and not counted
record       error: no ``runs/signoff.csv`` yet; the run was made without ``--record``
gatesim      passed, 24 of 24
mutants      passed: 27 of 30 caught, the three listed survivors remain
bench        passed, 17 of 17; the runs took 45 s with other runs beside them
===========  =======================================================================================

Own scripts on the same database
--------------------------------

===================================  =============================================================
Script                               Result
===================================  =============================================================
``tests/netlist/run_scan.sh``        SCAN PASS: 6 chains, 3,956 flops shifted (104 s)
``tests/netlist/run_four_state.sh``  FOUR-STATE PASS: no control output unknown after reset
``tests/netlist/run_bist.sh``        BIST PASS: eleven SRAMs pass and a stuck cell fails
``scripts/clock_report.tcl``         slow corner, pad included: core_clk registers 1.867 to
                                     2.526 ns (skew 0.659), its SRAMs 2.349 to 2.495 ns;
                                     smp_clk skew 0.281 ns; brd_clk 0.173 ns; port registers
                                     within 0.115 ns (core_clk), 0.225 (smp_clk), 0.157 (brd_clk)
``flow/power/ir.sh``                 IR PASS with extracted parasitics: power-virus window
                                     67.4 mW on the grid, VSS 5.51 mV (0.46%), VDD 5.09 mV (0.42%)
``scripts/check_floorplan.tcl``      passed on ``6_final.odb`` once the check followed scan
                                     enable's buffer tree; utilization 50.4%
``make gds-density``                 global densities within limits; 5 local windows under the
                                     25% minimum: Metal3 (3) and Metal4 (2), 800 um windows over
                                     the middle of the core
===================================  =============================================================

Changes that follow
-------------------

* ``flow/eco.tcl`` repairs antennas after its reroute.
* ``flow/eco_shift.tcl``, a new stage after the timing ECO, reads the shift
  SDC and repairs hold there, with ``repair_design`` for the SRAM pins' load
  and slew.
* ``flow/gds.py`` draws the gap pieces of the metal fill on every layer that
  stays under 57% of the die, so that the densely routed middle gets fill.

Second build
------------

The changes above were run on a copy of the routed database in
``build/route2`` (commit f6b077a): the ECO again with its antenna round (18
hold buffers, 87 nets rerouted, one antenna round with 4 diodes), then
``eco_shift.tcl`` (shift hold -1.800 ns before repair on estimated wires; 12
buffers from ``repair_design`` and 9 hold buffers, 83 nets rerouted, 0 router
violations, one antenna round with 3 diodes, 24 minutes at four threads), fill
and the GDS. ``signoff run -D route=build/route2 --only
slack,electrical,antenna,routing`` on it:

===========  =======================================================================================
Check        Result
===========  =======================================================================================
antenna      passed
routing      passed
slack        shift hold met at every corner (worst hold slack +0.048 ns); func and bist setup
             -0.359 ns at the slow corner, 9 endpoints, worst ``u_core.u_engine.cap_wdata[17]``
             to ``u_core.u_engine.noise_sum[20]``
electrical   slew: 3 SRAM inputs over, worst ``u_capture_sram3`` ``A_DIN[23]`` 0.606 ns for 0.595;
             capacitance: the same 6 SRAM outputs over 64 fF, worst 79.0 fF
===========  =======================================================================================

The kit's density deck (``make gds-density``) found no marker on this build's
GDS, where the previous one had five windows under 25%: Metal2 38.3%, Metal3
52.0%, Metal4 53.9% and Metal5 52.9% of the die, with 38,405 Metal3 and
31,449 Metal4 gap pieces. The fill-width and fill-space rules (M2Fil.a1,
M2Fil.b and their kin on other layers) were not run on it.

The shift-mode pass repaired on the shift SDC alone, and its cells cost the
functional mode 0.36 ns of setup. Its ``repair_design`` saw the SRAM outputs
within 64 fF on estimated wires, so it left them. DRC, LVS, power and IR were
not run on this build.

The flow's own timer read the second build's setup as -0.054 ns where sign-off
read -0.359 ns, with the same SPEF extraction rules. A trial setup pass on it
(``ECO_IN=5_4_eco_shift ECO_OUT=5_5_eco_setup``, with ``set_timing_derate``
0.95 and 1.05 added) still read -0.054 ns before repair, so the derate did not
account for the gap; the trial was not taken further in this pass and the
derate is not in the committed script. The gap between the flow's and
sign-off's setup figures is open.

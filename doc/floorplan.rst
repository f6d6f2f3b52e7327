Floorplan
=========

The chip is one flat level, ``channel_estimator``, on a square die of
2,342 um. The 84 pads sit in one ring, 21 to an edge, in the order of the
pinout in the interface description. Inside the ring a core of
1,641.6 um by 1,636.74 um holds the eleven SRAMs and the standard cells. The
SRAMs are placed from the data flow: the sample bus enters on the west, the
transform runs in the middle between bank rows at the south and north edges,
and the responses leave on the east and north-east.

You build the layout with ``make``. Synthesis runs in OpenROAD-flow-scripts,
and the stages after it are the project's own Tcl scripts in ``flow/``, each
of which saves a database in ``build/flow/channel_estimator/``:

========================  ===============================  ======================================
Target                    Script                           Database
========================  ===============================  ======================================
``make synth``            ``flow/config.mk``               ``1_synth.odb``, netlist ``1_synth.v``
``make floorplan``        ``flow/floorplan.tcl``           ``2_1_floorplan.odb``
``make scan``             ``flow/scan.tcl``                ``2_2_scan.odb``
``make pdn``              ``flow/pdn.tcl``                 ``2_3_pdn.odb``
``make place``            ``flow/place.tcl``               ``3_place.odb``
``make check-floorplan``  ``scripts/check_floorplan.tcl``  reads ``3_place.odb``
``make ring-drc``         ``flow/ring.tcl``                ``build/flow/ring/ring.gds`` and DRC
========================  ===============================  ======================================

Die and pad ring
----------------

A pad row is built outwards from the core as the kit's platform does it: the
80 um by 180 um pad, then a 70 um bond pad outside it, then a 70 um offset to
the seal ring. Each corner holds a 180 um corner cell. With the pads abutting,
an edge is therefore

.. math::

   2 \times (70 + 70 + 180) + 21 \times 80 = 2{,}320\ \text{um}.

Where an ``sg13g2_IOPadIOVdd`` abuts an input pad or an ``sg13g2_IOPadIOVss``
on its right, the pair breaks the contact spacing rule Cnt.b. The ring-only
DRC run at 2,320 um found three such abutments, and the
run with a 1 um ``sg13g2_Filler200`` in every gap was clean of them (see the
run record Pad ring DRC). ``place_pads`` spreads the pads evenly,
so each edge has 22 gaps (20 between pads and two at the corners). A 1 um gap
everywhere then gives

.. math::

   2{,}320 + 22 \times 1 = 2{,}342\ \text{um}.

The core starts 350 um inside the die edge: 320 um of ring and a 30 um lane
for the core power ring. The lower-left corner snaps to the cell grid
(0.48 um sites, 3.78 um rows), which gives a core of 3,420 sites by 433 rows.

The die is the larger of this ring and the core that 53% utilization of cells
and SRAMs needs. The cell area is that of synthesis with ``LANES`` = 1,
without the buffers that ABC inserts and the floorplan removes, and with every
flop replaced by its scan twin, which is 3.84 um wider:

=======================================  ==================
Quantity                                 Value
=======================================  ==================
SRAM area                                0.7298 mm2
Cell area after synthesis                0.4376 mm2
Scan flops added (3,956 flops)           0.0574 mm2
Core area needed at 53%                  2.311 mm2
Square core side needed                  1,520 um
Core side that the 2,342 um ring gives   1,636.7 um
=======================================  ==================

The ring binds, so the die is 2,342 um. After placement, with scan flops and
repair buffers, cells and SRAMs fill 46.9% of the core.

SRAM placement
--------------

Every SRAM has all its signal pins on one long edge, on Metal2. In the table,
R0 puts that edge at the bottom and MX at the top. Coordinates are the lower-left corner of the SRAM's outline from
the lower-left corner of the core, in um. Every SRAM keeps 40 um of core rows
free on each side, because narrower channels beside these SRAMs failed global
routing in this kit.

=================  ===============================  ===========  ========  ========
Instance           Cell                             Orientation  x         y
=================  ===============================  ===========  ========  ========
u_bank0            RM_IHPSG13_1P_64x64_c2_bm_bist   MX           0.00      0.00
u_bank1            RM_IHPSG13_1P_64x64_c2_bm_bist   MX           856.80    0.00
u_bank2            RM_IHPSG13_1P_64x64_c2_bm_bist   R0           0.00      1572.38
u_bank3            RM_IHPSG13_1P_64x64_c2_bm_bist   R0           856.80    1572.38
u_capture_sram0    RM_IHPSG13_1P_512x32_c2_bm_bist  MX           0.00      269.50
u_capture_sram2    RM_IHPSG13_1P_512x32_c2_bm_bist  R0           0.00      587.02
u_capture_sram1    RM_IHPSG13_1P_512x32_c2_bm_bist  MX           0.00      858.36
u_capture_sram3    RM_IHPSG13_1P_512x32_c2_bm_bist  R0           0.00      1175.88
u_table_sram       RM_IHPSG13_1P_256x32_c2_bm_bist  MX           1224.96   269.50
u_tracker_sram0    RM_IHPSG13_1P_512x32_c2_bm_bist  MX           1224.96   514.46
u_tracker_sram1    RM_IHPSG13_1P_512x32_c2_bm_bist  R0           1224.96   831.98
=================  ===============================  ===========  ========  ========

The placement follows the data:

* A 64x64 bank is 784.48 um wide, so two of them side by side span 1,569 of
  the core's 1,641.6 um, and an SRAM blocks Metal1 to Metal4 while Metal5
  runs horizontally. A bank row is therefore a wall for north-south signals,
  with only the 72.32 um gap between its two banks to pass. The two rows
  stand at the south and north edges of the core, banks 0 and 1 facing up and
  banks 2 and 3 facing down, so that only pad nets cross them: about a dozen
  south-pad nets, the core clock among them, through the south gap, and the
  mode, BIST and output nets of the north pads through the north gap.
  Everything else lies between the rows, 1,508 um apart.
* The transform engine and the crossbar take the middle of the core, between
  the two rows. No SRAM stands between a bank's pins and the lanes.
* The four capture SRAMs stand in one column against the west edge, next to
  the sample pads and the smp_clk pad, as two facing pairs. Captures 0 and 2
  face each other across a 126.18 um channel, as do captures 1 and 3. The
  channels hold the wrappers, the arbiters and the block former, and open
  west to the sample pads and east to the engine. The column keeps 205 um to
  each bank row.
* The reciprocal table and the two tracker SRAMs stand in a column against
  the east edge. The table faces up into a 126.18 um channel under tracker 0,
  and the trackers face each other across a 126.18 um channel between the tap
  tracker and the output port. The response sender, the output FIFO and the
  port registers take the 509 um above them, next to the output pads on the
  east and north-east.

Two earlier floorplans were dropped. The first laid both bank rows at the
south edge with the lane band between them, and global routing overflowed
991 gcells over the upper row, because north-south traffic could only pass
through its 72 um gap (see the run record First clock tree and routing). The
second turned the banks by 90 degrees into two columns in the middle of the
core, and the global router counted almost no Metal5 over the turned banks,
so it overflowed 3,752 gcells (see the run record Banks turned into columns).

Facing edges without pins (the backs of captures 2 and 1) are 80 um apart,
so the two keep-outs meet.

Power grid
----------

The ten core supply pads feed a core ring on TopMetal1 and TopMetal2, 8.75 um
wide with 5.0 um spacing, 4 um outside the core. The spacing is the kit's
recommended rule TM2.bR: 5.0 um beside a TopMetal2 line wider than 5.0 um
over a run of more than 50 um. Neither sign-off's DRC check nor the kit's
deck for its TopMetal2 table reports a gap under it between the two rings,
since the deck's check is shielded. ``make tm2-space``
(``scripts/tm2_wide_space.py``) takes every pair of facing TopMetal2 edges
in the GDS and fails on any such gap. A mesh of 4 um stripes at a 75.6 um
pitch runs across the core, vertical on TopMetal1 and horizontal on
TopMetal2, and Metal1 rails follow the cell rows. The SRAM supply pins
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are upright Metal4 bars. Each SRAM gets
Metal5 stripes 2 um wide at a 20 um pitch from 10 um above its edge, which
cross those bars and are strapped to the TopMetal1 stripes above. That pitch
puts a VDD stripe over the 38.8 um periphery strip of ``VDD!`` and over the
array strip of ``VDDARRAY!`` in either orientation.

``check_power_grid`` must find every VDD and VSS shape connected, and the
power grid stage stops when it does not.

Scan
----

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq``) before the power
grid is built, because ``scan_replace`` crashes on this kit once the grid
exists. After global placement the flops are stitched into six chains, each
ordered along alternating 50 um bands of the die:

=====  ==========  ================  =================
Chain  Clock       Scan input        Scan output
=====  ==========  ================  =================
0-3    core_clk    ``smp_i[0..3]``   ``out_i[0..3]``
4      smp_clk     ``smp_i[4]``      ``out_i[4]``
5      brd_clk     ``smp_i[5]``      ``out_i[5]``
=====  ==========  ================  =================

The four core_clk chains split that clock's flops evenly. No chain ends on
the first stage of a synchronizer. Synthesis folds the RTL's scan-out mux into
the functional logic, because the core's scan outputs are tied low, so the
stitching adds a ``sg13g2_mux2_1`` on ``test_mode`` in front of each of the
six ``out_i`` pads.

Routing layers
--------------

Signals and clocks route on Metal2 to Metal5, with Metal1 for cell pins. Power
uses Metal1 rails, the Metal5 straps over the SRAMs, and TopMetal1 and
TopMetal2. The tracks lie on the cell grid, 0.48 um apart in x and 0.42 um in
y on Metal1 to Metal5.

Antenna diodes
--------------

OpenROAD's antenna checker takes the gate area behind each SRAM input from
the SRAM's LEF but leaves out the SRAM's own wire to that gate, which the
LEF gives as ``ANTENNAPARTIALMETALAREA`` (up to 14.5 um2 of Metal2 over
0.20 um2 of gate, a ratio of 72 of the kit's 200, on ``A_ADDR[3]``), and it
sees no wire or gate inside a pad.

The flow therefore reads each SRAM through a copy of its LEF, written to
``build/flow/lef`` before synthesis by ``flow/sram_antenna_lef.py``. In the
copy every gate area of an input pin is scaled by (200 - r) / 200, where r
is the pin's own cumulative ratio: the SRAM's metal up to a layer over the
gate area that the SRAM joins up to that layer, the worst layer taken (72.0
on ``A_ADDR[3]``, a factor of 0.640). A net that the checker passes on the
smaller area then meets the ratio of 200 on the real gate area with the
SRAM's wire added. The router's antenna repair after detailed routing and
after each ECO pass therefore covers every SRAM input, and
``repair_antennas`` places the diode of a macro input beside its pin.
Sign-off's antenna check reads the same areas from the database. The GDS,
the hand-off views and their read-back use the kit's LEFs; sign-off's
``macros`` check finds no difference in size, pins and obstructions.

``flow/block_diodes.tcl`` puts an ``sg13g2_antennanp`` beside block inputs
at the global-route stage, before the router first runs, and again after
the stage's repair and after each ECO pass's repair. ``BLOCK_DIODES``
chooses the inputs: ``pads``, the release flow's default, takes the pads'
inputs (the 31 output pads' ``c2p``, whose LEF gives no gate area, so that
neither repair nor the antenna check sees the gates behind them);
``blocks`` takes every signal input of the SRAMs and pads as well (2,233
pins). Pins of one net within 80 um of each other share a diode when it is
made. Each diode is made on its pin and legalized with the rest of the
placement, up to 152 um away for the pads. A later call gives a diode to
each such pin that has none on its net within 200 um and none made for it,
as when a rebuffered net moves the pin to a new net. The stage's report
``5_1_block_diodes.rpt``, and each pass's report, give the pins, the
farthest diode and the pins beyond 200 um.

``blocks`` is not used: its diodes on the BIST inputs load the BIST pattern
chain, which reaches every SRAM's BIST inputs through about 30 buffers, and
with them the closure ended at -0.306 ns of func setup (run record Release
1.2.4 layout runs). A diode beside each cell input that an SRAM or pad
output drives was tried too: with one beside each scan input behind the
sample pads, ``repair_timing -hold`` does not repair them in shift mode.

``make antenna-strict`` runs the kit's antenna deck on the GDS with a diode
counted only from the metal that joins it to the gate, as a second look
beside sign-off's antenna check (about 36 minutes).
``scripts/antenna_summary.py`` lists each input over the ratio of 200 once
and fails on one over 220, the most that may stand.

Clock trees
-----------

``flow/cts.tcl`` builds one tree for each clock from its pad on the placed
database, with release 1.0's settings: leaf clusters of at most 8 sinks
within 60 um, a buffer every 100 um, and the default routing rule, because
``repair_timing`` can stop with ODB-0445 on a net with a non-default rule.
The builder roots each clock gate's subtree at a buffer of its own, under a
branch of the gate's clock.

=========  ==========================  ======
Clock      Sinks                       Count
=========  ==========================  ======
core_clk   free registers              682
core_clk   registers behind 25 gates   2,814
core_clk   SRAMs (A_CLK and            11
           A_BIST_CLK on one net)
smp_clk    registers                   243
brd_clk    free registers              132
brd_clk    registers behind 3 gates    135
=========  ==========================  ======

The stage then fixes what the builder leaves, in this order:

1. Each clock gate is moved beside its subtree's root buffer, and the tree
   is legalized before any cell is added to it. The gate cell drives that
   buffer alone, and a gate left 200 um away delayed its subtree by 0.1 ns
   once routed.
2. The SRAM clock pins, unhooked before the build so that the builder does
   not give the macros a tree of their own, are hung on the nearest leaf of
   their tree with room. An SRAM whose leaf also drives gates gets a
   ``sg13g2_buf_8`` of its own at its pin.
3. A register left on an inner tree net gets a buffer of its own beside it.
4. Every clock net whose driver has more than 8 loads (the root of a gated
   subtree, in run ``lp2``) is split: its loads are sorted along the net's
   longer side, and each further eight go to a copy of the driver at their
   centroid.
5. ``flow/balance.tcl`` delays every early branch to the latest register of
   its clock, with delay cells in front of the highest tree cell whose sinks
   all arrive early, on placement parasitics.
6. Each core_clk leaf whose sinks arrive more than 0.05 ns early is made one
   buffer size smaller, as long as its clock-pin slew at the slow corner
   stays within 0.22 ns. This saves power as well as skew.

Timing is then repaired on the built trees. After detailed routing, two
clock passes of ``flow/eco.tcl`` run the balance step again on the
extracted wires. The first adds cells one round deep, with every cell that a
branch's slack takes in series, because the nets that a cell changes are
estimated in the same session and read later than extracted. The second
keeps the first pass's targets, swaps delay cells that overshot for smaller
ones, fills only the gaps still 0.15 ns wide and sizes each leaf one step.
Two fit passes then size the smp_clk and brd_clk tree buffers alone, whose
last gaps lie below the smallest delay cell, each swap timed at once on the
unchanged wires: buffers whose sinks all arrive early go one size smaller,
buffers over the latest registers one size larger, and last, a buffer over
the latest registers goes one size larger or one over the earliest one size
smaller wherever that narrows the clock's register spread, which moves a
branch whose leaves end together. A third clock pass, the same as the second, runs on the extraction of the last
timing pass and takes back what those passes moved, and the closure stage
then times and repairs every mode on its result. The first pass also moves
registers that lie over 300 um from their leaf: to a nearer leaf of the same
tree, or onto a sibling leaf buffer of their own. A leaf that gives up a
register loses the router's antenna diodes, which stood along its old wire,
and is routed again; the antenna repair after routing adds what its new wire
needs. The run record Release 1.2 layout runs, section t1 to t3, gives the
figures that led to each step.

Trees built for power
~~~~~~~~~~~~~~~~~~~~~

A tree of smaller leaves and fewer, stronger upper levels, with each gate
hung on the branch whose arrival balances its subtree, was built and
measured at the tree stage (clock power record). On the netlist with one
gate it brought the core_clk tree from 19.80 to 6.18 mW and its skew to
0.227 ns. On the netlist with 28 gates its best trial (``cts_t11``) read a
core_clk skew of 0.444 ns and smp_clk and brd_clk skews of 0.171 and
0.130 ns, and left 7 clock pins over sign-off's slew limit of 150 ps at the
typical corner (worst 0.255 ns). It also did not repeat from one run to the
next, since the gate passes started from different errors on the same
saved tree. It is therefore not used.

``make clock-report`` gives the trees, their power at full clock activity,
the latency and skew from the pad at the slow, typical and fast corners, and
the registers on inner tree nets. It fails when a skew target of the
specification is missed at the slow corner or a register hangs on an inner
tree net.

Checks
------

``make check-floorplan`` holds the placed database to this document and to
the pinout. It fails when the core utilization lies outside 45% to 60%, when
an SRAM is not where and how the table above places it, when a cell or row
lies within 40 um of an SRAM, when a pad sits on another edge or site than
the pinout gives, when the six chains do not run from ``smp_i[k]`` to
``out_i[k]`` through every scan flop, or when the flow lets signals above
Metal5.

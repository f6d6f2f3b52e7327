Power and IR drop
=================

The core of the chip is fed by five VDD and five VSS pads. Each pad meets the
core ring on TopMetal1 or TopMetal2, and the ring feeds a mesh of 4 um stripes
at a 75.6 um pitch, with Metal1 rails under the cells and Metal5 straps over
the SRAMs (see Floorplan, Power grid). On the released chip (the final
database of run ``release5``, commit ab5c123, tagged v1.0, with its own
extraction), in the power-virus window of the workload, the worst static
drop is 5.43 mV (0.45%) on VSS, and no hot spot is left on either rail.
The limit is 1.6% of 1.2 V (19.2 mV) at the workload's own power, which is
2% at 1.25 times that power. That build has the straps over the grid's hot
spots (section Straps over the hot spots), the clock spread (section
Spreading the clock buffers) and the strap over the spot that the spread
left (section Strapping the spot that the spread leaves).

Windows
-------

Both windows come from frame 3 of the workload run (``+test=workload``), which
is the power virus of the verification plan. They have the same length of
60,908 ns (7,368 core cycles).

===========  ==============================  ==============================  ===============================================
Window       Opens                           Closes                          Activity
===========  ==============================  ==============================  ===============================================
Power virus  ``FIGURE virus_start_ns``, the  ``FIGURE virus_end_ns``,        The lane, the tracker and the output port run
             first tap of the frame's first  10,692 core cycles after the    while capture carries body beats.
             response                        header end
Header       One window length before the    The header end of frame 3       The whole header capture and the last responses
             header end                                                      of frame 2. No lane work.
===========  ==============================  ==============================  ===============================================

The power window is the one that the sign-off configuration names in its
``[power]`` table. The header window is analyzed to show that its drop is the
smaller one. The simulation itself shows where each unit works, and the next
section checks the power window against it.

Power-virus activity
--------------------

You build the activity of a routed database and the summary below with::

    make power-summary POWER_ODB=build/route2/6_final.odb

Without ``POWER_ODB`` the target takes the flow's final database. It extracts
the database, simulates the workload on its netlist, reports the power of
every instance in each window and writes ``doc/ir/activity.rst``. The
activity files stay in ``build/power/<folder>_<database>/``.

The gate-level bench logs a span for each unit while the workload runs. A span
opens on the first core_clk cycle in which the unit's own signal is high and
closes after 64 cycles without it, so the gaps between beats, transforms and
responses do not split it.

==============  =============================================================
Unit            Signal of the netlist
==============  =============================================================
Capture         ``u_core.beat_valid``, a beat taken from the capture FIFO
Transform lane  ``u_core.engine_busy``
Tap tracker     ``u_core.tracker_busy``
Output port     ``out_valid`` with ``out_ready``
==============  =============================================================

``summary.py`` takes the frame in which the power window opens, and bounds each
unit's spans by that frame's header end and the next one. The interval in which
all four units work must match the bench's window within 64 cycles, or the
script stops with ``summary:`` and the difference. It also stops on a span line
that it cannot read, on a unit without spans, and when the groups below do not
add up to the reported total within 0.5%. Given a copy of the log with the
lane's span of frame 3 ending 2,588 cycles late, it stopped, because the units
then work together until cycle 11,313, 621 cycles past the window.

.. include:: ir/activity.rst

The window opens when the first tap of the frame leaves the port and closes
when the lane ends its fourth transform. The bench's closing figure is the
transform length times four, and the lane's busy flag falls 41 cycles after
it. The tracker works in four passes of 577 cycles, one for each branch. The
passes of branches 1 and 2 fall inside the window, while branch 0's pass ends
just before the first tap leaves and branch 3's starts as the lane finishes.
Capture and the port work through the whole window, and the port also
carries the last responses of the frame before through 89% of the header
window.

The toggle rate is the mean number of transitions per core_clk cycle on the
nets that a group drives, in percent. Signal nets and the gated lane clock
take it from the SAIF dump. Every other clock net takes two transitions per
period of its clock (core_clk 200%, smp_clk 50%, brd_clk 25%). Cells named
after a unit (``u_core.u_<unit>``) stay in its group. Synthesis and repair
name most gates by number, so each of those takes the group that most of its
loads belong to, or else that of its drivers. The clock trees are the buffers
and dummy loads of clock tree synthesis, and the lane's clock gate, by clock.
The table above was written before the summary traced the trees, so its row
"Clock tree, other" holds the 32 buffers that the clock-tree stage gives
registers on inner tree nets (``clkbuf_lone_*``), whose names carry no clock.
The summary now traces every tree cell through its drivers to a clock pad or
a clock gate (section Release 1.1 baseline).
The SRAM wrappers' own registers and multiplexers are listed by wrapper, and
the macros by kind. The macros' power is an estimate from their typical
Liberty. Their 480 read-data outputs, and 51 buffers behind them, get no
activity from the SAIF reader, so the switching power of those nets is left
out. The SRAM table gives the share of cycles with ``A_MEN`` high instead.

Running the analysis
--------------------

The make targets of ``flow/power/power.mk`` run every step on one database,
the flow's final one unless ``POWER_ODB`` names another, and keep their
results in ``build/power/<folder>_<database>/``:

=====================  ==========================================================================
Target                 Result
=====================  ==========================================================================
``power-activity``     The netlist simulation and the SAIF dump of both windows
``power-summary``      The activity, the power of every instance and ``doc/ir/activity.rst``, or
                       the document named by ``POWER_DOC``
``power-estimate``     The activity and the power of every instance with parasitics estimated
                       from placement, and a summary in ``build/power/<folder>_<database>/``
                       unless ``POWER_ESTIMATE_DOC`` names another file
``tree-trial``         A copy of a clock-tree database with its trees resized, and its estimate
``power-ir``           The activity, the extraction, the power and drop of both windows, the maps
``hotspots``           The drop maps if they are missing, then the hot spots and
                       ``doc/ir/hotspots.rst``
``strap-trial``        Straps over the hot spots named in ``STRAP_FIXES``, one fix at a time
=====================  ==========================================================================

You can also run the scripts from the project root with the database as the
argument::

    flow/power/activity.sh build/route2/6_final.odb
    POWER_SPEF=build/power/route2_6_final/parasitics.spef flow/power/ir.sh build/route2/6_final.odb
    python3 flow/power/publish.py build/power/route2_6_final

A second argument to either shell script chooses another folder. For a routed
database, set ``POWER_SPEF`` to its SPEF, and the extracted parasitics replace
the placement estimate. ``POWER_SCALE_MV`` fixes the scale of the maps, which
otherwise ends at the next half millivolt above the worst drop. The scripts use
four threads unless ``POWER_THREADS`` says otherwise. On this machine, with
other runs beside them and three threads, the activity of the second build
took 14 minutes, of which 12 built the bench, the extraction under a minute,
the report of every instance 2 minutes, and the drop of both windows 7
minutes. ``make signoff`` runs ``activity.sh``, ``ir.sh`` (with the extraction
of the closure stage), ``hotspots.py`` (into ``doc/ir/hotspots_final.rst``)
and ``publish.py`` on the final database.

=============================  ================================================================================
File                           Purpose
=============================  ================================================================================
``flow/power/activity.sh``     Writes the netlist of the database, builds the gate-level bench in Verilator,
                               runs the workload once and then once per window with a SAIF dump.
``flow/power/activity_tb.sv``  Wraps the testbench, logs the units' spans and dumps the window given by
                               ``+from_ns``, ``+to_ns`` and ``+saif``.
``flow/power/saif_window.py``  Gives each SAIF dump the length of its window.
``flow/power/annotate.tcl``    Reads the libraries, the database, the parasitics and a window's activity.
``flow/power/instances.tcl``   Writes the power, place and pins of every instance.
``flow/power/units.tcl``       Runs the two scripts above for one window.
``flow/power/summary.py``      Checks the window against the spans and writes the activity tables.
``flow/power/instances.py``    Reads the instance lists and puts every instance in a group.
``flow/power/ir.tcl``          Reports power and solves the static drop of VDD and VSS in OpenROAD.
``flow/power/ir.sh``           Runs ``ir.tcl`` for both windows, checks the feed points and draws the maps.
``flow/power/feed_check.py``   Checks that the grid of one rail and window is fed at the feed points alone.
``flow/power/drop_map.py``     Draws the maps, judges the drop and writes ``summary.json``.
``flow/power/publish.py``      Copies the maps into ``doc/ir/`` and writes the tables below.
``flow/power/hotspots.py``     Finds the hot spots of both rails and judges their causes.
``flow/pdn_hotspots.tcl``      Lays straps over chosen hot spots.
``flow/power/strap_trial.sh``  Adds the straps fix by fix, routes globally and solves the drop after each.
``flow/power/grt_guides.tcl``  Runs the flow's global route and writes its guides.
``flow/power/metal5_use.py``   Sums the Metal5 guides beside the banks.
``flow/power/tree_trial.tcl``  Resizes the clock-tree buffers of a copy of a database and drops its
                               dummy loads.
=============================  ================================================================================

Each script prints its progress, and the two shell scripts end with a
``PASS`` or ``FAIL`` line. ``activity.sh`` fails unless the workload ends with
``BENCH PASS`` on the netlist, and before it builds the bench when the netlist
has lost one of the three nets that the spans watch. ``ir.sh`` fails when a
rail drops more than the ``ir_drop_pct`` of the locked limits, or when
``flow/power/feed_check.py`` finds the grid fed elsewhere than at the feed
points: it reads the source list of the network that the solver writes
(``write_pg_spice``), and each feed point must own a source node on its layer
inside its square, each source node must lie in a square of its own net, and
their number must equal the solver's count. Its cases are in
``tests/cases/feed`` (``make unit-tests``, step ``feed-check``).

Activity
~~~~~~~~

The gate-level bench uses cell models that Yosys derives from the typical
standard-cell Liberty, the kit's pad and SRAM models with ``FUNCTIONAL``
defined, and the unit benches' model of the clock gate. The workload passes on
the placed netlist, on the clock-tree netlist and on the final netlist of the
second build with the same figures as on the RTL (first response within
13,557 cycles, power window from 1,497,355 ns to 1,558,263 ns).

The SAIF writer of Verilator counts toggles from ``$dumpvars`` to the end of
the run, ignores ``$dumpoff``, and gives the duration from time zero. Each
window is therefore a separate run that stops where the window closes, and
``saif_window.py`` sets the duration to the window length. The writer also
needs ``--trace-underscore``, because most net names of the netlist start with
an underscore. Every pin of the design is annotated except the SRAM outputs
described above. Note that ``report_activity_annotation`` prints an unannotated count near 2\ :sup:`64`,
which is an overflow in the tool, while its list of unannotated pins is empty.

Power
~~~~~

Power is reported at the typical corner (``typ_1p20V_25C`` for the cells and
SRAMs, ``typ_1p2V_3p3V_25C`` for the pads) in the functional mode. The SRAM
power rests on the internal power tables of the macros' own typical Liberty
(``RM_IHPSG13_1P_*_typ_1p20V_25C.lib``), which give it per access and pin
transition. The pads' power is listed, but the grid does not carry it.

Static drop
~~~~~~~~~~~

``ir.tcl`` changes its copy of the database in memory in five ways before it
solves the grid:

* It ties the supply pins that the flow leaves on no net. Placement and
  clock tree add buffers after the grid stage's global connections, and the
  placed database has 8,290 such pins.
* It takes the layer resistances from the technology LEF. The database holds
  the platform's ``set_layer_rc`` values, which give 2 ohm per Via1 to Via4
  cut instead of 20 ohm, 0.4 ohm per TopVia1 cut instead of 4 ohm and
  1.37 ohm per square on Metal1 instead of 0.135.
* It replaces the grid stage's pins on every top-metal stripe by one 10 um
  square at each of the ten feed points of ``power.sources``. Each point lies
  on the ring where it faces its pad. The square spans the 8.75 um ring, and
  the solver joins it to the ring at its two edges across the ring, so each
  point feeds two grid nodes.
* It takes the pads and bond pads off VDD and VSS, so their current, their
  rails and their straps stay out of the solution.
* It cuts the straps between the ring and the pads, which would otherwise
  float.

The drop is linear in the current, so the figures at 1.25 times the power are
the measured drop times 1.25.

Results
-------

The results and maps below are those of release 1.2.5's database, the
final database of run ``relD`` (commit 13f731c, ``make signoff`` from a
clean checkout). They were solved with that database's nominal extraction
(``POWER_SPEF=build/route/5_7_eco_closed.spef``) and written by
``flow/power/publish.py`` from ``build/power/route_6_final`` as steps of
``make signoff``. The commit in the table reads ``13f731c-dirty`` because
``signoff run --record`` had just written ``runs/signoff.csv`` in that
checkout; no other file differed.

.. include:: ir/results.rst

The maps share one scale. Black squares mark the feed points, and the cross
marks the worst pin.

.. figure:: ir/vdd_virus.png

   VDD in the power-virus window.

.. figure:: ir/vss_virus.png

   VSS in the power-virus window.

.. figure:: ir/vdd_header.png

   VDD in the header window.

.. figure:: ir/vss_header.png

   VSS in the header window.

The drop rises from the pads towards the middle of the core, where the engine
and most of the logic sit between the two bank rows. In run ``relD``'s
power-virus window the worst VDD pin lies at (1,038, 1,051) um and the worst
VSS pin at (1,173, 1,168) um, both in the logic between the bank rows, and
the clock trees draw 10.50 mW of the 41.8 mW on the core grid. No hot spot
stands on either rail in either window (``doc/ir/hotspots_final.rst``).

Hot spots
---------

A hot spot is a patch of a rail's drop map that stands above the grid around
it. The map is the drop at every supply pin in one window, at that window's
own power, binned into 10 um squares that each keep their worst pin. The
surroundings of a square are the median of the occupied squares in the 230 um
square centred on it, three pitches of the top-metal mesh. A square is hot
when its drop exceeds its surroundings by 0.4 mV or more, which is 2% of the
19.2 mV that a rail may drop at the workload's power. A hot spot is a set of
hot squares joined at edges or corners, and its worst figure and place are
those of its worst pin.

``flow/power/hotspots.py`` finds the hot spots of both rails and both windows
of a run of ``ir.sh`` (``make hotspots``), and judges each one from the
database over the spot's squares widened by 20 um. It lists every cause that
holds, the first of this order first:

===========================  ==============================================================================
Cause                        Holds when
===========================  ==============================================================================
Missing via stack            a rail crosses a TopMetal1 stripe of its own net without all five vias from
                             Via1 to TopVia1
Strap pitch                  the worst pin lies more than half the mesh pitch (37.8 um) along its rail from
                             the nearest stack, and "rail end" marks a pin between the last stack and the end
Clock buffers                the clock trees' power per area is at least twice their core average
Current density              the other cells' power per area is at least 1.5 times their core average; the
                             leading groups are named
Distance from the feed pads  the surroundings drop at least 80% of the rail's worst drop
===========================  ==============================================================================

The finder writes ``hotspots.json`` and ``hotspots.txt`` into the run folder,
and with ``--list`` a copy of the second one for the strap stage below. It
stops with ``hotspots:`` on a missing file, on a map without its ``X
location``, ``Y location`` or ``Voltage`` column, on a row with a field
missing, and on a grid line that it cannot read. Copies of the second build's
VDD map without its ``Voltage`` column, and with one field cut from row 1,000,
each stopped it.

The spots below are those of the final database of run ``clean2`` (commit
feb6151), the signed-off build before the straps, with its drop solved on its
own extraction (``POWER_SPEF`` set to the nominal SPEF of its last ECO pass):

.. include:: ir/hotspots.rst

The columns give the excess over the surroundings, the power density of the
logic and of the clock trees against their core averages, the distance along
the rail from the worst pin to the nearest stack (``end`` when the pin lies
beyond the last one), and the Manhattan distance to the nearest feed point of
the rail.

The power-virus window has 12 spots on VDD and 4 on VSS; every spot of the
header window lies on one of them except the header's VDD2 at (810, 1255) um.
Every crossing of a rail under a stripe has its stack, so no spot comes from a
missing via. Most spots sit on clusters of clock-tree leaf buffers, whose
power per area is two to four times the clock trees' average. VDD3, VDD5,
VDD7, VDD8 and VDD11 lie in a column at x = 810 to 830 um, on rails that leave
the capture column's keep-out more than 25 um from their first stack; VDD1 is
the same at the column's north end. VDD6 and VSS3 lie on the engine's logic,
at 2.5 and 1.7 times the average density. The spots of the east and the
middle, VDD2, VDD4 and VSS1, also sit where the grid is farthest from the
pads. VDD12 stands 0.54 mV above its surroundings with none of the causes
above. The drop of the spots is between 2.8 and 5.4 mV, well inside the limit;
they are the places where the grid is weakest against its own surroundings.
The header window's spots lie below 3.5 mV.

Straps over the hot spots
~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/pdn_hotspots.tcl`` adds a TopMetal1 strap over each chosen hot spot of
a database that has its grid. For each spot it finds the rail under the worst
pin and the gap that holds the pin between two of the rail's stacks, or
between its last stack and its end. The strap is 4 um wide, like the mesh, and
stands at the eighth of that gap nearest the pin that lies over the rail and
keeps 2.5 um from every other TopMetal1 shape and from every strap at another
place. It runs from the net's TopMetal2 stripe below the spot to the one
above, is tied to both with TopVia2, and gets a copy of the mesh's own stack
(Via1 to TopVia1 with its Metal5 fill) on every rail of its net that it
crosses. Straps of one net at one place are joined. The stage ends with
``check_power_grid`` on both nets and prints, for each strap, its stacks and
how many of them lie within 200 um of a bank. It stops on a line of the list
that it cannot read, on a spot without a rail under it, and on a spot with no
room for a strap.

It copies the stack and the TopVia2 of a mesh crossing, no wider than a
stripe, and it stops when any new TopMetal1 shape or via lies closer than
1.64 um (the layer's spacing) to a shape of the other net. Commit b69e0ac
brought both: before it, the stage copied the first stack and TopVia2 of the
net, which were the core ring's (10 um wide, and 18 by 13.3 um), and the
release build of commit 2b7d4bc had a VDD-VSS short where one of them
overlapped a VSS stripe (run record Release attempt with the hot-spot
straps). With the old choice of vias on ``clean2``'s placed database the new
check stops on 0.78 um gaps; with the new one it passes.

The stage is part of the flow. The route stage's first step,
``build/route/3_place.odb``, is the placed database with the straps of the
spots in ``flow/hotspots.txt``, which ``make strap-trial`` writes from the
spots of all its fixes. The placement is the same with and without them; the
clock trees, the routing and the ECO passes are built over them. On the list
of the trial below (17 spots) the stage lays 12 straps with 197 stacks, 69 of
them within 200 um of a bank (``build/route/reports/3_straps.rpt``).

``make strap-trial`` judges the stage one fix at a time, each fix adding
straps to those of the fixes before it (``STRAP_FIXES`` lists the spots of
each fix). For every fix ``strap_trial.sh`` runs the stage on a copy of the
placed database, then the flow's own ``cts.tcl`` and ``route.tcl`` with
``ROUTE_STEP=global`` (its layer adjustments, repair and checks) and sums the
Metal5 guides of the global route in the 200 um bands beside the banks' pin
edges. It also runs the stage on a copy of the final database and solves the
drop there with the final database's activity and parasitics, draws the maps
on a common scale of 0 to 6 mV and looks for hot spots again. Fix 0 is the
grid as built.

.. include:: ir/straps.rst

The figures come from ``make strap-trial POWER_RUN=build/power/final_ext
STRAP_PLACED=build/route/3_place.odb`` on the databases of run ``clean2``,
with ``STRAP_FIXES`` set to the fixes in the table, at commit 2b7d4bc, that
is with the stage's old choice of vias: every stack of the trial is 10 um
wide, and its drop figures carry those wider vias. Each row lists the spots
that its fix adds, the stacks of all straps so far with those within 200 um
of a bank in parentheses, the flow's global route after its repair, and the
drop of the power-virus window. ``f4.VDD1`` is the spot that the finder found
after fix 4. The trial took about three hours at four threads, with two full
builds beside it.

Each fix clears the spots that it straps. After fix 3 a spot appears at
(810, 1255) um on VDD, the header window's VDD2, on the capture control and
FIFO logic at the north end of the column, on a rail that ends 45 um past its
last stack: VDD1's strap lowered its surroundings. Fix 5 straps it, and after
it neither rail has a hot spot left. No fix overflows a global-routing cell,
and setup and hold slack after the global route's repair stay within 0.07 ns
and 0.06 ns of the grid as built. The peaks fall little, from 4.91 to
4.84 mV on VDD and from 5.43 to 5.40 mV on VSS: most of the drop is the mesh
between the pads and the middle of the core, which the straps do not
shorten. The grid met the 24 mV limit with a wide margin before the straps
and meets it after them.

The same 17 spots strapped by the stage of commit b69e0ac, with the mesh's
own 4 um stacks, on the final database of ``clean2`` (drop solved with its
activity and extraction, ``build/power/final_straps17``): VDD 4.88 mV at
(1065, 1096) um, VSS 5.42 mV at (1539, 1538) um (6.10 and 6.78 mV, 0.51% and
0.57%, at 1.25 times the power). Two spots are left, VDD at (1576, 566) um,
3.00 mV and 0.48 mV above its surroundings, and VSS at (1590, 578) um,
2.65 mV and 0.43 mV above: beside the reciprocal-table SRAM and the BIST
logic, on a cluster of ten clock buffers at 3.4 to 4.3 times the clock
trees' average power density, with a stack within 16 um. The narrower
stacks carry less current there than the trial's 10 um ones. A strap does
not reach their cause; spreading those clock buffers would, and has not been
tried. The header window keeps one spot at the same place (1.76 mV).

The 69 stacks within 200 um of the banks each take a Metal5 landing of 4 by
0.62 um with the mesh's stacks, about 170 um2 of Metal5 in all. The Metal5 that the global route
uses in the bands beside the banks' pin edges stays between 0.450 and
0.461 mm2 from fix to fix, and over the whole core the route's Metal5 moves
between 2.565 and 2.606 mm2. The drop of each fix in the trial is solved on
the final database of ``clean2`` with the straps laid over its routing, so its
cells, activity and parasitics are those of that build. A chip rebuilt with
the straps in the flow has not yet passed sign-off, so these are estimates
of what such a rebuild gives.

The maps share the scale of 0 to 6 mV. Black lines mark the straps of the
map's own net. The last row is the flow's strap set with the mesh's stacks,
``vdd_virus.png`` and ``vss_virus.png`` of ``build/power/final_straps17``
(drawn by ``drop_map.py`` through ``ir.sh`` with ``POWER_SCALE_MV=6``),
copied into ``doc/ir/`` as ``straps_flow_vdd.png`` and ``straps_flow_vss.png``.

.. list-table:: Drop in the power-virus window before and after each fix
   :widths: 50 50

   * - .. image:: ir/straps_fix0_vdd.png
     - .. image:: ir/straps_fix0_vss.png
   * - .. image:: ir/straps_fix1_vdd.png
     - .. image:: ir/straps_fix1_vss.png
   * - .. image:: ir/straps_fix2_vdd.png
     - .. image:: ir/straps_fix2_vss.png
   * - .. image:: ir/straps_fix3_vdd.png
     - .. image:: ir/straps_fix3_vss.png
   * - .. image:: ir/straps_fix4_vdd.png
     - .. image:: ir/straps_fix4_vss.png
   * - .. image:: ir/straps_fix5_vdd.png
     - .. image:: ir/straps_fix5_vss.png
   * - .. image:: ir/straps_flow_vdd.png
     - .. image:: ir/straps_flow_vss.png

Spreading the clock buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two spots that the straps leave beside the reciprocal-table SRAM sit on
twelve clock-tree cells (seven of them buf_16) packed into about 90 by 50 um.
``flow/clock_spread.tcl`` is the stage after the clock trees
(``build/route/4_1_spread.odb``, ``make spread``): for each box of
``flow/clock_spread.txt`` it pads every clock-tree cell (the tree builder's
``clkbuf_*`` and ``clkload*``) whose origin lies in the box by the given
number of sites on each side and legalizes the placement again, so that the
buffers move apart; other cells move only to make room. It reports each
padded cell's move and the worst slack before and after on placement
parasitics, and stops on a list line it cannot read and on a box with no
clock-tree cell (both seen to stop on a bad list). The one box, ``table``,
covers both spots' boxes with about 5 um to spare, with a padding of 20
sites (9.6 um).

Trial, on the final database of ``clean2`` with the 17 straps
(``build/power/final_straps17``), fill taken out and put back, drop solved
with that build's activity and extraction, so an estimate:

=====================================  ===============  ===============
Case                                   Virus VDD spots  Virus VSS spots
=====================================  ===============  ===============
Fill taken out and put back, no pad    1 (1576, 566)    1 (1590, 578)
Box ``table`` padded by 20 sites       0                1 (1521, 609)
Every clock-tree cell, 10, no fill     4                7
=====================================  ===============  ===============

With the box padded, both spots clear; the cells move at most 27.8 um, and
the worst drops stay at 4.87 mV (VDD) and 5.42 mV (VSS). A new VSS spot
stands 0.43 mV above its surroundings at (1521, 609) um, 2.93 mV, at the end
of a rail 23 um past its last stack beside the table SRAM and the engine,
where some of the moved cells went. The case of every clock-tree cell
padded was solved without the fill, which leaves the finder fewer pins
along the bank rows, where most of its spots lie; it is not comparable
(run record Spreading the clock buffers under the last two hot spots). The
header window has no spot left with the box padded.

Before and after the spread, at the workload's power: VDD 4.88 and
4.87 mV at (1044, 1096) um, VSS 5.42 mV at (1539, 1538) um in both; at 1.25
times the power VDD 6.10 and 6.09 mV (0.51%) and VSS 6.78 mV (0.57%), against
the 24 mV limit. The maps share the scale of 0 to 6 mV
(the trial's cases without and with the padding, drawn by ``drop_map.py``
through ``ir.sh`` with ``POWER_SCALE_MV=6`` and copied into ``doc/ir/`` as
``spread_before_*.png`` and ``spread_after_*.png``).

.. list-table:: Drop in the power-virus window before and after the spread (estimate)
   :widths: 50 50

   * - .. image:: ir/spread_before_vdd.png
     - .. image:: ir/spread_before_vss.png
   * - .. image:: ir/spread_after_vdd.png
     - .. image:: ir/spread_after_vss.png

On the flow's own clock-tree database (``4_cts.odb`` of the current flow,
built from a clean checkout) the stage pads the same twelve cells and
moves them to the same places as in the trial; 449 um of total
displacement, worst setup slack 0.07 to 0.06 ns and hold 0.08 to 0.07 ns on
placement parasitics. The global route after it has no overflow, with
setup +0.05 ns and hold +0.10 ns after repair, the same as without it.

Strapping the spot that the spread leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first chip built with the spread from a clean checkout (run
``release3``, commit c231d29) has neither of the two clock-buffer spots. Its
power-virus VSS map keeps the one that the trial above foresaw: ``VSS1`` at
(1521, 609) um, 2.93 mV, 0.42 mV over its surroundings, at the end of a rail
23 um past its last stack, beside the table SRAM and the engine. The logic
there draws 0.8 times the core average and the clock trees 0.7 times, so the
finder lists no cause from its table; the rail end is the nearest one.

The fix is a strap, in a second pass of the strap stage: ``make
spread-list POWER_ODB=...`` copies the finder's list of a final database into
``flow/hotspots_spread.txt`` (its names prefixed ``s1.``), and the stage lays
those straps on top of the first pass's, in the order the spots were found.
For ``VSS1`` it lays one VSS strap on TopMetal1 at x 1521.15 um, from
y 516.34 to 667.54 um, with 21 stacks (13 within 200 um of a bank) and
three ties to TopMetal2.

Laid on ``release3``'s final database and solved with its activity and
extraction (an estimate; the routing is that without the strap), the spot
clears and no other appears in either window: VDD 4.87 mV and VSS 5.42 to
5.41 mV at the workload's power, 6.09 and 6.76 mV (0.51% and 0.56%) at 1.25
times, against 24 mV (run record Strapping the spot that the clock spread
leaves). The maps share the scale of 0 to 6 mV; the VDD maps do not change.

The clean-checkout builds with the second pass confirm it on their own
routing and extraction: ``release4`` (commit 72e6807) and ``release5``
(commit ab5c123, the release) pass sign-off, their global routes have no
overflow (setup +0.06 ns and hold +0.10 ns after repair, as without the
strap), and the finder reports no hot spot on either rail in either window
of their final maps. For ``release5``:

.. include:: ir/hotspots_final.rst

The table is empty because no square stands 0.4 mV over its surroundings.

.. list-table:: Drop in the power-virus window of ``release3`` before and after the strap (estimate)
   :widths: 50 50

   * - .. image:: ir/spread_strap_before_vdd.png
     - .. image:: ir/spread_strap_before_vss.png
   * - .. image:: ir/spread_strap_after_vdd.png
     - .. image:: ir/spread_strap_after_vss.png

Release 1.1 baseline
--------------------

Release 1.2 is measured against the final database of release 1.1, run
``release11`` (commit 14d2252, ``make signoff`` from a clean checkout, SIGNOFF
PASS at 73.75 mW). You make the baseline from copies of that run's final
database, its closure-stage extraction and its activity, in
``build/release11/`` and ``build/power/release11_6_final/activity/``::

    make power-summary POWER_ODB=build/release11/6_final.odb \
      POWER_SPEF=build/release11/5_7_eco_closed.spef POWER_DOC=doc/ir/baseline_1_1.rst

.. include:: ir/baseline_1_1.rst

The summary traces every clock-tree cell through its drivers to the pad of
its clock or to a clock gate, and stops when a chain reaches neither or a
register's clock pin lies on no tree. A
gated subtree is named after the gate's instance, and the gate counts in the
subtree that it drives. A leaf buffer drives at least one register or SRAM
clock pin, an upper buffer drives only other tree cells, and a dummy load
(``clkload*``) has no output. Inverters would count as buffers, but the trees
of release 1.1 use inverters only as dummy loads. The rows count as follows:

* A tree row holds its buffers, its dummy loads and its gate. OpenSTA charges
  the switching power of a net to its driver, so the tree rows also carry the
  wire and pin capacitance of every clock net, the register and SRAM clock
  pins included.
* The internal power of a register, which includes that of its clock pin,
  stays in the row of the register's unit. The register table and the
  columns "registers" of the last table give it by tree.
* The clock pads stay in the pad row, and the clock gate's own clock pin is
  not counted as a sink of core_clk.

Every register of the netlist (4,006) is on one of the four trees, and the
SRAMs' 11 clock nets hang on core_clk leaves. The traced core_clk tree of
release 1.1 has 1,062 cells (756 buffers, among them the 32 on inner tree
nets and 4 that the ECO added, and 306 dummy loads), and the lane's gated
subtree has 316. Every leaf buffer is an ``sg13g2_buf_16`` or
``sg13g2_buf_8``.

In the header window the memory BIST controller and the tap tracker have no
work, and their registers still draw 2.90 and 2.81 mW, which is the power of
their clock pins. The lane's gate shows what a closed gate saves: its
subtree and its 845 registers draw 11.84 mW in the virus window and nothing
in the header window. The specification, section Power budget, derives the
levers of release 1.2 from these tables.

The baseline agrees with sign-off and with the header figure of release 1.1:

=====================  ===============  ==================  ================
Figure                 Own analysis     Sign-off, run       Difference
                       (mW)             ``release11`` (mW)  (mW)
=====================  ===============  ==================  ================
Virus window, total    74.00            73.75               +0.25
Clock trees            27.78            27.63               +0.15
Registers              20.01            19.84               +0.17
Logic                  8.78             8.84                -0.06
SRAM macros            11.85            11.88               -0.03
Pads                   5.56             5.56                0.00
Header window, total   42.30            not measured
=====================  ===============  ==================  ================

Both analyses take the typical corner (``typ_1p20V_25C`` cells and SRAMs,
``typ_1p2V_3p3V_25C`` pads) and both count the pads, so neither the corner
nor the pads explain the gap. The 0.25 mW (0.3%) lies in the clock trees and
the registers. Sign-off extracts the final layout with its own run and
annotates every pin from its own simulation of the workload, the 480 SRAM
read-data outputs included, while this analysis reads the closure stage's
extraction and the SAIF dump of ``activity.sh``. The gap was not traced
further. The header window's 42.30 mW is the 42.3 mW that run ``release11``
reported with ``ir.sh``, since it is the same analysis on the same files.

Release 1.2
-----------

Release 1.2 has release 1.1's function and pins, so nothing changes for a
board. Its 27 new clock gates stop most registers, and the clock subtrees
above them, while their units have no work, and its clock trees are
balanced with delay cells and have trimmed core_clk leaves (floorplan
document, section Clock trees). The power summary of run ``release12b``'s
final database (``doc/ir/activity.rst``, generated by ``make power-summary``
in that run, with its closure-stage extraction) against the release 1.1
baseline, with the first build of release 1.2 (run ``release12``) beside it:

=========================================  ========================  ========================
Group                                      Virus window (mW)         Header window (mW)
=========================================  ========================  ========================
``u_bist``                                 2.94 to 0.38, 0.29        2.91 to 0.05, 0.04
``u_tracker``                              2.97 to 0.72, 0.72        2.82 to 0.01, 0.01
``u_sequencer``                            1.01 to 0.18, 0.18        1.04 to 0.18, 0.18
``u_ring``                                 0.88 to 0.10, 0.10        0.88 to 0.10, 0.10
``u_capture_control``                      0.89 to 0.44, 0.44        0.88 to 0.44, 0.43
The eleven SRAM wrappers                   4.36 to 1.90, 2.00        2.80 to 0.34, 0.34
Every clock-tree row                       27.77 to 15.33, 10.35     21.71 to 8.57, 6.43
Total                                      74.00 to 52.10, 47.10     42.30 to 19.00, 16.90
=========================================  ========================  ========================

Sign-off's ``power_mw`` on the same database is 47.10 mW, so the goal of
59.0 mW is met with 11.9 mW to spare, and the header window's target of
29.0 mW with 12.1 mW. The tree rows fell by a further 4.98 mW in the virus
window from the first build, although the balance step added 347 cells:
411 of the 470 named core_clk leaf buffers are ``sg13g2_buf_2`` in place of
``sg13g2_buf_16``.

Run ``t2`` showed the drop maps of the balanced trees before the third
strap pass. The two maps below are the power-virus maps that ``make
hotspots POWER_ODB=`` t2's final database drew (``flow/power/drop_map.py``),
at the same colour scale as the release's own maps (``doc/ir/vdd_virus.png``
and ``doc/ir/vss_virus.png``), which show the grid after the pass:

.. image:: ir/straps_1_2_before_vdd.png

.. image:: ir/straps_1_2_before_vss.png

Estimates before routing
------------------------

Levers of release 1.2 are compared at placement or clock tree, before
routing, with the same activity and summary but with parasitics estimated
from placement::

    make power-estimate POWER_ODB=build/route/4_cts.odb

The target simulates the workload on the database's netlist if its activity
is missing, reports every instance of both windows without a SPEF into
``estimate/`` under the run folder, and writes the summary to
``build/power/<folder>_<database>/estimate.rst`` (``POWER_ESTIMATE_DOC``
names another file). ``annotate.tcl`` then runs ``estimate_parasitics
-placement`` with the platform's ``set_wire_rc`` values. These are the
values that ``flow/rc.tcl`` gives the flow's slow and fast corners with a
capacitance scale of 1.12 and 0.88. Power is reported at the typical corner,
so the estimate takes them unscaled, as the extraction does. The target takes
``POWER_SPEF`` out of the environment, because ``annotate.tcl`` would
otherwise read that SPEF in place of the estimate.

``activity.sh`` runs on netlists with clock-tree buffers and no routing.
On the clock-tree database of this tree's flow with release 1.1's RTL (built
from commit 1557121, which also places release 1.1's spare cells, and copied
to ``build/release11_rtl/4_cts.odb``) the workload passes with release
1.1's figures: first response within 13,557 cycles and the power window
from 1,497,355 to 1,558,263 ns. The bench took
277 s to build and the whole script 6 minutes with four threads. It also
passes on the clock-tree database of release 1.0 from run ``release11``'s
own build, with the same figures.

The error of the estimate is measured on release 1.1's final database,
reported once with its extraction and once with the estimate:

=========================  ===========  ==========  ==========  ===========  ==========  ==========
Database and parasitics    Virus total  Virus tree  Virus regs  Header       Header      Header
                           (mW)         (mW)        (mW)        total (mW)   tree (mW)   regs (mW)
=========================  ===========  ==========  ==========  ===========  ==========  ==========
Release 1.1 final,         74.00        27.78       20.01       42.30        21.72       14.27
extracted
Release 1.1 final,         71.36        24.88       20.03       39.98        19.42       14.26
estimated
Release 1.1 RTL, clock     70.93        24.58       20.03       39.84        19.32       14.28
tree of this flow,
estimated
Release 1.0 final,         73.49        27.59       19.78       41.90        21.54       14.06
extracted
Release 1.0 clock tree,    70.89        24.81       19.80       39.65        19.35       14.05
estimated
=========================  ===========  ==========  ==========  ===========  ==========  ==========

On the same database the estimate reads 3.6% low in the virus window and
5.5% low in the header window. The clock trees account for it: they read
2.90 and 2.30 mW (10.4% and 10.6%) low, since the estimate gives their nets
less capacitance than the extraction of the routed wires. The registers,
SRAMs and pads agree within 0.02 mW, and the logic reads 0.29 mW (3%) high. To hold an
estimate against a routed figure, multiply its clock-tree rows by 1.12.
Between two candidates at the same stage the error mostly cancels, except
for a change to the trees themselves, whose wire length can move the factor,
so a tree built for power is confirmed on a routed database. The clock-tree
database of this flow reads 0.43 mW (0.6%) below the final database's
estimate, so its figures can stand for release 1.1 before any lever.

The last two rows are one build, run ``release11``'s rebuild of release 1.0,
with the workload's activity of each database. From its clock-tree database
to its final database the figure rises 3.7% in the virus window and 5.7% in
the header window, and the clock trees 11.2% and 11.3%, so the factor of
1.12 holds from the clock-tree stage to the routed chip as well. That final
database reads 73.49 and 41.90 mW, within 0.01 mW of the summary of run
``release5`` above, so the rebuild and the new summary reproduce it.

A placed database has no trees yet, so the switching of each clock net falls
on its pad or on the lane's gate. The placed database of the same build
(``make power-estimate POWER_ODB=build/release10/3_place.odb``) reads 45.56
and 21.66 mW, with the pads at 6.96 and 4.42 mW and the registers at 18.04
and 14.05 mW. In the header window the registers match the clock-tree
figure, so a placement estimate can judge what gates do to the registers. In
the virus window they read 1.76 mW lower, where the gate drives its 842
registers without a tree, and no placement figure says anything about the
trees.

Sizing trial of the trees
~~~~~~~~~~~~~~~~~~~~~~~~~

``make tree-trial`` tests the sizes of a tree before a clock-tree stage is
written for them. On a copy of a clock-tree database, ``tree_trial.tcl``
gives every leaf buffer the master ``TRIAL_LEAF`` and every upper buffer
``TRIAL_UPPER``, and drops the dummy loads when ``TRIAL_LOADS`` is ``drop``.
The copy is then estimated with the activity of the original, since no net
changes its name. Nothing is moved or re-clustered and no timing is
repaired, so the figures show what the sizes alone are worth. The script
stops on a master that the libraries lack and on a database without leaf
buffers. On the clock-tree database of release 1.1's RTL, with its 716 leaf
buffers, 389 upper buffers and 449 dummy loads:

===========================================  ==========  ===========  ==========  ===========
Trees (``make tree-trial POWER_ODB=``        Virus tree  Virus total  Header      Header
``build/release11_rtl/4_cts.odb``)           (mW)        (mW)         tree (mW)   total (mW)
===========================================  ==========  ===========  ==========  ===========
As built (``make power-estimate``)           24.58       70.93        19.32       39.84
Leaves ``sg13g2_buf_4``, loads kept          15.00       61.34        11.92       32.45
Leaves ``sg13g2_buf_4``, loads dropped       12.59       58.94        10.15       30.67
Also upper buffers ``sg13g2_buf_8``          8.91        55.25        7.08        27.61
===========================================  ==========  ===========  ==========  ===========

The smaller leaves also take load off the upper levels, so the first step
saves more than the leaves' own internal power. With all three steps the
trees draw 15.67 and 12.24 mW less. The worst register clock slew rises from
32.9 ps to 83.0 ps at the typical corner on placement parasitics, against
sign-off's 150 ps. The slow corner, skew and hold were not judged, since a
real tree would be clustered and repaired again for these sizes.

Earlier figures
---------------

Before routing, the same scripts gave these estimates, with parasitics from
placement (first floorplan, commit f47397d):

=============================================  =======  ==========  ===============
Figure                                         Placed   Clock tree  Routed, 1fac013
=============================================  =======  ==========  ===============
Core power, power-virus window (mW)            38.5     65.1        67.4
Clock network power, power-virus window (mW)   0.21     24.4        27.2
Worst VDD drop, power-virus window (mV)        2.87     4.69        5.09
Worst VSS drop, power-virus window (mV)        3.59     5.10        5.51
Core power, header window (mW)                 17.2     36.1        38.5
Worst VSS drop, header window (mV)             1.69     3.67        3.93
=============================================  =======  ==========  ===============

Sizing
------

At its power-virus power the worst rail of the first routed chip (commit
1fac013), VSS, drops
5.51 mV, which is 29% of the 19.2 mV limit, and 6.89 mV (0.57%) at 1.25 times
the power. Because the drop scales with the current, the grid would meet the
limit with the same spread of load up to

.. math::

   67.4\ \text{mW} \times \frac{19.2\ \text{mV}}{5.51\ \text{mV}} \approx 235\ \text{mW}

of core power, which is 3.5 times the measured power. On the release (run
``release5``: 67.9 mW on the grid, VSS 5.43 mV) the same reckoning gives
about 240 mW. The stripe width, pitch
and ring width of the grid stage therefore stay as they are. The top-metal
layers carry no signals, so a thinner mesh would free no routing.

Limits of these figures
-----------------------

The routed figures use the extracted parasitics of the final database at the
typical corner. The gate-level simulation has no delays and counts no
glitches. Sign-off measures power and drop again on the same database, with
its own extraction, and its figures are in the README.

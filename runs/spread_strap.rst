Strapping the spot that the clock spread leaves
===============================================

The first chip built with the clock spread stage from a clean checkout
(run ``release3``, commit c231d29, record Release runs) kept one hot spot in
its power-virus maps, where the trial on ``clean2``'s database had foreseen
it (record Spreading the clock buffers under the last two hot spots).

Maps of the final database
--------------------------

``release3``'s ``6_final.odb`` and the nominal SPEF of its closure stage
(``5_7_eco_closed.spef``) were copied, as soon as the database was written,
to ``build/early`` of another checkout, and ``flow/power/activity.sh``
(404 s), ``flow/power/ir.sh`` (198 s) and ``flow/power/hotspots.py`` ran on
them there (``build/power/early_6_final``), with the scripts of commit
c231d29, while ``release3``'s ``signoff run`` went on.

* Virus window: VDD 4.87 mV at (1065, 1096) um, VSS 5.42 mV at
  (1539, 1538) um; 6.09 and 6.77 mV at 1.25 times the power.
* Header window: VDD 3.23 mV, VSS 3.93 mV.
* Hot spots: none on VDD, none in the header window; one on VSS in the
  virus window, ``VSS1`` at (1521, 609) um, 2.93 mV, 0.42 mV over its
  surroundings of 2.51 mV, one bin. The finder lists no cause: the logic
  there draws 0.8 times the core average (``u_table_sram``, ``u_engine``),
  the clock trees 0.7 times, the worst pin lies 23 um along its rail from
  the rail's end, and the nearest feed point is 402 um away.

The two spots on the clock buffers beside the reciprocal-table SRAM are
gone, so the spread did what the trial said. The spot left is the rail end
beside the table SRAM and the engine.

The fix: a strap
----------------

``make spread-list POWER_ODB=build/early/6_final.odb`` copies the finder's
list into ``flow/hotspots_spread.txt`` with the prefix ``s1.``. The strap
stage (the route's first step) now makes two passes: the first from
``flow/hotspots.txt`` into ``3_0_straps.odb``, as before, and the second
from ``flow/hotspots_spread.txt`` on top of it into ``3_place.odb``, the
order in which the spots were found.

On ``release3``'s final database and on its placed database with the first
pass's straps, the second pass lays one VSS strap on TopMetal1 at
x 1521.15 um from y 516.34 to 667.54 um, with 21 stacks, 13 of them within
200 um of a bank, and 3 ties to TopMetal2; its 25 new shapes and vias keep
1.64 um from VDD. Run through ``make build/route/3_place.odb`` from
``release3``'s ORFS placement, the two passes give ``3_0_straps.odb`` equal
to ``release3``'s ``3_place.odb`` and ``3_place.odb`` equal to the trial's
placed database, by checksum.

Drop with the strap laid on the final database, with the same activity
and extraction (an estimate: the wires are those of the routing without
the strap, ``build/early/trial``):

======================  ==================  ==================  ==============
Case                    Virus VDD (mV)      Virus VSS (mV)      Hot spots
======================  ==================  ==================  ==============
``release3`` as built   4.87 (6.09 at       5.42 (6.77 at       VDD 0, VSS 1
                        1.25 times)         1.25 times)
With the strap          4.87 (6.09)         5.41 (6.76)         none
======================  ==================  ==================  ==============

The header window keeps VDD 3.23 mV and VSS 3.93 mV with no spot. Both maps
of each rail are drawn on the scale of 0 to 6 mV by ``drop_map.py`` and
copied into ``doc/ir/`` as ``spread_strap_before_*.png`` and
``spread_strap_after_*.png``. The VDD maps are the same, since the strap is
on VSS.

Not run in the trial: global routing with the strap. The clean-checkout
run of commit 72e6807 (``release4``, record Release runs) routes it, and
its global route, timing and maps decide the fix.

Outcome
-------

``release4`` (commit 72e6807) routed the strap: global route 0 overflow,
setup +0.06 ns and hold +0.10 ns after repair (``release3``: +0.05 and
+0.10 ns), SIGNOFF PASS, and its final maps have no hot spot on either rail
in either window (virus VDD 4.87 mV, VSS 5.42 mV). ``release5`` (commit
ab5c123, the release) has the same straps and also no hot spot (VDD
4.89 mV, VSS 5.43 mV).

Metal5 beside the banks: ``flow/power/grt_guides.tcl`` (the flow's global
route with its guides written) on the spread databases of ``release3`` and
``release4``, six threads, then ``flow/power/metal5_use.py`` over the
guides. Both routes repeat the flow's own reports exactly (setup +0.05 and
+0.06 ns, hold +0.10 ns, design area 1,354,907 and 1,355,306 um2, 0
overflow).

=========================  ======================  ==========================
Database                   Metal5 guides, all      Within 200 um of the
                           (mm2)                   banks' pin edges (mm2)
=========================  ======================  ==========================
``release3``, no strap     2.571                   0.450
``release4``, with it      2.566                   0.452
=========================  ======================  ==========================

The strap's 13 stacks near the banks move the route's Metal5 beside them
by 0.002 mm2, within the range of the first strap trial's fixes (0.450 to
0.461 mm2).

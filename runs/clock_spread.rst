Spreading the clock buffers under the last two hot spots
========================================================

With the 17 straps of ``flow/hotspots.txt`` and the mesh's own vias, laid
on the final database of run ``clean2``, the power-virus maps keep two hot
spots beside the reciprocal-table SRAM: VDD at (1575.6, 566.5) um, 3.00 mV,
0.48 mV above its surroundings, and VSS at (1589.5, 578.0) um, 2.65 mV,
0.43 mV above (``build/power/final_straps17``). Both sit on twelve
clock-tree cells within about 90 by 50 um: ``clkbuf_7_84`` to ``_87``,
``clkbuf_leaf_411``, ``_412`` and ``_419`` of the register tree (seven
buf_16) and five load cells ``clkload*``.

Trial on the final database
---------------------------

Each case takes ``6_final_17.odb`` (``clean2``'s final database with the
17 straps), takes the fill out, sets placement padding, legalizes with
``detailed_placement -max_displacement {200 40}``, puts the fill back and
solves the drop with ``flow/power/ir.sh`` and the activity and extraction
of ``build/power/final_ext`` (so the wires are those of the routing before
the move: an estimate), then runs ``hotspots.py`` on both windows. Commit
of the scripts: 979897e; the trial scripts themselves were scratch files
and are replaced by the stage below.

=========================================  ==========  ==========  ==================  ==================
Case                                       VDD worst   VSS worst   Virus spots         Header spots
=========================================  ==========  ==========  ==================  ==================
No padding (fill out and back in)          4.88 mV     5.42 mV     VDD 1, VSS 1 (the   VDD 1 (1576, 566)
                                                                   two above)
Twelve cells of the box padded 20 sites    4.87 mV     5.42 mV     VDD 0, VSS 1 at     none
                                                                   (1521, 609)
Every clock-tree cell, 10 sites, no fill   4.82 mV     5.38 mV     VDD 4, VSS 7        not read
=========================================  ==========  ==========  ==================  ==================

The third case was solved without the fill put back, and so was a first
pass of the second. Without fill the finder has fewer pins to sample along
the bank rows: that first pass of the box reported VDD 4 and VSS 8 spots,
most of them along the bank rows and the capture SRAMs, which the maps of
the same placement with fill do not have. The third row is therefore not a
fair comparison and was not repeated. With the box padded, the moved cells
went at most 27.8 um; the new VSS spot at (1521, 609) um, 0.43 mV above
2.51 mV, lies on the end of a rail 23 um past its last stack, beside the
table SRAM and the engine. No strap was added for it.

The stage on the flow's database
--------------------------------

``flow/clock_spread.tcl`` on ``4_cts.odb`` of run ``rung`` (commit 82c69dc,
clean checkout, the current flow before the stage), with the list of
``flow/clock_spread.txt`` (box 1525 535 1635 610 um, 20 sites): the same
twelve cells, moved to the same places as in the trial, 448.9 um of total
displacement, setup 0.07 to 0.06 ns and hold 0.08 to 0.07 ns on placement
parasitics. ``make grt`` after it (14 min 49 s, six threads): 0 overflow,
setup +0.05 ns, hold +0.10 ns after repair, design area 1,354,907 um2,
against +0.05 ns, +0.10 ns and 1,355,155 um2 without the stage.

The stage stopped, as it should, on a list whose only box holds no
clock-tree cell and on a line with four fields.

Not run here: detailed routing, the ECO passes and the maps of a chip
rebuilt with the stage. The clean-checkout run of commit d3ce88b builds
them.

Outcome in the clean-checkout builds
------------------------------------

Run ``release3`` (commit c231d29, the stage in the flow) had neither of the
two clock-buffer spots in its final maps; one VSS spot stood at a rail end,
(1521, 609) um, 0.42 mV above its surroundings, where the trial above had
put it. A second strap pass clears it (record Strapping the spot that the
clock spread leaves), and runs ``release4`` and ``release5`` have no hot
spot left (record Release runs).

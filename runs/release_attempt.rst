Release attempt with the hot-spot straps
========================================

``release``: ``make signoff`` at commit 2b7d4bc, in a fresh clone with
``build`` a link to an empty folder, started at 00:45 and run beside run
``clean3`` and the strap trial. Commit 2b7d4bc is the first whose route
stage starts with the hot-spot straps (``flow/hotspots.txt``, 16 spots of
the final maps of ``clean2`` on extracted wires), and whose ``signoff``
target draws the final drop maps on extracted wires and lists the hot spots
left in them.

Stages
------

=========================  ==========  ===========================================================
Stage                      Ended       Result
=========================  ==========  ===========================================================
Synthesis to placement     00:54       placement equal to ``clean``'s (same ``3_place.odb``, by
                                       checksum)
Straps                     00:55       12 straps, 187 stacks (69 within 200 um of a bank)
Clock tree                 00:57
Global route and repair    01:18       0 overflow, setup +0.03 ns, hold +0.03 ns (``clean3``:
                                       +0.05 and +0.04 ns)
Detailed route             02:03       0 violations, two antenna rounds
ECO func                   02:21       79 cells, 151 nets rerouted, 0 violations
ECO shift                  02:45       14 cells, 59 nets; one new cell drives a functional pin
ECO func again             03:12       setup +0.12 ns before repair; 9 cells, 17 nets
ECO shift again            03:19       shift hold +0.10 ns before repair; 1 cell, 2 nets
Fill and GDS               03:26
``signoff run --record``   see below
=========================  ==========  ===========================================================

Sign-off
--------

``signoff run --record`` gave SIGNOFF FAIL: 24 checks passed, and routing,
DRC, LVS, slack and electrical failed (frozen, rebuilt, levels, faults and
record had nothing to judge). LVS failed on the short of the routing check,
which it reports at ``clkload341`` (970.08, 973.35) um, VDD with VSS. DRC
(4,492 s) failed three rules, TM1.a (288 markers), TM1.b (50) and TV2.a (6);
every marker lies within 12 um of a strap.

The misses and their causes:

* **routing**: one short, VDD to VSS on TopMetal1 at (818.0, 554.1) um. The
  strap stage copied, for each net, the first via stack and the first
  TopVia2 that it found in the grid. Both were the core ring's: a stack 10 um
  wide (24 cuts a layer) and a TopVia2 of 18 by 13.3 um. At the south end of
  the west VDD strap (x = 825.4 um) that TopVia2 reached x = 816.4 um and
  overlapped the VSS mesh stripe at 815.6 to 819.6 um. Every other stack also
  stood 3 um past its 4 um strap on each side, with its TopVia1 0.78 um from
  the VSS stripe where the two run side by side (x = 820.4 against 819.6 um).
  The strap trials of the second build and of ``clean2`` laid the same wide
  stacks; no DRC or short check was run on them, and their drop figures carry
  the wider vias.
* **drc**: the same copied vias. Each ring-sized TopVia1 put a 10 by 1.26 um
  landing on TopMetal1 across a 4 um strap, leaving 3 um pieces 1.26 um wide
  on each side (TM1.a, at least 1.64 um); those landings stood 0.78 um from
  the VSS stripe and 1.12 um from the VSS strap's landings at x = 820 to
  835 um (TM1.b, at least 1.64 um); and the ring's TopVia2 arrays at strap
  ends broke TV2.a.
* **slack**: func and bist setup -0.179 ns at the slow corner, one endpoint,
  ``u_core.u_bist.tag3_value_q`` to ``u_core.u_bist.group_fail_q[0]``. The
  path runs through ``fanout18200`` (``sg13g2_buf_1``, 250 fF, 1.58 ns slew,
  1.35 ns) and ``_36124_`` (``sg13g2_nand4_1``, 88 fF, 1.59 ns slew,
  1.38 ns). The flow's own timer on the extraction of ``5_6_eco_shift_final``
  gives the same -0.179 ns.
* **electrical**: ``fanout18201/X`` (``sg13g2_buf_1`` at (358, 1478) um)
  drives 307.8 fF against its 300 fF limit at the slow corner in every mode;
  its loads include two hold buffers and four antenna diodes up to (1502,
  1138) um away.

The last two have one cause in the flow: the last func pass (``5_5``)
repairs on the extraction of the pass before it and then reroutes, and
nothing times its routed result in func mode again. The shift pass after it
looks only at shift-mode hold. In ``clean2`` the same pass happened to leave
nothing behind (+0.063 ns). The straps are not shown to be the cause: global
routing with them ended 0.02 ns from the run without them.

Fixes, committed after the run
------------------------------

* Commits b69e0ac and ef4ccfe: the strap stage copies only a stack and a
  TopVia2 no wider than a mesh stripe (4 um), keeps its clearance over the
  strap's whole length, and stops when a new TopMetal1 shape or via lies
  closer than 1.64 um to the other net or a new via reaches past its
  strap. With the old choice of vias, on ``clean2``'s placed database, the
  spacing check stops on 0.78 um gaps and the width check on the first
  10 um TopVia1; with the new choice both pass (233 shapes with the 16-spot
  list, 244 with the 17-spot one).
* The closure stage (``flow/eco_closure.sh``, ``make eco-closure``, database
  ``5_7_eco_closed``) times func, bist and shift at the slow and fast corners
  on a fresh extraction of the last pass, counts the pins over their slew or
  capacitance limit (the board-facing pad pins left out, as sign-off does),
  and runs a func pass where func or bist misses, or a shift pass where only
  shift misses, up to three rounds. Run on ``release``'s own ``5_6_eco_shift_final.odb``
  (``make eco-closure`` with ``ROUTE`` set to a scratch folder holding a
  copy of it), its first round read func and bist setup -0.179 ns and one
  pin over in every mode, the same figures as sign-off; its func pass added
  1 cell and rerouted 4 nets with no violation; the second round read func
  and bist setup +0.094 ns, hold +0.103 ns fast, shift hold +0.103 ns, and 0
  pins over, and the stage passed. That database still carries the wide
  strap vias, so it was taken no further.

Neither fix has been through a clean-checkout ``make signoff``.

The rebuilt chip's drop
-----------------------

The ``signoff`` target's own steps all ran after the failed ``signoff run``
and passed, the drop maps among them (``ir.sh`` on the extraction of the last
pass). On this first rebuilt chip with straps (16 spots, ring-sized vias),
in the power-virus window: 67.6 mW on the grid, VDD 4.85 mV, VSS 5.40 mV;
in the header window VDD 3.24 mV, VSS 3.93 mV. One hot spot is left, VDD at
(810, 1255) um, 4.75 mV and 0.46 mV above its surroundings, in both windows:
the spot ``f4.VDD1`` that the strap trial found after its fourth fix, and
that the list of commit 5486240 straps. These figures equal the trial's fix 4
(4.85 and 5.40 mV), which laid the same straps over ``clean2``'s routing, so
the trial's way of estimating a rebuild held here.

The stricter antenna deck on this GDS (91 minutes): six gates over 200, five
between 200.1 and 203.4 (two of them inside ``u_core.u_bank3.u_macro``, as
in ``clean2``), and one at 284.1 at (560, 863) um, the same place as the
buffer input that stood at 275 in ``clean2``.

The fixed stage at global route
-------------------------------

``make grt`` at commit 82c69dc in a fresh clone with an empty build folder
(17 spots, the mesh's own vias): the strap stage laid 12 straps with 197
stacks and passed both of its checks (244 new TopMetal1 shapes and vias);
global route after repair: 0 overflow, setup +0.05 ns, hold +0.10 ns, the
same setup as without straps (``clean3``: +0.05 ns and +0.04 ns). ``make
route`` then routed it in detail with 0 violations after two antenna rounds
(40 minutes, 05:24 to 06:04). The ECO passes, the closure stage, GDS and
sign-off of this build have not run, and the run was stopped there.

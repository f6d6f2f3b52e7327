Clock trees built for power
===========================

Release 1.1's trees take 20.7 mW of core_clk power in its activity summary.
The clock report on release 1.2's baseline tree (the flow of commit
5d4f1c1 on the current RTL's placed database, slow corner, placement
estimate, every clock net toggling twice a period) shows where it goes.
Every tree cell is an ``sg13g2_buf_16``, the core_clk paths are 14 to 15
buffers deep because the builder buffers every 100 um of trunk, and 401
dummy loads balance the H-tree. The leaves alone (476 buf_16) take 8.5 mW,
the four binary levels above them 5.7 mW and the dummy loads 1.3 mW.

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   core_clk  16        476     6.367     2.169  buf_16 451, buf_8 25
   core_clk  dummy     401     1.262     0.000  buf_16 57, buf_8 55, inv_1 97, ...
   core_clk  registers    3496    2.038    2.438    2.689    0.651

The engine's gate hangs on a two-buffer branch of its own, and the 842
registers behind it pass 3 to 5 fewer buffers than the free ones, so they
arrive early and set most of the 0.651 ns of skew.

Fix
---

``flow/cts.tcl`` now builds ``sg13g2_buf_2`` leaves of at most 8 sinks
under ``sg13g2_buf_8`` levels with a buffer every 200 um and no dummy
loads. After the tree it hangs each gate, through a buffer of its own,
under the inner net that balances its subtree, moves single-register clusters onto leaves instead of giving
them a buffer each, and sizes each leaf to the smallest buffer that meets
0.2 ns of slew. The plan is in the floorplan document, section Clock trees.

Trials
------

Each trial ran the tree stage with its repair on the same placed database
(``route/3_place.odb`` built from commit 5d4f1c1 with spare cells placed, four threads)
and ``scripts/clock_report.tcl`` at the slow corner on its result. Power
is that of the tree cells at full clock activity, an estimate on placement
parasitics. Skew is over all registers of the clock, from the pad.

=========  ==============================================  =====  =====  =====  ======  =====  =====  ======  ======
Run        Change                                          Cells  mW     Inner  core    smp    brd    Setup   Hold
                                                                         regs   skew    skew   skew   (ns)    (ns)
=========  ==============================================  =====  =====  =====  ======  =====  =====  ======  ======
baseline   buf_16 throughout, 100 um, dummy loads,         1,380  19.80  0      0.651   0.207  0.062   +0.08   +0.09
           32 per-register buffers
cts_t1     buf_2 leaves, buf_8 levels, no dummy loads,     945    7.45   43     0.919   0.353  0.267   +0.09   +0.09
           no per-register buffers
cts_t2     t1 with 200 um between buffers and a 100 um     646    5.63   15     0.596   0.271  0.281   +0.09   +0.06
           cluster diameter
cts_t3     t2 with the gate moved and single registers     644    5.62   0      0.347   0.218  0.195   +0.09   +0.06
           moved onto leaves
cts_t4     t3 with a 60 um cluster diameter                823    6.34   0      0.343   0.191  0.105   +0.09   +0.08
cts_t5     t4 with each leaf sized to slew                 823    6.18   0      0.268   0.175  0.106   +0.09   +0.08
cts_t6     t5 with the late bound at 0.08 ns               823    6.19   0      0.268   0.175  0.106   +0.09   +0.08
cts_t7     t5 with the gate driven through a buffer of     824    6.18   0      0.227   0.175  0.106   +0.09   +0.08
           its own at the branch's driver
cts_t8     t7 with the late bound at 90% of each           824    6.18   0      0.227   0.175  0.106   +0.09   +0.08
           clock's skew limit after its earliest register
cts_t9     t7 with each leaf moved to the nearest lowest    824    6.15   0      0.232   0.183  0.128   +0.08   +0.08
           branch with room when 50 um nearer
=========  ==============================================  =====  =====  =====  ======  =====  =====  ======  ======

Cells and power are core_clk's, the gate and dummy loads included. Inner
registers count all three clocks. At the typical corner the core_clk tree
draws 25.29 mW on the baseline and 7.87 mW with ``cts_t5``. The lines
below are ``cts_t7``'s.

The trials were read in turn. ``cts_t1`` showed leaves cheap but the tree
still 14 to 15 buffers deep, and the builder's one-sink clusters back on
inner nets. ``cts_t2`` cut the depth to 8 or 9. In ``cts_t3`` the gate went
to a net near the root, 388 um away, arriving at 1.017 ns for a target of 1.062 ns
with 1.13 ns of subtree, and the skew fell to 0.347 ns. The leaf report of
``cts_t3`` then showed buf_2 leaf delays from 0.13 to 0.38 ns, worst where
an SRAM had to go 300 um to a leaf with room, which ``cts_t4`` cured with
smaller clusters. ``cts_t5`` sized 262 leaves down to buf_1 and 10 up, with
the worst clock-pin edge at 0.204 ns. ``cts_t6`` changed one leaf and no
figure, because the late registers are late at their leaf's input, so the
flow keeps ``cts_t5``'s bound.

A walk down ``cts_t5``'s core_clk tree then showed where the leaf inputs
part: the west level-1 net, which also carried the gate and 398 um of wire
to it, reached its level-2 buffers 0.07 ns after the east one (1.172
against 1.100 ns). In ``cts_t7`` the gate hangs from the root net through
an ``sg13g2_buf_8`` of its own, the H-tree's halves arrive together and the
core_clk skew falls to 0.227 ns, within the target. ``cts_t8`` tried a
leaf bound tied to each clock's skew limit, to speed the late smp_clk
leaves, but the stage's own session (before the SDC is read again with
the tree built) saw smp_clk arrivals within 1.20 to 1.24 ns, where the
report reads 1.15 to 1.32 ns, so it sized nothing new. ``cts_t9`` moved 37 leaves to nearer branches of
the H-tree's lowest level. That shortened their wires but made them
earlier, so every skew grew and the change was dropped. The flow keeps
``cts_t7``.

.. code-block:: text

   cts: 2 tree buffers without loads removed
   cts: gate u_core.u_engine.u_clock_gate.u_cell on clknet_0_core_clk_p2c_regs through clkbuf_gate_017533, arrival 1.006 ns for 1.043, subtree 1.131 ns
   cts: 43 registers moved from inner tree nets to leaves
   cts: 262 leaves sized sg13g2_buf_1
   cts: 401 leaves sized sg13g2_buf_2
   cts: 10 leaves sized sg13g2_buf_4

The clock report's check
------------------------

``make clock-report`` fails (exit 1) on a skew over ``CLOCK_SKEW_LIMITS``
at the slow corner and on any register on an inner tree net. It failed as
it should on the baseline tree (core_clk and smp_clk over their limits),
on ``cts_t7``'s database with ``CLOCK_SKEW_LIMITS="core_clk 0.20 smp_clk
0.20 brd_clk 0.20"`` (exit 1, core_clk 0.227 ns over 0.200 ns) and on
``cts_t2``'s database, which has 15 registers on inner nets. With
``"core_clk 0.25 smp_clk 0.20 brd_clk 0.20"`` the same database passes
(exit 0).

.. code-block:: text

   clock_report: FAIL core_clk has 10 sinks on inner tree nets: {u_core.u_engine.g_lane\[0\].u_butterfly.high_im_q\[24\]$_DFF_PN0_} ...
   clock_report: FAIL core_clk register skew 0.596 ns over 0.250 ns

What is open
------------

core_clk meets its target (0.227 ns), but smp_clk (0.175 ns) and brd_clk
(0.106 ns) miss 0.10 ns. smp_clk's registers lie in two groups of the
capture channels, and the lowest buf_8 level drives leaves up to 400 um
away, so its leaf inputs spread over 0.11 ns. The next step is on the
levels above those leaves (a placed trunk for the two small clocks), and
on why the stage's own session reads a narrower spread than the report. The power figures count the
tree cells and the nets they drive, sink pins included. They leave out the
pad, the registers' and SRAMs' own clock-pin internal power, and the gate's
real enable activity, so the engine's subtree is counted as if never
stopped. Not run: global routing, extraction and sign-off on the new tree,
the fast and typical corners' hold on extracted wires, and the clock spread
stage, whose list of boxes names cells of the old tree.

Release 1.2's gated netlist
---------------------------

The RTL of release 1.2 has 28 clock gates (25 on core_clk, 3 on brd_clk),
and on its placed database (run ``lp3``) the flow above gave a core_clk
register skew of 0.995 ns at the slow corner, with clock-pin edges up to
0.462 ns. A walk down ``lp3``'s tree showed three causes.

- The builder puts the gates on a shallow macro tree under the root, and
  the stage hung 37 single registers, the spare flops and bank0 and bank1
  on two leaves of that tree, which are clocked at 1.33 to 1.47 ns against
  the free registers' 2.03 ns.
- Bank0 hung on a leaf 830 um away, which set the worst clock-pin edge.
- The subtree delays that the stage read before moving the gates were up
  to 0.76 ns off the delays timed afterwards (engine's gate 1.81 ns read,
  1.05 ns timed from its clock pin), so the gates were hung on the wrong
  branches. Most gated groups came 0.2 to 0.4 ns early, and the BIST
  compare registers 0.31 ns late.

.. code-block:: text

   cts: gate u_core.u_engine.u_clock_gate.u_cell on core_clk_p2c_regs through clkbuf_gate_2316685, arrival 1.033 ns for 0.180, subtree 1.810 ns
   cts: u_core.u_bank0.u_macro on clknet_leaf_5_core_clk_p2c, 830 um away
   core_clk  registers    3496    1.331    1.965    2.326    0.995     0.462

Fix
~~~

Moved registers now go only to leaves whose input arrives within 0.15 ns
of the median leaf input of their tree. Each SRAM gets a leaf of its own
at its clock pin, hung on the branch that drives its nearest leaf. The
gates are then moved in passes on timed arrivals, as the floorplan
document describes in section Clock trees, with each leaf sized to
0.17 ns of edge at the slow corner.

Trials
~~~~~~

Each trial ran the tree stage with its repair on ``lp3``'s placed
database (``route/3_place.odb``, four threads). ``cts_t10`` and
``cts_t11`` resumed from the tree that the builder built in the same
flow, saved right after ``clock_tree_synthesis``, so both share one
builder result. Power is core_clk's tree at full clock activity, an
estimate on placement parasitics. Slew is the worst register clock pin.

=======  =================================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Run      Change                             Cells  mW     core   smp    brd    Slew   Slew   Setup  Hold
                                                          skew   skew   skew   slow   typ    (ns)   (ns)
=======  =================================  =====  =====  =====  =====  =====  =====  =====  =====  =====
lp3      the flow of ``cts_t7``             913    6.23   0.995  0.204  0.160  0.462  n/a    +0.07  +0.08
cts_t10  leaves at the tree's depth, SRAM   924    6.23   0.429  0.204  0.213  0.312  0.255  +0.07  +0.08
         leaves, three gate passes on
         timed arrivals
cts_t11  t10 with a fitted branch-to-gate     922    6.23   0.444  0.171  0.130  0.312  0.255  +0.07  +0.08
         delay, each gate kept on the
         branch that measured best, leaves
         sized to 0.17 ns
=======  =================================  =====  =====  =====  =====  =====  =====  =====  =====  =====

``cts_t10`` moved 37 registers to leaves at their tree's depth and gave
the 11 SRAMs leaves of their own, 126 to 852 um from the nearest existing
leaf. The earliest register moved from 1.331 to 1.777 ns and the worst
clock-pin edge from 0.462 to 0.312 ns. Its three passes assumed that a
branch's arrival moves the gate's registers by the same amount, which
ignores the wire from the branch to the gate, so several gates swung
between branches and ended 0.36 ns from the mean.

``cts_t11`` fits that wire delay against distance in each pass and keeps
each gate on the branch that measured best. 24 of the 25 core_clk gates
end within 0.07 ns of the free registers' mean (2.18 ns in the stage's
own session, whose slow corner carries 1.12 times the wire capacitance
that the clock report uses), and brd_clk
falls from 0.213 to 0.130 ns. The skew did not fall, because the BIST
compare registers still arrive 0.24 ns late and now set it alone. The
flow keeps ``cts_t11``.

.. code-block:: text

   cts: gate pass 1, worst mean error 0.555 ns
   cts: gate pass 4, worst mean error 0.281 ns
   cts: gate u_core.u_engine.u_clock_gate.u_cell on clknet_0_core_clk_p2c_regs, registers 2.224 ns, 0.037 ns from the free mean
   cts: gate u_core.u_bist.u_data_clock_gate.u_cell on clknet_0_core_clk_p2c, registers 2.349 ns, 0.241 ns from the free mean
   core_clk  registers    3496    1.834    2.029    2.279    0.444     0.312

``cts_t12`` gave each register whose edge stayed over 0.17 ns after leaf
sizing an ``sg13g2_buf_1`` of its own on the same net (9 registers). The
worst typical-corner edge fell from 0.255 to 0.111 ns, within sign-off's
150 ps, but 4 registers of ``u_core.u_sender.next_tap_q`` were left on a
net that now drives one of the new buffers, and the gate passes of that
run ended 0.28 ns from the mean (core_clk skew 0.493 ns, 931 cells,
6.26 mW). The change was not kept. It needs each slow register's
neighbours on that net moved under the new buffer too.

What is open
~~~~~~~~~~~~

core_clk (0.444 ns), smp_clk (0.171 ns) and brd_clk (0.130 ns) miss their
targets. The BIST compare registers' subtree needs to be shallower (its
gate placed at its registers' centroid, stronger upper levels), or the
other branches need a common later target that the tree's own levels
reach. At the typical corner 7 clock pins exceed sign-off's 150 ps: spare
flops and the bank read flags on net ``clknet_5_8_0_core_clk_p2c_regs``
and one ``buf_8`` leaf in the SRAM field, which need a leaf of their own.
The smp_clk and brd_clk trees still wait on a placed trunk. Not run: a
full tree stage from the placed database on the final script (both
trials resumed from one saved builder result), global routing,
extraction and sign-off on the new tree.

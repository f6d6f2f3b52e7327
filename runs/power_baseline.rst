Power baseline of release 1.1
=============================

Release 1.2 must cut power-virus power from 73.75 mW to 59.0 mW and
header-window power from 42.3 mW to 29.0 mW. Before any lever, the power
summary was run on the final database of run ``release11`` (commit 14d2252,
SIGNOFF PASS), in both windows, by group and by clock tree. The database, the
closure stage's SPEF and that run's activity were copied into
``build/release11/`` and ``build/power/release11_6_final/activity/``, and
nothing was written into the run's own build folder.

What was run
------------

::

    make power-summary POWER_ODB=build/release11/6_final.odb \
      POWER_SPEF=build/release11/5_7_eco_closed.spef POWER_DOC=doc/ir/baseline_1_1.rst
    make power-estimate POWER_ODB=build/release11/6_final.odb
    make power-estimate POWER_ODB=build/release11_rtl/4_cts.odb
    make power-estimate POWER_ODB=build/release10/4_cts.odb
    make power-summary POWER_ODB=build/release10/6_final.odb \
      POWER_SPEF=build/release10/5_7_eco_closed.spef POWER_DOC=build/power/release10_6_final/summary.rst
    make power-estimate POWER_ODB=build/release10/3_place.odb

The third database is the clock-tree stage of this tree's flow on release
1.1's RTL (commit 1557121). The fourth and fifth are the clock-tree and final
databases of release 1.0 from run ``release11``'s own build, with that
build's closure-stage SPEF, and the sixth is that build's placed database.
None of the four had an activity, so the targets ran ``activity.sh`` on
their netlists first, each in about 6 minutes. The
workload passed on every netlist with a first response within 13,557 cycles
and the power window from 1,497,355 to 1,558,263 ns. Four threads were used
throughout.

Clock-tree rows
---------------

The summary named a clock tree after the clock in a cell's output net. The 32
buffers that the clock-tree stage puts on inner tree nets (``clkbuf_lone_*``)
carry no clock in their names and landed in "Clock tree, other", and the
rows did not say whether register clock pins were counted in them. The
summary now traces every tree cell through its drivers to a clock pad or
gate and stops on a chain that reaches neither. Given a copy of the virus
window's instance list with one leaf buffer's input moved to a logic net, it
stopped with::

    summary: clock cell clkbuf_leaf_458_core_clk_p2c_regs is fed by _69182_ (sg13g2_inv_1), neither a pad, a gate nor a tree cell

Given a header window reported with the estimate beside a virus window
reported with the SPEF, it stopped with ``the two windows were reported on
different databases or parasitics``, and given a register whose clock pin was
moved to a logic net, with ``register u_core.u_bist.bank_data_q\[14\]$_DFFE_PP_
has no clock pin on a clock tree``.

Results
-------

The summary's own lines for the baseline::

    summary: build/release11/6_final.odb with extracted parasitics ``build/release11/5_7_eco_closed.spef``
    summary: virus window, 129171 instances, 74.0 mW
    summary: header window, 129171 instances, 42.3 mW
    summary: 4006 registers on the clock trees in the virus window
    summary: clock tree core_clk, 462 leaf and 294 upper buffers, 0 gates, 306 dummy loads, 2649 registers
    summary: clock tree core_clk behind u_engine.u_clock_gate, 154 leaf and 69 upper buffers, 1 gates, 92 dummy loads, 845 registers

=======================================  ===========  ==========  ===========  ==========
Database and parasitics                  Virus total  Virus tree  Header       Header
                                         (mW)         (mW)        total (mW)   tree (mW)
=======================================  ===========  ==========  ===========  ==========
Sign-off, run ``release11``              73.75        27.63       not run
Release 1.1 final, extracted             74.00        27.78       42.30        21.72
Release 1.1 final, estimated             71.36        24.88       39.98        19.42
Release 1.1 RTL, clock tree, estimated   70.93        24.58       39.84        19.32
Release 1.0 final, extracted             73.49        27.59       41.90        21.54
Release 1.0, clock tree, estimated       70.89        24.81       39.65        19.35
Release 1.0, placed, estimated           45.56        0.21        21.66        0.00
=======================================  ===========  ==========  ===========  ==========

The own analysis reads 0.25 mW (0.3%) above sign-off, at the same typical
corner and with the pads in both, so the gap is in the extraction and the
activity, not in the corner or the pads. The header figure is the 42.3 mW of
release 1.1. The estimate reads the clock trees 10.4% and 10.6% low on the
same database, and everything else within 0.3 mW. From release 1.0's
clock-tree database to its final database of the same build the trees rise
11.2% and 11.3%, so a factor of 1.12 on the estimated trees also covers the
step from clock tree to routed chip. The placed database has no trees, and
its clock nets' switching falls on the pads (6.96 mW against 5.54 mW), so it
judges gates on registers but not trees.

The clock trees draw 27.78 mW and the registers 20.01 mW of the 74.00 mW. In
the header window the registers still draw 14.27 mW, nearly all at their
clock pins, and every leaf buffer is an ``sg13g2_buf_16`` or
``sg13g2_buf_8``. The specification's power budget derives 31.46 mW of
savings in the virus window and 28.24 mW in the header window from these
tables, about twice the cuts of 14.75 and 13.3 mW.

Sizing trial
------------

To check the tree rows of the budget, ``make tree-trial`` resized the trees
of the clock-tree database of release 1.1's RTL in three steps and
estimated each copy with the original's activity::

    make tree-trial POWER_ODB=build/release11_rtl/4_cts.odb TRIAL_UPPER=sg13g2_buf_16 TRIAL_LOADS=keep
    make tree-trial POWER_ODB=build/release11_rtl/4_cts.odb TRIAL_UPPER=sg13g2_buf_16 TRIAL_LOADS=drop
    make tree-trial POWER_ODB=build/release11_rtl/4_cts.odb

::

    trial: 716 leaves to sg13g2_buf_4, 389 upper buffers to sg13g2_buf_8, 449 of 449 dummy loads dropped
    summary: virus window, 41787 instances, 55.2 mW
    summary: header window, 41787 instances, 27.6 mW

==========================================  ==========  ==========
Trees                                       Virus (mW)  Header (mW)
==========================================  ==========  ==========
As built                                    24.58       19.32
Leaves ``sg13g2_buf_4``                     15.00       11.92
Dummy loads dropped as well                 12.59       10.15
Upper buffers ``sg13g2_buf_8`` as well      8.91        7.08
==========================================  ==========  ==========

The worst register clock slew went from 32.9 ps to 83.0 ps at the typical
corner on placement parasitics (a throwaway OpenSTA script reading
``slew_max`` of every register clock pin, not kept). Given a leaf master
that the library lacks (``sg13g2_buf_99``), the trial stopped with
``TRIAL FAIL: no master sg13g2_buf_99 or sg13g2_buf_8``.

Not checked
-----------

The gap to sign-off was not traced below the split by category. The
activity files of release 1.1's clock-tree database and of release 1.0's
final and placed databases record commits ``23b3d18-dirty``,
``1dcd3d6-dirty`` and ``d864a57-dirty``, because documents were being
edited. No flow file
or script that the activity depends on differed. The budget's
closed shares for the sequencer, the register ring, the output FIFO and the
engine's groups are assumptions until their enables are designed. The sizing
trial judged neither the slow corner, nor skew, nor hold.

Functional ECO of release 1.1
=============================

The release 1.1 patch was applied as a functional ECO to the final database
of run ``release5`` (commit ab5c123, release 1.0), kept in a build folder of
that run. Three runs of the ECO flow decided something.

==========  ===============================  ==================================================
Run         Flow                             Outcome
==========  ===============================  ==================================================
``ecoa``    first cone comparison            1,744 changed inputs and 9,923 new cells, most of
                                             them false, stopped in detailed routing
``ecob``    corrected comparison             550 changed inputs, routed and closed, but 48 spare
                                             tie cells shared their names with their nets
``eco1``    spare tie nets renamed           routed, closed in every mode, GDS written
                                             (commit 9fb1e51)
==========  ===============================  ==================================================

``ecoa``: equal logic compared unequal
--------------------------------------

The first comparison of the two synthesized netlists reported 1,744 changed
inputs, among them the tap tracker, the transform engine, the butterflies
and the memory BIST, whose RTL the patch does not touch. The cone of
``u_core.u_bist.addr_q[0]`` had the same 16 sources in both netlists, and an
exhaustive evaluation over all 65,536 source values found the two cones equal,
so the comparison itself was wrong. Its Liberty compiler wrote ``!`` as
``MASK^``, which Python binds looser than ``&``, so ``(!S*A0)+(S*A1)`` (the
mux) and ``!(!A_N*B)`` (the ``nand2b``) evaluated as other functions. Equal
logic mapped to different cells then compared unequal. The compiler now
writes ``!`` as ``~``, and the final mask keeps the result in range.

A second suspect, a different state encoding of the recoded state machines,
was ruled out first: release 1.0's synthesis, run again with ``-encfile``,
gave a netlist equal to release 1.0's byte for byte, and the patched RTL's
synthesis wrote the same 21 lines of encodings.

=======================  ===========  ===========
Figure                   ``ecoa``     ``eco1``
=======================  ===========  ===========
Changed inputs           1,744        508
Cells added by the cones 9,923        1,334
Gates swept              9,374        985
Nets touched             16,229       2,513
=======================  ===========  ===========

``ecob``: a cell and a net of one name
--------------------------------------

Sign-off's ``frozen`` check could not read the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\spare_10_tie' because a signal with the same name was
   already created

Each spare group's ``tielo`` cell and the net that it drives were both named
``spare_N_tie``. The net is now ``spare_N_tie_net``. The 48 such pairs were
the only names shared by a cell and a net.

``eco1``: commit 9fb1e51
------------------------

``make eco-gds`` on the build folder of ``release5`` took 39 minutes at
``ECO_THREADS`` 8. The closure passed in its fourth timing round:

==================  =============================  =============================
Round               Slow corner                    Fast corner
==================  =============================  =============================
1, after routing    func setup +0.058, shift hold  func hold -0.029, shift hold
                    -0.629, 99 pins over limits    -0.274
2, after a func     func setup -0.013              met
pass
3, after a func     shift hold -0.629              shift hold -0.277
pass
4, after a shift    every mode met, func setup     every mode met, hold +0.101
pass                +0.055, hold +0.340
==================  =============================  =============================

The shift hold misses of the first rounds were on the scan paths of the new
registers, which only the shift pass repairs. The ECO passes rerouted 217, 5
and 7 nets, each with no router violation, and left no net over the antenna
ratio. No start cell moved.

=====================  ======  ==========================================
Figure (frozen check)  Value   Bound
=====================  ======  ==========================================
cells_added            1,986   2,160
cells_removed          986     986
cells_resized          1       334
cells_moved            0       0
nets_rerouted          2,668   3,142
=====================  ======  ==========================================

The scan chains hold 875, 866, 890 and 863 flops on core_clk, 244 on smp_clk
and 268 on brd_clk, 4,006 in all: release 1.0's 3,956, the 39 new registers
and 12 spare flops, less the removed register.

DRC and antennas
================

DRC
---

The full sign-off run on the GDS of commit 1fac013 failed only fill rules:
M2Fil.a1 (848 Metal2 gap pieces under 1 um wide), M2Fil.b (397 under
0.42 um apart), M3Fil.h (3 windows of 800 um under 25% Metal3) and M4Fil.h
(2 windows under 25% Metal4). ``flow/gds.py`` of commit f6b077a drops gap
pieces under 1 um wide or 0.42 um apart, and fills the gaps of Metal3 and
Metal4 up to their density.

=========================================  =====================================================
Run                                        Result of the kit's DRC deck with density
=========================================  =====================================================
Sign-off, GDS of 1fac013                   fill rules only, 1,250 markers
``signoff run --only drc``, GDS of the     0 markers, 80 minutes; the only failure was the stale
second build (f6b077a)                     pending row
``clean`` (0897494)                        0 markers, 78 minutes; stale pending row as above
``clean2`` (feb6151), signed off           0 markers, 863 rules, 76 minutes
=========================================  =====================================================

In each run the command left out 1,083 markers inside the kit's pad cells,
where a bond pad meets its I/O cell (Pad.fR_M2 to Pad.fR_TM2), and said so.
The fill of the signed-off GDS, as ``flow/gds.py`` reported it: Metal1
about 49.3%, Metal2 38.4%, Metal3 52.2%, Metal4 54.7%, Metal5 59.6%.

Antennas
--------

Every ECO pass runs ``check_antennas`` after its detailed route, and repairs
and reroutes while a net is over the ratio, up to three rounds. In the runs
``clean`` and ``clean2`` the func, shift and final shift passes each needed
one round and the final func pass none, and each pass's report ends with
``nets left over the ratio 0``. Sign-off's antenna check passed on both
runs.

The SRAM LEFs carry ``ANTENNAGATEAREA`` on their input pins (156 of them in
``RM_IHPSG13_1P_512x32_c2_bm_bist``, for example), so the router's own
checker and sign-off see the gates behind them, and the kit's stricter
antenna deck was not required. It was started once on the signed-off GDS;
see the note at the end of this record.

Stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~

The kit's ``antenna.drc`` with diodes left out of the ratio, as ``signoff
help closing`` gives it (the commands of ``make antenna-strict``), run with
``klayout -b`` on ``6_final.gds`` of ``clean2`` (commit feb6151). It took
90 minutes and wrote 34 markers, which are three gates, each reported on
every layer from the one where its ratio first passes 200 upwards:

=========================================================  ====================  ===================
Gate                                                       Ratio                 Layers
=========================================================  ====================  ===================
Inside ``u_core.u_bank3.u_macro`` at (1966, 1931) um       203.3 (Metal2)        Metal2 to TopMetal2
Inside ``u_core.u_bank3.u_macro`` at (1854, 1930) um       203.4 (Metal2)        Metal2 to TopMetal2
``place13835`` (``sg13g2_buf_1``) pin A, at (564, 863) um  274.9 (Metal2 143.7,  Metal3 to TopMetal2
                                                           Metal3 130.4)
=========================================================  ====================  ===================

The two gates in the bank stand within the 220 that ``signoff help closing``
says may stand; their Metal2 lies inside the SRAM's own layout. The buffer's
input stands at 275, over it. Its net, ``net18001``, is driven by
``wire18002`` (``sg13g2_buf_8``) about 800 um away and also feeds
``u_capture_sram2``'s ``A_BIST_ADDR[2]``; it has no antenna cell. The kit's
deck and sign-off's antenna check pass it. The strict deck leaves out a
diffusion that only a higher metal joins, which is why it alone shows it.
It is listed here as a finding of the second look; it is not repaired. The
GDS of a later build routes differently, so the figure holds for ``clean2``
only.

On the GDS of run ``release`` (commit 2b7d4bc, with straps) the same deck
took 91 minutes and shows six gates over 200: five between 200.1 and 203.4,
two of them the bank's, and one at 284.1 at (560, 863) um, where
``clean2``'s buffer input stood at 275. The spot repeats from build to
build, so an antenna diode at that input, placed by the flow before global
routing, is the fix to try; it has not been made.

On the GDS of run ``release3`` (commit c231d29, with straps and the clock
spread) the same deck took 49 minutes, run by hand with ``klayout -b`` on
the commands of ``make antenna-strict``, and wrote 60 markers: six gates,
each reported on every layer from the one where its ratio first passes 200
upwards, with two markers a layer.

=================================  ========  ===================
Gate's place (um)                  Ratio     Layers
=================================  ========  ===================
(1789, 1012)                       238.9     Metal4 to TopMetal2
(746, 374)                         236.4     Metal4 to TopMetal2
(607, 944)                         207.8     Metal3 to TopMetal2
(1854, 1929), inside bank 3        203.4     Metal2 to TopMetal2
(1966, 1929), inside bank 3        203.3     Metal2 to TopMetal2
(618, 805)                         202.5     Metal3 to TopMetal2
=================================  ========  ===================

The gate at (560, 863) um of the earlier builds is not among them: the
routing moved, and with it the long nets. Two gates stand over the 220
that may stand. The sign-off antenna check and the kit's own deck pass the
GDS. The findings move from build to build, so a fix that holds would be
an antenna cell beside each input on a long net, placed before global
routing; it has not been made.

On the GDS of the release, run ``release5`` (commit ab5c123), the same
deck, run by hand in the same way, took 42 minutes and wrote 58 markers:
six gates, every one within the 220 that may stand.

=================================  ========  ===================
Gate's place (um)                  Ratio     Layers
=================================  ========  ===================
(1854, 1929), inside bank 3        203.4     Metal2 to TopMetal2
(1966, 1929), inside bank 3        203.3     Metal2 to TopMetal2
(702, 408)                         202.6     Metal4 to TopMetal2
(936, 711)                         202.1     Metal4 to TopMetal2
(1092, 594)                        200.4     Metal3 to TopMetal2
(742, 1796)                        200.2     Metal4 to TopMetal2
=================================  ========  ===================

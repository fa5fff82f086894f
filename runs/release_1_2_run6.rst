.. ===========================================================================
.. release_1_2_run6.rst: sixth build, diodes at the macro edges
.. ===========================================================================

==========================================================
Release 1.2, sixth build: diodes at the macro edges
==========================================================

1 Cause and fix
===============

The fifth build's top GDS broke the kit's antenna ratio on 122 nets when
the metal and gates inside the tiles and SRAMs were counted and a diode or
driver was counted only from the metal that joins it. The worst were tile
inputs such as ``u_tile0/upd_code_freq[20]``, at a ratio of 1,556 on
Metal4 against 200. The flow's ``check_antennas`` and the sign-off's
antenna check passed, because OpenROAD's abstract of the tile carries no
antenna values and neither sees inside a macro, and the kit's own deck
passed most of them, because it counts a driver on any metal of the net.

The flow now places an ``sg13g2_antennanp`` before global routing beside
every macro input that no tie cell holds, beside every gate that a level
input drives and, at the top, beside every gate that a tile output drives
(``flow/lib/diodes.tcl``, specification 7). Only the new diodes move in
their legalization. The tile's abstract gives each input 0.06 um2 of gate
area. ``make check-antennas`` runs the kit's deck, changed at run time to
count a diode only from the metal that joins it, on both GDS files; its
bad case, a gate under a Metal4 plate, fails, and the same gate with a
Metal1 diode passes.

The RTL is that of the fifth build. The machine's build folder was empty,
so both levels were built from synthesis with ``make tile`` and ``make
top``, with no hand step.

2 Figures
=========

The tile holds 320 edge diodes and the top 2,472. Both legalized with no
placement failure.

.. table:: Timing of the flow, slow corner unless stated

   ===========================  =========================  =========================
   Stage                        Tile                       Top
   ===========================  =========================  =========================
   Tree, repaired               +0.194 ns                  +0.062 ns
   Global route, before repair  -0.343 ns                  -1.301 ns
   First ECO round, extracted   -0.821 ns (TNS -47.6)      -1.724 ns (TNS -8.8)
   Second ECO round, extracted  +0.018 ns                  +0.307 ns
   Last ECO round, extracted    -0.033 ns                  +0.404 ns
   Final, setup                 +0.059 ns                  +0.404 ns
   Final, fast hold             +0.031 ns                  +0.050 ns
   ===========================  =========================  =========================

The antenna check on the GDS, before and after the diodes:

.. table:: Gates over the antenna limit (``make check-antennas``)

   ======  ==========================  ==========================
   Level   Fifth build                 Sixth build
   ======  ==========================  ==========================
   Tile    not run                     0
   Top     122 nets, worst 1,556       4 gates, worst 243
   ======  ==========================  ==========================

The fifth build's figures are the deck's reading of that build's GDS as
reported against it. The check did not exist in the repository then, and
that GDS was not rebuilt here. The four gates left in the top:

.. code-block:: text

   ITEM Ant.b_Metal3     ratio      243.0  trk_top (3443.73,1743.385;...)
   ITEM Ant.b_Metal3     ratio      243.0  trk_top (3443.73,1745.35;...)
   ITEM Ant.b_Metal4     ratio      200.5  trk_top (3205.225,703.8;...)
   ITEM Ant.b_Metal4     ratio      200.5  trk_top (3204.34,705.53;...)
   ANTENNA FAIL 4 gates over the limit

The first two are the gates of ``hold34291``, the hold buffer behind the
tile input ``upd_code_freq[13]`` in ``u_tile1`` (placed MY). That net has
its diode, but the route joins the diode only above Metal3, and the top's
Metal3 to the pin adds to the tile's own. The tile's GDS alone passes. The
last two are the gates of the top's ``sg13g2_mux2_1`` ``_76672_``, at 0.5
over the limit.

3 Sign-off
==========

The tile gave SIGNOFF PASS in a recorded run, 29 checks passed: slow
setup +0.119 ns, fast hold +0.063 ns, window power 51.59 mW, die
2,837,670 um2, 26 of 30 and 16 of 20 mutants (25 of 30 by the locked
bench alone). Its antenna, electrical and DRC checks pass with the
diodes.

The top gave SIGNOFF OPEN in a recorded run, 29 checks passed: slow setup
+0.506 ns, fast hold +0.068 ns, window power 272.20 mW, IR drop 0.267%
(VDD) and 0.257% (VSS), die 15,272,052 um2, 28 of 30 and 16 of 20 mutants.
The only open item is the dump-latency goal, listed in ``signoff/pending``.
The fifth build's electrical miss (bank 3's ``A_DOUT[63]`` at 69.14 fF) is
gone: a run of the electrical check alone passed 20 items and reported
that nothing failed under its pending row, so the row was removed before
the recorded run. The sign-off's antenna check passes both levels, as it
did in the fifth build.

The own clock, hold and flat checks pass: block ``core_clk`` skew
0.685 ns, latest flop 4.221 ns, tile skew 0.415 ns and insertion 2.259 ns,
hold buffers 0.26% (tile), 0.46% (top) and 0.29% as placed, flat timing
+0.242 ns slow setup and +0.033 ns fast hold.

4 Not done
==========

The four antenna gates above are not mended: a diode that abuts its gate,
or a repair that reads the tile's internal metal, needs another build of
both levels. No release run was made, and the hand-off views were not
rebuilt.

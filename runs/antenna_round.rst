.. ===========================================================================
.. antenna_round.rst: the top's antenna round, trial on the sixth build
.. ===========================================================================

==============================================
Top antenna round, trial on the sixth build
==============================================

1 Cause and fix
===============

The sixth 1.2 build's top GDS left four gates over the kit's ratio of 200
in the project's antenna deck (``make check-antennas``). Two are the gates
of ``hold34291`` inside ``u_tile1``, on the tile input
``upd_code_freq[13]``, at 243 on Metal3, and two are gates of the top's
``sg13g2_mux2_1`` ``_76672_`` at 200.5 on Metal4. OpenROAD's
``check_antennas`` passed all four: it does not see the tile's gates and
metal, and it read the mux at 198.05.

The top now has an antenna round ``5_ant`` after its last ECO round
(``flow/top/antenna_eco.tcl``). The last round is streamed to GDS and read
by the deck, whose flagged gates are written as points
(``scripts/antenna_items.py --points``). A point in a cell of the top gives
a diode beside that cell on each of its inputs. A point inside a tile is
looked up in the tile's list of the cells on its ports
(``flow/lib/port_gates.tcl``), and the tile pin gets a diode just outside
the tile's halo. Only the new diodes move, their nets are routed again,
and the top finishes from ``5_ant``.

2 Trial
=======

The round was run by hand on the sixth build's ``5_eco3.odb`` (RTL before
the answer store) with the four points of that build's deck report, then
finished, streamed and read by the deck again. The commands were those of
the make rules, with the build folder pointed elsewhere.

.. code-block:: text

   ECO: Ant.b_Metal3 243.0 at (3443.795, 1743.595): inside u_tile1, on port upd_code_freq[13]
   ECO: Ant.b_Metal4 200.5 at (3205.290, 704.300): _76672_ (sg13g2_mux2_1), 3 input nets
   ECO: 4 diodes added, 0 gates left unmapped
   ECO: antenna_eco_diode_0 for u_tile1/upd_code_freq[13], 6.0 um from its site
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   FIGURE antenna_gates 0
   ANTENNA PASS

.. table:: Gates over the antenna limit on the top's GDS

   ==========================  ======================  ======================
   Database                    Gates over 200          Worst ratio
   ==========================  ======================  ======================
   Sixth build, ``6_final``    4                       243.0
   Same, after ``5_ant``       0                       none
   ==========================  ======================  ======================

The detailed route of the four nets took 2 minutes 37 seconds on 8
threads. The deck took 65 minutes on 6 threads beside other runs.

3 Not done
==========

The round has not yet run in a make build of the present RTL, so it is not
shown that the rerouted nets join their diodes on a low metal on another
layout. The point parser was seen to fail on a log whose deck did not
finish. The trial's timing and sign-off were not run, since that database
is of the RTL before the answer store.

.. ===========================================================================
.. outline_1_2_trials.rst: compact outline judged at placement and route
.. ===========================================================================

==========================================
Release 1.2 outline trials
==========================================

Release 1.2 sizes the center column from its content, stacks the six
SRAMs one to a row in facing pairs and flattens the tile to an aspect
ratio of 1.6 (specification section 7). Before the outline was fixed, the
flattened tile was taken through its clock stage and the top through
placement and a global route of the placed database
(``scripts/route_trial.tcl``, with the route stage's layer adjustments and
ideal clocks). The top trials used views of the flattened tile taken at its
placement (``VIEW_STAGE=3_place``), and each ran in a build folder of its
own with eight threads.

1 Tile clock stage
==================

The flattened tile's die is 2,123.04 by 1,334.34 um (2.833 mm2, 52% at the
floorplan), and its interface pins lie within 480 um of the channel corner
of its east edge. Its first clock stage spread the flops over 0.482 ns on
placement estimates, against 0.443 ns for release 1.1's tile at the same
stage, whose routed tree spread 0.563 ns.

The flops of release 1.1's routed tile were sorted by their clock driver.
The 41 flops that the tree builder hangs straight on its wide upper
buffers of the free branch arrive 0.22 ns before the mean and make up the
whole early tail, since the leaf pads pass over drivers that are not leaf
buffers:

.. table:: Release 1.1 tile flops by clock driver, routed, slow corner

   ==========================  ======  =========  ========  ========  ==================
   Driver                      Flops   Mean (ns)  Min (ns)  Max (ns)  Before mean - 0.2
   ==========================  ======  =========  ========  ========  ==================
   Gate leaf buffer            9,052   2.112      1.924     2.382     0
   Free leaf buffer            1,550   2.060      1.955     2.156     0
   Upper tree buffer (buf_16)  41      1.881      1.819     1.925     29
   ==========================  ======  =========  ========  ========  ==================

Without them the routed spread is 2.382 - 1.924 = 0.458 ns. The clock
stage now gives such flops leaf buffers of their own (24 leaves in the
final trial), and the leaf pads then treat those leaves like the rest.
The stage's spread fell from 0.482 to 0.314 ns, with the latest flop at
2.449 ns. The latest flops are gated code frequency and chip registers of
single channel-bands, 0.21 to 0.28 ns after the mean, and were left as
they are.

2 Top arrangement
=================

The reference arrangement holds the queue pair at the north end and the
two bank pairs at the south end, with a band of 120 um between the pin
edges of each pair. The floorplan counts 565 SRAM signal nets for the bank
stack and 216 for the queue stack.

With the column sized by area alone (1,143.84 um), the west strip beside
the bank stack carried 318 nets on 449 tracks (71%) with every south pin
on it, and the floorplan stopped on the strip limit of 70%. The south pins
were then split by the side of the tiles whose chains they carry (19 and
16), which gave 67%. That outline placed, but its global route overflowed
1,429 cells, nearly all of them vertical crossings of the inner bank pair
(y 400 to 800 um) by the bank write data and row nets:

.. code-block:: text

   Metal2          255801         99070           38.73%             0 /  1 / 273
   Metal3          483164        218100           45.14%             2 /  1 / 293
   Metal4          626760        176093           28.10%             1 /  1 / 753
   Metal5          814642        209371           25.70%             3 /  0 / 110
   Total          2180367        702634           32.23%             6 /  3 / 1429

The strips held only 17 to 19% of cell area there, so the nets themselves
filled them. The column is therefore also sized by its strips: at least
the widest SRAM and two strips that carry the stack's nets at a planned
share of their tracks. The trials below differ in that share, the band and
the placer's mode.

.. table:: Top outline trials at global route, slow corner, ideal clocks

   =========================================  ========  =========  =========  ========  ===========
   Trial                                      Column    Die (mm2)  Overflow   WNS (ns)  Result
   =========================================  ========  =========  =========  ========  ===========
   Area only, south pins on one strip         1,143.84  14.90      open       open      strip 71%
   Area only, south pins split                1,143.84  14.90      1,429      -1.872    overflow
   Strips at 55%                              1,224.00  15.12      766        -2.722    overflow
   Strips at 55%, bands of 140 um             1,224.00  15.12      open       open      pins face
   Strips at 50%                              1,268.16  15.24      204        -1.473    overflow
   Strips at 50%, routability-driven          1,268.16  15.24      11         -1.403    kept
   =========================================  ========  =========  =========  ========  ===========

Bands of 140 um raised the bank stack to 833 um, where four tile pins
faced it within its halo, so the band stays at 120 um. A trial at 45%
(1,321 um, 15.39 mm2) was stopped unplaced, since its column density at
the final area would come to about 41%, at the edge of the 40% target.

The kept outline is 5,554.56 by 2,744.28 um (2.02:1, 15.24 mm2), with the
global route at 11 overflowing cells, none above one track:

.. code-block:: text

   Metal2          282605        108141           38.27%             0 /  0 /  0
   Metal3          536035        213523           39.83%             1 /  0 /  4
   Metal4          694156        184174           26.53%             0 /  0 /  0
   Metal5          903645        204440           22.62%             1 /  0 /  7
   Total          2416441        710278           29.39%             2 /  0 / 11

Its worst paths on the global routes run from the loop scheduler into the
row registers of the outer bank pair (``u_loop_state.memory_row_q``, -1.40
ns before repair), through an ``sg13g2_a22oi_1`` driving 0.2 pF of route
around the inner pair. The route stage repairs such drivers on the global
routes. Only two paths were below -0.2 ns.

.. figure:: top_outline_trial.png

   Placed trial top: queue pair north, bank pairs south.

3 Not run
=========

No trial was taken through detailed routing, and the trials' timing is
with ideal clocks. The 45% trial was not placed.

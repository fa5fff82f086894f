.. ===========================================================================
.. scan_enable_tree.rst: scan enable buffered as a tree before placement
.. ===========================================================================

================
Scan enable tree
================

Case analysis holds ``scan_en`` in both modes, so sign-off never timed it.
Timed in ``shift`` at the slow corner with 12 ns of input delay, the
routed tile of release 1.1 delivers it 49.1 ns after the ``scan_clk`` edge,
and the flat block 51.5 ns:

.. code-block:: text

   FAIL scan enable tile shift slow: 11518 of 11518 SCE pins reached, latest arrival 49.093 ns at
        g_slot[0].g_band[0].u_band.offset_phase_q[17]_reg/SCE, arrival and setup 49.510 ns ..., limit 40.000 ns
   FAIL scan enable flat shift slow: 53190 of 53190 SCE pins reached, latest arrival 51.497 ns at
        u_tile2/g_slot[0].g_band[0].u_band.offset_phase_q[17]_reg/SCE, arrival and setup 51.914 ns ..., limit 40.000 ns

The tile's placement repair had met the library's fanout limit of 8 by
stringing the enable through 1,658 ``sg13g2_buf_1``, up to 75 deep, and
the route stage's repair took it to 86 once the clock stage had hung the
clock gate clones on it. The top's early gain buffering gave it a tree of
``sg13g2_buf_8`` nine deep, which reached the tiles at 14.5 to 15.2 ns on
placement estimates.

The place stage now builds the enable as a tree before global placement
(``flow/lib/scan_enable.tcl``). The ``SCE`` pins of the scan flops and
clock gates are taken in name order, in groups of 8, and each level of the
tree groups the one below it in the same way. The levels use
``sg13g2_buf_2``, ``_4``, ``_8`` and ``_16`` from the leaves up. A tile's
``scan_en`` pin stays on the port net. The top's gain buffering rebuilt
every net of the first such tree and shrank its buffers to ``sg13g2_buf_1``
(19.0 ns at the top's latest pin), so the tree is held through it.

.. table:: Scan enable after placement, slow corner, estimated parasitics, mode ``shift``

   ======================  ============  =====  ===============================  ==========  ============
   Database                Enable pins   Depth  Buffers                          Max fanout  Latest (ns)
   ======================  ============  =====  ===============================  ==========  ============
   tile, release 1.1       10,775        75     1,658 ``buf_1``                  8           42.94
   tile, tree              10,775        4-6    1,347 ``buf_2``, 169 ``buf_4``,  8           15.09
                                                27 ``buf_8``, 3 ``buf_16``
   top, release 1.1        6,923 and 4   9      1,050 ``buf_8``, 8 ``buf_4``,    8           16.01
                           tiles                2 ``buf_2``
   top, tree               6,923 and 4   7-12   849 ``buf_2``, 118 ``buf_4``,    8           17.26
                           tiles                70 ``buf_8``, 2 ``buf_16``
   ======================  ============  =====  ===============================  ==========  ============

Depth counts buffers from the port to a pin. Latest counts from the
``scan_clk`` edge and includes the 12 ns of input delay. The repair after
global placement added 5 long-wire buffers to the tile's tree. At the top,
where the wires are longer, it added 48 wire and slew buffers and sized up
25 of the tree's own. The top's latest pin is 1.2 ns later than with the
gain tree, but the tiles' ``scan_en`` pins are reached at 13.1 to 13.9 ns,
1.3 to 1.6 ns earlier, and that is the start of the flat path into each
tile. The stage figures barely moved:

.. table:: Placement in the mode ``func``, slow corner, ideal clocks

   ==================  ========  ========  =========  ===========  ===========
   Database            WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)   Utilization
   ==================  ========  ========  =========  ===========  ===========
   tile, release 1.1   +0.020    0.0       -0.548     1,356,211    54.6%
   tile, tree          +0.016    0.0       -0.595     1,352,595    54.5%
   top, release 1.1    +0.011    0.0       +0.049     964,539      67.7%
   top, tree           +0.022    0.0       +0.049     948,840      67.7%
   ==================  ========  ========  =========  ===========  ===========

The tile's tree stage on the new placement gave setup +0.201 ns and hold
+0.090 ns at the slow corner (release 1.1 +0.204 and +0.180 ns), 208 hold
buffers in place of 258, and a skew of 0.718 ns at the tree stage's own
report against 0.770. Its clock check line reads 16.283 ns:

.. code-block:: text

   PASS scan enable tile shift slow: 11341 of 11341 SCE pins reached, latest arrival 16.283 ns at
        g_slot[1].g_band[0].u_band.u_gate_total.u_cell/SCE, ..., limit 40.000 ns

The clock stage still connects every clone of a clock gate to the net of
the gate's own ``SCE`` pin, which left 37 leaf nets with 9 to 45 loads. The
route stage's ``repair_design``, tried on the tree stage's database with
placement estimates, splits them into short chains of up to four
``sg13g2_buf_1`` (137 in all), which takes the tile's latest arrival to
17.95 ns at a clone.

The top was placed with release 1.1's tile views. Neither level has been
routed with the tree, so the routed figures of the clock check and the
flat block's figure are still to come.

Flattened tile
==============

The first routed build of the flattened tile (release 1.2 outline, with
``scan_en`` at the channel corner of its east edge) failed the clock check
again:

.. code-block:: text

   FAIL scan enable tile shift slow: ... latest arrival 44.19 ns ..., limit 40.000 ns

Its placement had rebuilt the tree into chains of up to 75
``sg13g2_buf_1`` with eight or nine loads each. The name-order groups,
once placed, spread over the tile, and the repair after global placement
met their long wires with chains from the corner pin. The place stage now
builds the tree again from the placed pins before that repair
(``regroup_scan_enable``). Each level keeps its buffers and its count, the
pins are split in halves across the longer side of their box in
proportion to the buffers, and each buffer moves to the centre of its
group and takes it. The tree is held by dont-touch from its making to the
regroup and again through the stage's repairs.

Three versions failed on the way, each in the first minutes after global
placement of the release build. The timing-driven placer had kept buffers
of its own repair on the tree's nets, which the first version did not
expect. The second made the new buffers with ``insert_buffer``, which
estimated the parasitics of the whole enable net again for each of 1,541
buffers and had not ended after 12 minutes. The third made cells and nets
in the database and deleted the old ones, and ``repair_design`` then
stopped with ORD-2018 and with a crash (signal 11) on drivers that no
longer existed. Holding the tree through global placement and moving its
own buffers avoids all three.

The regrouped tile at placement, on estimated parasitics:

.. code-block:: text

   Scan enable regrouped by location: 1541 buffers in 4 levels, longest sink distance 666.2 um
   scan_en (in) 13.03 > scan_en_level3_9053/X (buf_16) 13.61 > scan_en_level2_9037/X (buf_8) 14.07
     > scan_en_level1_8909/X (buf_4) 14.41 > scan_en_level0_7905/X (buf_2) 14.76 > ...offset_phase_q[14]_reg/SCE

The latest of 10,775 pins is reached at 14.76 ns with the 12 ns of input
delay (first flattened tile 44.19 ns routed).

Routed, in the first release 1.2 run, the tile's clock check reads:

.. code-block:: text

   PASS scan enable tile shift slow: 11398 of 11398 SCE pins reached, latest arrival 17.049 ns at
        gate_clone_191/SCE, arrival and setup 17.247 ns at gate_clone_191/SCE, limit 40.000 ns

The latest pin is a clock gate clone's, on the enable tree that the clock
stage builds for the clones.

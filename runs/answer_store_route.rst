.. ===========================================================================
.. answer_store_route.rst: the top with the answer store, tree and routing
.. ===========================================================================

==================================================
Top with the answer store: tree and global routing
==================================================

1 Run
=====

``make top`` was started on commit fe6e763 from the top's placement with
the answer store (``runs/answer_store.rst``), with the tile's sixth-build
layout and views unchanged. The scan stage and the tree stage ran to the
end, and the route stage stopped in global routing.

.. table:: The top with the answer store after the tree, slow corner unless stated

   ===============================  =====================================
   Figure                           Value
   ===============================  =====================================
   Setup, repaired                  +0.050 ns
   Hold, repaired, fast corner      +0.048 ns
   ``core_clk`` latest sink         4.812 ns (limit 5.1 ns from the ports)
   ``core_clk`` spread              0.882 ns over 14,737 pins
   Tile clock pins                  2.760 to 2.768 ns
   Tree stage time                  about 55 minutes
   ===============================  =====================================

The latest sink sits 0.29 ns inside the insertion limit, against the
review's estimate of 5.25 ns (design review A1). This is the tree stage's
figure on placement estimates, not a routed one.

2 Global routing overflow
=========================

The route stage's first global route, with the layer adjustments of
``flow/lib/layers.tcl`` (0.65 on Metal2, 0.50 on Metal3, 0.15 above),
was still in its extra iterations after more than 90 minutes:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 37/50

A separate global route of the same tree database, stopped after three
extra iterations, left 10,700 gcell edges of overflow (Metal2 2,155,
Metal3 918, Metal4 5,341, Metal5 2,286, usage 41.6%). The same route of
the placed database, before the tree, had none (usage 34.0%). The
overflow lies in the column north of its middle, from x = 2,500 to 3,500
um and y = 1,500 to 2,000 um, and the nets in it are mostly the answer
store's (``u_loop_sched.g_entry[*]``) and its clock gating.

In that region of 1,000 by 500 um the tree stage added 5,118 cells to the
14,672 placed there, and raised their area from 304,872 to 379,182 um2.
Most are the store's clock gating: 1,772 leaf pads, 1,312 gate leaves, 706
cloned gates, 381 enable cells, 169 leaf buffers and 143 dummy loads, with
415 scan lockup latches.

3 Trials
========

Two changes were judged on these databases, each by a global route alone.

.. table:: Global routing trials on the top with the answer store

   ======================================  =========  ==================  ===================
   Trial                                   Database   Extra iterations    Overflow
   ======================================  =========  ==================  ===================
   Stage adjustments (0.65, 0.50, 0.15)    tree       3                   10,700
   Stage adjustments                       placed     none needed         0
   Placement density 0.50, not 0.60        placed     3, then GRT-0229    not reached
   Adjustments 0.50, 0.40, 0.10            tree       10                  37
   Adjustments 0.50, 0.40, 0.10            tree       21 (ended)          0
   ======================================  =========  ==================  ===================

With the lower placement density, the global route of the placed
database overflowed and stopped (GRT-0229, a vertical edge usage of 65,535). Its
tree stage also stopped in ``flow/top/clock.tcl`` on a NULL object. Where
its cells went was not examined, and the change was dropped.

Lower layer adjustments give the router the tracks that the store's
clock gating takes, and left 37 edges of overflow after ten extra
iterations, against 10,700 after three.

A third route of the tree database with those adjustments and the
router's default limit of extra iterations ended with no overflow after
21 of them, in 11 minutes, at -1.640 ns of slow setup before the route
stage's repair (the sixth build read -1.301 ns there).

.. code-block:: text

   Metal3          908946        425845           46.85%             0 /  0 /  0
   Total          3861405       1397377           36.19%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:11:01

The route stage's own run was stopped at its 40th extra iteration, and the
top's adjustments in ``flow/lib/layers.tcl`` are now 0.50 on Metal2, 0.40
on Metal3 and 0.10 above. The tile keeps its own.

4 Route stage with the top's adjustments
========================================

``make top`` was started again on commit dda203c. The tile's route stage
ran again, since ``flow/lib/layers.tcl`` changed, and wrote a database
identical to the sixth build's (same MD5), so the rest of the tile and
the top's floorplan, placement and tree were kept. The top's global route
ended with no overflow in 8 minutes 24 seconds.

.. code-block:: text

   Total          3861405       1400221           36.26%             0 /  0 /  0
   SLACK global slow: setup WNS -1.460 ns TNS -82.0 ns, hold WNS -0.094 ns TNS -0.1 ns
   SLACK repaired slow: setup WNS -3.508 ns TNS -169.7 ns, hold WNS 0.139 ns TNS 0.0 ns
   SLACK repaired fast: setup WNS 0.956 ns TNS 0.0 ns, hold WNS 0.006 ns TNS 0.0 ns
   [INFO DRT-0199]   Number of violations = 57095.
   [INFO DRT-0199]   Number of violations = 16818.

The repair on global routes took the slow setup from -1.460 to -3.508 ns.
The paths behind that loss were not examined. The ECO rounds time the
routed top on its extracted parasitics.

The detailed route ended with no violation, and three rounds of antenna
repair took ``check_antennas`` from 56 nets to 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   SLACK routed slow: setup WNS -1.853 ns TNS -123.2 ns, hold WNS -0.251 ns TNS -2.4 ns
   SLACK routed fast: setup WNS 1.088 ns TNS 0.0 ns, hold WNS -0.185 ns TNS -2.5 ns

5 Not done
==========

The first ECO round had started when this record was written, and read
the routed top on its extracted parasitics at -4.736 ns of slow setup (TNS
-1,069.0 ns), against -1.724 ns in the sixth build, with +0.111 ns of slow
hold and -0.007 ns of fast hold. The paths behind it were not examined. No ECO
round, antenna round or sign-off of the top with the answer store has
ended.

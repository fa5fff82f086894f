.. ===========================================================================
.. tie_and_enable_trees.rst: tie nets and the shift enable after placement
.. ===========================================================================

=============================
Tie nets and the shift enable
=============================

The first placed tiles met the electrical limits in the place stage's own
report, but the mode reports showed thousands of slew violations:

.. code-block:: text

   u_dump.prompt_word_q[50]_reg/RESET_B    2.51   88.05  -85.55 (VIOLATED)
   g_slot[0].g_band[0].u_band.fetch_data[1]_reg/SCE    2.51  137.71 -135.21 (VIOLATED)

The first net is the single ``sg13g2_tiehi`` that synthesis leaves for
every flop without a reset (6,653 loads). The second is ``scan_en``, which
drives every ``SCE`` pin once the scan flops are swapped in. Repair leaves
both alone: the tie net is constant, and the shift enable is held by case
analysis in the functional constraints that the flow reads.

The floorplan stage now gives each tie load its own tie cell with
``repair_tie_fanout`` before the outline is sized, and the place stage
lifts the case analysis on ``scan_en`` so that repair builds its tree.
Sign-off still holds ``scan_en`` by case analysis in each mode. The
floorplan check also found that the cells added by placement and repair
had no supply connection, so the place stage runs ``global_connect`` after
detailed placement.

.. table:: Tile after placement, slow corner, ideal clocks, mode ``func``

   =====================  ========  ========  =========  ===========  =================
   Run                    WNS (ns)  TNS (ns)  Hold (ns)  Utilization  Worst slew (ns)
   =====================  ========  ========  =========  ===========  =================
   Before                 -0.965    -392.5    -0.618     55.2%        137.7 (``SCE``)
   Ties and enable tree   -1.666    -813.9    -0.596     57.7%        within limits
   Ties in the outline    -1.764    -803.6    -0.612     55.7%        within limits
   =====================  ========  ========  =========  ===========  =================

Setup is 0.7 ns worse, because the functional paths now carry the loads of
the buffered enable tree and the 6,807 tie cells take placement area next
to the flops. Utilization rose by 2.5 points, which moved the tile out of
the 52% +- 4 target, so the outline is now sized with the tie cells
counted (1,966.08 by 1,413.72 um in place of 1,934.40 by 1,387.26 um). The worst path is unchanged: the carry of ``code_sum`` into
``data_current_q`` (see the record of the ABC delay target).

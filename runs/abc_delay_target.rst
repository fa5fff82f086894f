.. ===========================================================================
.. abc_delay_target.rst: ABC mapping with an explicit delay target
.. ===========================================================================

===============================
ABC mapping with a delay target
===============================

The placed tile missed setup by 0.97 ns at the slow corner with ideal
clocks. The worst paths run from ``code_phase_q`` through the carry of
``code_sum`` into ``g_e1_code.data_current_q``, and the carry is mapped as
a chain of about 30 ``sg13g2_nand3_1`` cells in spite of the Han-Carlson
carry map.

ABC's own timing report on the tile reads::

   ABC: WireLoad = "100k"  Gates =  60321 ( 9.3 %)  Area = 546961.81  Delay =1327576.88 ps

The wire-load model puts the reset and enable nets, which drive thousands
of flops, at more than a millisecond. Without a target, ``map`` takes the
latest arrival as the required time everywhere, so it recovers area on
every shorter path and the adders fall back to ripple chains. The trial
passed a target of 80% of the core period (6,516 ps) to ``map``.

.. table:: Tile after placement, slow corner, ideal clocks

   ======================  ===========  ============  ============  ==========
   Mapping                 WNS (ns)     TNS (ns)      Hold (ns)     Instances
   ======================  ===========  ============  ============  ==========
   No target               -0.965       -392.5        -0.618        80,018
   ``map -D 6516``         -2.119       -1,014.2      -0.606        80,274
   ======================  ===========  ============  ============  ==========

The target made the same path 1.15 ns slower, so it was dropped and the
mapping stays as the reference flow's area script with the core period
given to sizing only. The ripple carry on ``code_sum`` is still open: a
small module with the same 33-bit sum maps to a prefix carry of 1.4 ns, so
the chain comes from the mapping of the full tile, and the next attempt is
to keep the wire-load model out of ABC's timing. The record of the
mapping by module gives that attempt and the cause that it found.

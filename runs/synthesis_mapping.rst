.. ===========================================================================
.. synthesis_mapping.rst: mapping by module and placement timing repair
.. ===========================================================================

=============================================
Mapping by module and placement timing repair
=============================================

The trial placements missed the core period at both levels, and the worst
paths ran through ripple carries although every adder goes through the
Han-Carlson carry map. Two causes were found in the synthesis log.

First, synth's own generic ABC pass (``&fraig -x; scorr; dc2; dretime;
&dch -f; &nf``) rewrites the logic for area before the library mapping,
and its rewriting turned the prefix trees back into chains. Second, the
library mapping ran on the flat netlist, for which ABC selects the
largest wire-load model of the kit's Liberty:

.. code-block:: text

   ABC: WireLoad = "100k"  Gates =  60321 ( 9.3 %)  Area = 546961.81  Delay =1327576.88 ps

With that model every net with more than a few loads reads as
microseconds, so the mapper sees no critical path among the real ones and
the buffering step sizes every net for the model. The tile came out with
80,137 buffers for 70,766 logic cells.

The flow now keeps the hierarchy through the mapping, so that each module
gets the wire-load model of its own size (``0_5k`` to ``10k``), and leaves
synth's generic ABC pass out (``synth -noabc``). Placement also runs
``repair_timing`` on the legal placement, after the electrical repair. On
the global placement the same command made no progress on the top in
twelve minutes.

The table below gives the tile at each step, at the slow corner in the
mode ``func`` with ideal clocks, 5% derates and the specification's
uncertainty. Cells are the synthesized netlist's, buffers included.

.. table:: Tile placement by mapping

   ============================  ========  ===========  ==========  ===========
   Mapping                       Cells     WNS (ns)     TNS (ns)    Cell area
   ============================  ========  ===========  ==========  ===========
   Flat, synth's ABC pass        150,903   -1.764       -803.6      1,358,753
   By module                     81,157    -1.169       -127.6      1,369,447
   By module, repair_timing      81,157    -0.607       -2.9        1,370,558
   By module, ``-noabc``         86,336    -0.640       -2.4        1,393,245
   The same, repair_timing       86,336    -0.036       -0.0        1,393,245
   ============================  ========  ===========  ==========  ===========

The repair on the netlist mapped by module alone strung chains of about
thirty ``sg13g2_buf_1`` cells (named ``rebuffer*``) on the ripple carry of
``code_sum`` and left it at -0.607 ns. With the prefix carries kept, the
same repair needed 2 buffers and 7 resized cells and took 9 s.

The top went from -13.486 ns (flat) to -11.00 ns with the mapping by
module alone, and to -3.00 ns after one repair. Its remaining misses are
in the next record's run.

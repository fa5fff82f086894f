.. ===========================================================================
.. top_repair.rst: electrical and timing repair of the placed top
.. ===========================================================================

=================================
Repair of the placed top
=================================

With the mapping by module the top's logic has at most about twenty gates
between registers, yet the placed top missed the core period by 13.5 ns.
The worst paths were made of buffers that the electrical repair had put on
the long nets of the center column, each ``sg13g2_buf_1`` driving up to
0.28 pF with a slew near 1.8 ns:

.. code-block:: text

   4    0.284    1.783    1.358    2.372 ^ fanout8824/X (sg13g2_buf_1)
   4    0.252    1.581    1.386    3.758 ^ fanout8823/X (sg13g2_buf_1)
   6    0.278    1.752    1.560    5.318 ^ fanout8810/X (sg13g2_buf_1)

The library's slew limit of 2.5 ns allows such chains, so the flow now
repairs the top to a slew of 0.75 ns. The timing repair then stalled: with
the full move sequence, ``repair_timing`` stayed in its first iteration
for more than twenty minutes, each move recomputing the delays of the long
nets. With resizing and pin swaps alone it ran 3,161 iterations in 505 s.

.. table:: Trial top after placement, slow corner, ideal clocks

   ====================================  ===========  ==========  ==========
   Step                                  WNS (ns)     TNS (ns)    Time (s)
   ====================================  ===========  ==========  ==========
   Electrical repair at the library      -13.52       -9,150.4    about 700
   Electrical repair at 0.75 ns          -7.65        -3,921.8    1,942
   Timing repair, sizing and swaps       -1.41        -414.6      505
   ====================================  ===========  ==========  ==========

The trial database was synthesized before two RTL changes that its worst
paths called for: the window grant of the loop state is now decided per
bank, and the discriminator forms both signs of its start vector before
the flip selects one. Its remaining misses are spread over the CORDIC
iterations, the constant multipliers of the loop filter, the combiner's
averages and the bank input registers, at -1.0 to -1.4 ns, so the top
stays above the bound of -0.41 ns after placement. Timing-driven global
placement, which could shorten the column's long nets, was not run,
because its first virtual repair did not finish in twenty minutes.

.. ===========================================================================
.. answer_store.rst: dumps of every E5 phase kept by an answer store
.. ===========================================================================

=====================================
Answer store for every E5 phase
=====================================

With all 16 satellites in test mode and the E5 integration ends 46 to 144
cycles after the E1 ends, dumps were replaced before their job read them
in every integration. Each channel-band holds one dump, so the E1 and E5
dumps of a count are pending together for 192 cycles less their distance,
and the 16 requests of a count, one on each slot of the 9-cycle job grid,
spanned 135 cycles. The directed run ``e5_phase_sweep`` failed on the
sixth 1.2 build's RTL:

.. code-block:: text

   offset 51: overruns 9, records without all bands 0
   offset 75: overruns 51, records without all bands 12
   offset 95: overruns 79, records without all bands 20
   offset 111: overruns 92, records without all bands 40
   offset 141: overruns 23, records without all bands 8

Cause and fix
=============

The loss came from tying the read of a satellite's dumps to its slot on
the job grid. The mend reads a due satellite from its tile at once, the
four tiles in parallel, into a per-satellite entry of an answer store in
``loop_sched``, and launches jobs from the store on the grid. The tile and
its ports are unchanged. The plan change was reviewed before it was fixed
(design review D8 and A1 to A5).

The first version launched every job from the store, no earlier than 12
cycles after its fetch. It passed the sweep, but the locked bench failed
two runs. Records left 16 cycles later than before, so ``apb`` read 79
records of 80 after five integrations, and an answer read at the fetch
discarded the dumps of a satellite enabled a few cycles before its
integration end, so the ``conflicts`` disable sweep never saw a job
written. A launch now takes either a stored job or a due satellite that
its tile fetches in the launch cycle, and a job forms if the satellite is
enabled at age 4, as before the store. The first placement of the top with
the store read -2.31 ns at ``u_amb_fix.e5b_minus_e5a_q[39]``, behind the
job summary read combinationally from the store through a 16-to-1
multiplexer. The summary is registered at age 9 again, with the E5b beat
that arrives in that cycle taken from the beat register. The second read
-1.27 ns at ``u_loop_sched.item_prompt_q[9]``, behind the emission decode
and a 48-to-1 entry multiplexer. The entry of each item and each secondary
lookup is now selected a cycle ahead.

Results
=======

The figures below are of commit ead23d8, from ``signoff run --only
lock,design,bench`` and ``make check-fault-e5_phase_sweep``.

.. table:: E5 phase sweep, eight judged counts of 16 satellites per offset

   ======  ====================  ====================  ================================
   Offset  Dump overruns before  Dump overruns after   Records without all bands after
   ======  ====================  ====================  ================================
   51      9                     0                     0 of 128
   75      51                    0                     0 of 128
   95      79                    0                     0 of 128
   111     92                    0                     0 of 128
   141     23                    0                     0 of 128
   ======  ====================  ====================  ================================

No job overrun is counted in the judged counts, and every record of kind
0 carries the carrier cycles of its count's E1 dump. The locked bench
passes 19 of 19 runs (``bench_fix_cycles`` 25,717, 16 satellites fixed).

.. table:: Top synthesis and placement before and after the store

   ==============================  ===========  ==========
   Figure                          Before       After
   ==============================  ===========  ==========
   Cells after synthesis           47,142       67,737
   Flops after synthesis           7,070        14,690
   Cell area after synthesis       1,368,339    1,860,591
   (um2)
   Center column (um)              1,268        1,774
   Die (mm2)                       15.27        16.66
   Slow setup at placement (ns)    +0.022       +0.001
   Fast hold at placement (ns)     +0.049       +0.049
   ==============================  ===========  ==========

The "before" placement figures are of the run "top, enable tree" in the
runs table, the others of the sixth 1.2 build. The column is now set by
its cells rather than by the strips that carry the stack nets, and the die
is 6,055 by 2,752 um (2.20:1), under its limit of 20.2 mm2. The first two
placements with the store read -2.31 ns, at the job summary, and -1.27 ns,
at the item registers, as described above. Both were mended in the RTL
before the figures of this table.

Not run
=======

The top was not laid out with the store beyond placement (``make
place-top``), and neither level was signed off on this RTL. The tile's RTL
is unchanged. The antenna gates of the sixth build's top are not mended.

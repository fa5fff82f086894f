.. ===========================================================================
.. release_1_2_run5.rst: fifth build, tile answers by count
.. ===========================================================================

===============================================================
Release 1.2, fifth build: tile answers by count, never joined
===============================================================

1 Cause and fix
===============

A job's request read every pending dump of its slot, and ``loop_sched``
discarded E5 dumps whose count differed from the E1 count. An E5 dump that
became pending in the cycle in which a satellite's window closed, or after
it and before the request, carries the next count (specification 3.5), so
the closing job read it and threw it away. With the E5 ends at the E1 half
point this repeated at every count: the next job found no E5 dump, waited
for its own window to close, and took the following count's E5 dumps in
turn. Every record after an E5 restart at that phase had bands 001. The
end mark of an E5 integration in the closing cycle was also given to the
closing window, which kept the next job waiting in test mode.

A second fault sat in the tile. A channel-band's dump registers load the
phase snapshots at edge 5 of the last slot and the sums and count at edge
7. An answer whose request fell in those cycles joined the phases or the
sums of one integration with those of the next.

The mend (commit 1f030d6) is in ``tile_dump`` and ``loop_sched``:

- At the request, an E5 dump whose count equals the count of the slot's E1
  integration in progress is left out of the answer while that E1
  channel-band is integrating. It stays pending and joins the next job.
- A band whose pending bit is low in any cycle from the request to its
  second beat, which it is while its dump registers load, is answered with
  an empty second beat (band 3) and stays pending. An answer whose E1 band
  is emptied forms no job.
- An E5 end mark in the closing cycle belongs to the next window.

Interface 2.1 states the answer rule, and specification 5.1 states once
which E5 dumps join a job and what the job grid serves at any E5 phase.

.. table:: Directed runs on the mended RTL and on their bad cases

   ====================  =================================  ==========================================
   Run                   Mended RTL                         Bad case (``tests/cases/faults``)
   ====================  =================================  ==========================================
   ``e5_half_close``     passes: 12 windows with the E5     count rule taken out: records with bands
                         pending bits rising with           001 at offsets 97 and 99. On the RTL of
                         ``dmp_half``, every judged record  4dd5c29 every record at offset 97 has
                         111                                bands 001 (12 checks)
   ``tile_answer``       passes: 78 requests at every       empty second beat taken out: 336 checks
                         cycle around each load, 23 empty   fail, 23 second beats sent whole across a
                         second beats where expected, 44    load, 15 of them joining two integrations
                         E5 dumps left out and answered
                         with their E1 dump
   ``e5_phase_sweep``    fails (listed miss, below)         fails
   ====================  =================================  ==========================================

The five earlier directed runs, the locked bench (19 of 19) and the
comparison with release 1.0 (96 of 96, its copy taking the same mend in
``tests/cases/compare/mends_1_0.patch``) pass on the mended RTL.

``e5_phase_sweep`` runs all 16 satellites in test mode with the E5 ends
51, 75, 95, 111 and 141 cycles after the E1 ends. It fails on both RTLs.
Each channel-band holds one dump, and the 16 requests of a count span 135
cycles of the 9-cycle job grid, so the E1 and E5 dumps of a count are
pending together long enough only within about 46 cycles of each other
(design review D8). The mend changes how the loss shows.

.. table:: ``e5_phase_sweep``, eight judged counts per offset

   ========  ==========================  ==========================  ==========================
   Offset    RTL of 4dd5c29: overruns,   Mended RTL: overruns,       Records with the carrier
   (cycles)  counts without a record,    counts without a record,    cycles of another count
             records without both E5     records without both E5     (4dd5c29, mended)
   ========  ==========================  ==========================  ==========================
   51        12, 3, 5                    9, 8, 0                     0, 0
   75        51, 12, 12                  51, 12, 12                  0, 0
   95        79, 20, 20                  79, 28, 20                  8, 0
   111       9, 0, 34                    92, 0, 40                   0, 0
   141       9, 0, 8                     23, 0, 8                    0, 0
   ========  ==========================  ==========================  ==========================

At 111 and 141 cycles the old RTL read the next count's E5 dumps into a
job and discarded them without an overrun. They now stay pending and are
counted when the next E5 end replaces them. At 51 and 95 cycles the
records that joined two integrations are gone, and the job that would
have read an E1 dump being replaced forms no record.

2 Run
=====

The build ran in the working checkout, whose build folder held the fourth
build. The tile's RTL had changed, so ``make tile`` ran every tile stage
from synthesis with eight threads, and ``make top`` then ran every top
stage on the tile's new views. The top's synthesis ran while the tile was
routed. The tile's sign-off (six cores) ran beside the top's build.

The tile's first pass through its ECO rounds ended at -0.180 ns of slow
setup. The second round's repair stopped at -0.008 ns, and its routes left
a prompt word path with an ``sg13g2_nand4_1`` that drove 99 fF of route:

.. code-block:: text

   Fanout  Cap     Slew    Delay    Time
     1     0.099   1.770   1.495    8.786 v _133563_/Y (sg13g2_nand4_1)
     1     0.060   0.151   0.557    9.343 v place26465/X (sg13g2_buf_4)
                                    9.777 v u_dump.prompt_word_q[39]_reg/D
                                   -0.180   slack (VIOLATED)

The last round had buffered only the nets near a limit. It now also
repairs setup and hold once more on the second round's extraction, and
judges the limits again after that repair (commit d5fb224). ``make tile``
ran the tile again from that round, which changed 16 cells and rerouted 40
nets, and the final tile reads +0.071 ns at ``scan_out[2]`` and +0.15 ns on
the prompt word path.

.. table:: Timing of the flow, slow corner unless stated

   ===========================  =========================  =========================
   Stage                        Tile                       Top
   ===========================  =========================  =========================
   Tree, repaired               +0.194 ns                  +0.092 ns
   Routed, extracted            -1.370 ns (TNS -54.7)      -1.060 ns (TNS -19.4)
   First ECO round, extracted   -0.259 ns                  -0.433 ns
   Second ECO round, extracted  -0.180 ns                  -0.481 ns
   Final, setup                 +0.071 ns                  +0.385 ns
   Final, fast hold             +0.032 ns                  +0.051 ns
   ===========================  =========================  =========================

The tile's flop skew is 0.439 ns and its insertion 2.325 ns at the slow
corner (``make check-clocks-tile-func-slow``), against 0.351 and 2.182 ns
in the fourth build.

The top's second round sized to +0.445 ns, and its routes left the bank
window read register at -0.481 ns, with the window acknowledge at
-0.18 ns:

.. code-block:: text

   Fanout  Cap     Slew    Delay    Time
     8     0.188   1.211   0.938    7.975 ^ _72621_/Y (sg13g2_nor2_2)
     8     0.653   0.071   0.244    9.878 v gain7522/X (sg13g2_buf_16)
     2     0.031   0.454   1.283   11.162 ^ _77583_/Y (sg13g2_nor2_2)
                                   11.766 v u_loop_state.window_read_q_reg/D
                                   -0.485   slack (VIOLATED)

The path starts at a ``SAT_ENABLE`` register and ends at the window read
register beside the south banks. No larger size of those two gates exists,
and the buffer already is the largest. A first change of the last round ran
``repair_timing`` there as well, and it only swapped three pins, counting
+0.334 ns on estimates of the touched nets, so that run was stopped before
its routes. The last round now buffers the slow stages of the worst paths
on the extraction: a gate other than a buffer that drives over 0.1 pF gets
an ``sg13g2_buf_8`` beside it, and an input pin behind more than 0.4 ns of
wire gets one halfway from its driver (commit 56000bb). It buffered the
two stages above, and the final top reads +0.385 ns.

3 Results
=========

The tile's recorded sign-off run (``make signoff-tile
SIGNOFF_FLAGS=--record``, six cores, 4,211 s) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 744 s
   PASS  lvs          10 of 10 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 3619 s
   PASS  drc          3 of 3 items passed, 4211 s
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=2.8377e+06 cell_area_um2=1.4558e+06 power_mw=51.615
            setup_slack_ns=0.069261 hold_slack_ns=0.059063

The top's recorded run (six cores, 3,343 s) failed its electrical check
and left the listed latency goal open:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 392 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_loop_state.u_bank3.u_macro/A_DOUT[63] 69.14 fF (at most 64)
   PASS  clocks       19 of 19 items passed, 640 s
   PASS  lvs          12 of 12 items passed, 1143 s
   PASS  ir           2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 2644 s
   PASS  mutants      2 of 2 items passed, 3343 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF FAIL top (not signed off): 28 passed; failed: electrical; open: goals; ...
   figures: ... die_area_um2=1.5272e+07 cell_area_um2=1.0023e+06 power_mw=272.21
            setup_slack_ns=0.46529 hold_slack_ns=0.058497

The SRAM output drives one wire buffer. The last round's limit buffering
found no macro pin within 5% of a limit on the second round's extraction,
so the net grew in that round's routes or reads higher in the sign-off's
extraction. It is listed in ``signoff/pending`` and was not repaired in
this build. IR drop is 0.282% (VDD) and 0.268% (VSS).

.. table:: Own checks on the fifth build

   ==========================  ========================================================  ====================
   Check                       Result                                                    Bad case
   ==========================  ========================================================  ====================
   ``check-faults``            7 of 8 runs pass; ``e5_phase_sweep`` fails (listed)       8 of 8 rejected
   ``check-compare``           96 of 96 runs match (1.0 with the same mends)             2 of 2 rejected
   ``check-epoch-drift``       passes (100 epochs, 404 records)                          rejected
   ``check-tile-ports``        4 runs pass                                               10 of 10 rejected
   ``check-floorplan``         tile and top pass, column density 41.1%, die 15.27 mm2    rejected
   ``check-clocks``            12 runs pass; block ``core_clk`` skew 0.788 ns, latest    3 of 3 rejected
                               flop 4.427 ns, SRAM clock pins 0.491 to 0.663 ns ahead
                               (slow); tile skew 0.439 ns, insertion 2.325 ns
   ``check-hold``              tile 0.26% (233 cells), top 0.52% (322), 0.30% placed     2 of 2 rejected
   ``check-flat``              6 runs pass; func setup +0.146 ns (slow), hold +0.035 ns  rejected
                               (fast); shift hold +0.006 ns (slow), +0.047 ns (fast)
   ``check-scan``              top and tile chains, six runs each                        rejected
   ``check-reset-x``           no unknown control output at either level                 rejected
   ``supply-sources``          both nets' straps end at x 20.16 and 5,529.60 um, 218     3 of 3 rejected
                               points written
   ==========================  ========================================================  ====================

4 Open and not run
==================

- The top's electrical miss above, and the dump-latency goal.
- ``e5_phase_sweep`` fails: with all 16 satellites in test mode the E5
  ends 46 to 144 cycles after the E1 ends lose dumps (section 1).
- The release run and the runs under the release bars were not made, and
  the hand-off views were not rebuilt. Under the release bars the tile's
  mutant check would read 25 of 30 against its bar of 26.

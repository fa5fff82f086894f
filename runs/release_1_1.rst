.. ===========================================================================
.. release_1_1.rst: the clean sign-off run of release 1.1
.. ===========================================================================

==========================
Release 1.1 sign-off run
==========================

1 Run
=====

Release 1.1 was cut from one build that started empty, in a fresh clone of
commit 8b5c0fb with its own ``build/`` link. The flow ran with eight
threads and each sign-off run with six. The first invocation built the
tile and was stopped when a separate build of the top at the same commit
failed the project's clock check. The top's clock script was corrected
twice, and the last invocation ran at commit 144ba97. Those commits change
only ``flow/top/clock.tcl``, so make found the tile's stages current and
kept them, and rebuilt the top from its clock tree.

.. table:: Invocations on the release build

   =====  =====  ===========  ==================================================================
   Start  End    Commit       Outcome
   =====  =====  ===========  ==================================================================
   19:26  20:58  8b5c0fb      Tile built to GDS and views, tile sign-off and the top's clock
                              tree begun. Stopped after the separate top build below.
   20:59  21:02  77606c9      Top clock tree with the first fix, which left the pad rounds as
                              they were (registers at 5.218 ns on estimates). Stopped.
   21:03  21:18  4721b35      Tiles no longer padded after the registers; registers 0.06 ns
                              past the tiles' latest flop on estimates. Stopped.
   21:18  00:35  144ba97      Top rebuilt from its clock tree, both levels recorded and signed
                              off under the release bars, own checks, hand-off views and
                              their retiming
   =====  =====  ===========  ==================================================================

The tile of the release build is the tile of the recorded 1.1 build: its
routed and final databases, netlist, parasitics and timing views are the
same files byte for byte, and its GDS differs only in the dates of its
header records.

2 Clock check of the clean top
==============================

The recorded 1.1 top had kept its routed database from the second gated
tile's views. To see the top that a clean build gives, the top was built
by ``make top`` at commit 8b5c0fb in a separate build with a copy of the
recorded tile (19:45 to 20:12), and ``make check-clocks`` was run on it:

.. code-block:: text

   PASS skew flat func slow core_clk: 0.745 ns over 48863 flops (4.244 ns at
     u_tile3/g_slot[0].g_band[1].u_band.carrier_q_q[2]_reg/CLK to 4.989 ns at
     u_reg_file.dump_overruns_q[1]_reg/CLK, mean 4.566 ns), limit 0.800 ns
   FAIL top registers flat func slow core_clk: latest 4.989 ns at
     u_reg_file.dump_overruns_q[1]_reg/CLK over 6291 flops, limit 4.988 ns

Its flat timing passed (+0.238 ns of slow setup, +0.038 ns of fast hold).
The cause lay in the clock script's pad rounds, which pad the tiles to the
latest of them and the top's registers, ahead of both split buffers, until
the registers meet the tiles' latest flop, or the tiles the registers. The
fourth register pad took the registers from 4.987 to 5.108 ns on placement
estimates, 0.05 ns past the tiles' 5.061 ns, so the next round padded every
tile after the registers, and the registers once more after the tiles. The
recorded top had stopped after four pads with the two sides level. A first
fix, which took out a register pad more than 0.05 ns past the tiles, did
not act, because each pad stayed within that tolerance.

The corrected rule pads the tiles only to the latest tile once the
registers carry a pad, and takes out a register pad that puts the
registers past the tiles' latest flop. The pad rounds of the release build
read:

.. code-block:: text

   Pad round 2: tiles' latest flop 5.061 ns, registers 4.865 ns
   Pad round 3: tiles' latest flop 5.061 ns, registers 4.987 ns
   Register pad 3 taken out, registers past the tiles' 5.061 ns
   Registers: 3 pads, latest at 4.989 ns

The routed top then passed the clock check in the release run's own
checks, with its latest register 0.28 ns inside the rule:

.. code-block:: text

   PASS skew flat func slow core_clk: 0.635 ns over 48863 flops (4.073 ns at
     u_tile0/g_slot[0].g_band[1].u_band.carrier_q_q[2]_reg/CLK to 4.708 ns at
     u_loop_filter.base_partial_q[7]_reg/CLK, mean 4.395 ns), limit 0.800 ns
   PASS top registers flat func slow core_clk: latest 4.708 ns at
     u_loop_filter.base_partial_q[7]_reg/CLK over 6291 flops, limit 4.988 ns

3 Verdicts
==========

Both levels pass in both runs. The tile's figures equal the ones recorded
for the third gated tile, because the tile is the same. The top's recorded
figures are new, and ``runs/signoff.csv`` holds them.

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

Each release-bar run compared its figures with the record (``record``: 21
of 21 items at both levels). The recorded runs ran 862 rules of the kit's
DRC at each level, and the release-bar runs 590, leaving out the kit's
extra rules. Under the release bars the tile's mutants are 26 of 30 and 16
of 20, and its line and branch coverage 99.6% and 98.8%, without the tile
port bench that the recorded run includes (100%, 99.2%). The top reads 27
of 30 and 16 of 20 mutants, and 98.7% and 97.7% coverage.

4 Own checks
============

Every check of the project's own passed, and each bad case failed as it
must. The lines below are from the release run's log.

.. code-block:: text

   SCAN PASS: 4 chains in 6 runs, tile level, build/tile/6_final.v, 125 s
   SCAN PASS: 16 chains in 6 runs, top level, build/top/6_final.v, 291 s
   RESET_X PASS: 648 core cycles and 264 APB cycles checked, 25 reads, 0 unknown
   PASS skew tile func slow core_clk: 0.563 ns over 10643 flops, limit 0.600 ns
   PASS insertion tile func slow core_clk: 2.382 ns, limit 2.700 ns
   PASS hold area as placed: 25888 um2 (top 7729, 4 x tile 4540), 0.38% of 6861370 um2 of standard cells, limit 8%
   PASS setup func slow: WNS 0.238 ns, TNS 0.0 ns
   PASS hold func fast: WNS 0.038 ns, TNS 0.0 ns
   PASS channels: 2 channels of 37.8, 37.8 um, at most 40.0 um
   epoch_drift: 100 epochs, 1212 prompt words, 404 records, 100 sample-boundary crossings, 396 E5 secondary sign changes
   +test=resets: BENCH PASS
   CHAIN  3 found  2659 expected  2660 wrong   32 FAIL
   scan_shift rejected the bad case as expected
   FAIL top registers flat func slow core_clk: latest 6.806 ns at u_amb_fix.clear_q_reg/CLK over 6291 flops, limit 4.988 ns
   clock_trees rejected the bad case as expected

The comparison with release 1.0 (``make check-compare``) copied the RTL of
commit d6549df and passed all 96 runs: the locked benches and the directed
benches at the tile and the top, each from zeros, ones and random start
states. Its bad cases failed as they must: the
accumulator gate without its load clear at both levels, the control reset
case, and a gate cell without its latch:

.. code-block:: text

   the comparison rejected tests/cases/compare/accumulator_clear.patch at both levels as expected
   the comparison rejected tests/cases/compare/control_reset.patch as expected
   gate order case rejected the gate cell without its latch as expected

The tile port bench passed its four runs and rejected all 14 of its bad
cases, and the feed-point writer rejected its three bad databases.

``make handoff`` wrote the GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and plain SDC per mode and corner of both levels.
``make check-handoff`` retimed all 24 mode and corner items in a fresh
timer within 0.344 ps of the signed-off slacks, and its bad case, an SDC
without the core hold uncertainty, failed:

.. code-block:: text

   PASS setup top func slow_1p08V_125C: hand-off 0.579510 ns, sign-off 0.579510 ns, difference -0.000 ps
   PASS hold top func fast_1p32V_m40C: hand-off 0.072321 ns, sign-off 0.072321 ns, difference 0.000 ps
   FAIL hold tile func fast_1p32V_m40C: hand-off 0.114228 ns, sign-off 0.064228 ns, difference 50.000 ps
   check_handoff rejected the bad case as expected

5 Figures
=========

The table compares release 1.1 with release 1.0, each from its own
release run. Power is the sign-off's own groups at the typical corner over
the tracking window of the workload run (109,000 to 126,000 ns); release
1.0's window figures come from its own build (release 1.0 power over the
tracking window). The top's SRAM power is its macro power less the four
tiles.

.. table:: Release 1.0 and release 1.1

   ==========================================  ====================  ====================
   Figure                                      Release 1.0           Release 1.1
   ==========================================  ====================  ====================
   Tile power, window                          122.09 mW             52.18 mW
   Tile clock tree and gates                   55.94 mW              20.60 mW
   Tile flops and latches                      54.97 mW              20.34 mW
   Tile logic                                  11.04 mW              11.14 mW
   Tile SRAM                                   0.11 mW               0.11 mW
   Block power, window                         594.26 mW             272.70 mW
   Top's own clock tree                        47.94 mW              20.35 mW
   Top's own flops and latches                 35.23 mW              22.13 mW
   Top's own logic                             12.65 mW              11.42 mW
   Top's SRAMs                                 10.06 mW              10.07 mW
   Standard-cell area, tile                    1,536,425 um2         1,455,998 um2
   Standard-cell area, top                     1,127,842 um2         1,037,378 um2
   Die, top                                    20.156 mm2            19.509 mm2
   Slow setup, tile and top                    +0.190, +0.148 ns     +0.251, +0.580 ns
   Fast hold, tile and top                     +0.058, +0.050 ns     +0.064, +0.072 ns
   Flat slow setup and fast hold               +0.021, +0.037 ns     +0.238, +0.038 ns
   Tile skew and insertion, slow               0.234, 1.950 ns       0.563, 2.382 ns
   Block ``core_clk`` skew, slow               0.479 ns              0.635 ns
   Latest ``core_clk`` flop, slow              4.988 ns              4.708 ns
   Hold buffers, tile, top, as placed          0.18%, 0.45%, 0.22%   0.31%, 0.75%, 0.38%
   Static drop, top, fed at the strap ends     0.702% (4.0 um)       0.290% (8.0 um)
   Static drop, tile                           0.122%                0.042%
   ==========================================  ====================  ====================

The 1.0 drop fed at the strap ends comes from a run on the release 1.0
database with feed points generated at its own strap ends; release 1.0
itself was signed off with its straps fed along their length (0.048%).

6 Not run
=========

The release-bar runs did not run the kit's extra DRC rules at either level
(the recorded runs did, 862 rules each, and passed), and their tile mutants
and coverage leave out the tile port bench. Capture-mode test through the
clock gates, LVS inside the tiles and SRAMs at the top, and metal density
were not run. The figures of power and IR drop rest on typical SRAM models
and on the tiles' own power, so they are estimates. The hold-buffer check
has no cause of its own for clock gate enables.

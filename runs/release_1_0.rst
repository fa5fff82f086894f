.. ===========================================================================
.. release_1_0.rst: the clean sign-off run of release 1.0
.. ===========================================================================

==========================
Release 1.0 sign-off run
==========================

1 Run
=====

Release 1.0 was cut from one build that started empty, in a fresh clone of
commit d313b9c with its own ``build/`` link. The flow ran with eight
threads and each sign-off run with six. The design inputs did not change
between the three invocations below. The last one ran at commit 2ab2050,
which differs from d313b9c only in the Makefile's ``release`` target, so
make found the stages that the first two had built current and kept them.

.. table:: Invocations on the release build

   =====  =====  ====================================================  ================================================
   Start  End    Command                                               Outcome
   =====  =====  ====================================================  ================================================
   15:38  16:57  ``make signoff SIGNOFF_FLAGS="--record --release"``   Tile built to GDS and views; the sign-off
                                                                       refused the flags, and the top went on to its
                                                                       clock tree. Stopped.
   16:57  17:16  ``make signoff SIGNOFF_FLAGS=--record``               The tile's sign-off was ended by the kernel's
                                                                       out-of-memory killer, with a second build
                                                                       signing off on the machine. Stopped.
   17:16  20:21  ``make release``                                      Top routed and finished, both levels recorded
                                                                       and signed off under the release bars, own
                                                                       checks, hand-off views and their retiming
   =====  =====  ====================================================  ================================================

The first refusal was the sign-off command's own line:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A run under the release bars compares its figures with the record, so the
record must already hold them. ``make release`` therefore runs each level
twice, recorded and then with ``--release``, and keeps the first run's folder
beside the second. The second stop came from running a second build's
sign-off on the same 47 GB machine; the release run was then alone on it.

2 Verdicts
==========

Both levels pass in both runs. The tile's recorded figures equal the ones
committed since its second pass, because the tile rebuilt byte for byte
(netlist, routed DEF and views). The top's recorded figures are new, as this
is the first sign-off of the sixth top pass.

.. code-block:: text

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

The release run leaves out the kit's extra DRC rules above 10,000 cells and
the tile's extra bench, which the recorded runs included: the recorded
tile run ran 862 DRC rules and the release run 590, and the top's recorded
DRC took 78 minutes. Without the tile port bench the tile's mutants fall
from 28 to 26 of 30 (bar 85%, so 26), and line coverage from 100% to 99.6%.

3 Own checks
============

Every check of the project's own passed, and each bad case failed as it
must.

.. code-block:: text

   SCAN PASS: 4 chains in 6 runs, tile level, build/tile/6_final.v, 98 s
   SCAN PASS: 16 chains in 6 runs, top level, build/top/6_final.v, 232 s
   RESET_X PASS: 648 core cycles and 264 APB cycles checked, 25 reads, 0 unknown
   PASS insertion flat func slow core_clk: 4.988 ns at u_loop_state.window_word_q[124]_reg/CLK, limit 5.100 ns
   PASS hold area as placed: 16257 um2 (top 5022, 4 x tile 2809), 0.22% of 7273541 um2 of standard cells, limit 8%
   PASS setup func slow: WNS 0.021 ns, TNS 0.0 ns
   PASS hold func fast: WNS 0.037 ns, TNS 0.0 ns
   PASS channels: 2 channels of 37.8, 37.8 um, at most 40.0 um
   epoch_drift: 100 epochs, 1212 prompt words, 404 records, 100 sample-boundary crossings, 396 E5 secondary sign changes
   +test=resets: BENCH PASS
   CHAIN  3 found  2655 expected  2656 wrong   32 FAIL
   scan_shift rejected the bad case as expected

4 Figures
=========

The table compares the sign-off figures of the top with those of the fifth
pass, the last top that was signed off. The sixth pass is the trial of the
top back-end record, here built by make from the committed files, with flow
figures equal to the trial's.

.. table:: Top sign-off, fifth pass and release 1.0

   ==================================  ===========  ===========
   Figure                              Fifth pass   Release 1.0
   ==================================  ===========  ===========
   Setup, func, slow (ns)              +0.052       +0.148
   Hold, func, fast (ns)               +0.056       +0.050
   Setup, func, slow, flow (ns)        +0.007       +0.066
   Standard-cell area (um2)            1,140,136    1,127,842
   Wire length (m)                     7.115        7.219
   Power, workload (mW)                520.3        521.5
   ``core_clk`` latest flop (ns)       4.924        4.988
   ``e5_clk`` latest flop (ns)         5.051        4.792
   ``core_clk`` skew, flat (ns)        0.522        0.479
   Hold buffers, top (um2)             7,089        5,022
   Hold buffers as placed (um2)        18,324       16,257
   ==================================  ===========  ===========

``make handoff`` wrote the GDS, LEF, Liberty at three corners, netlist,
SPEF at three corners and plain SDC per mode and corner of both levels (30
files). ``make check-handoff`` retimed all 24 mode and corner items in a
fresh timer within 0.082 ps of the signed-off slacks, and its bad case,
an SDC without the core hold uncertainty, failed:

.. code-block:: text

   PASS setup top func slow_1p08V_125C: hand-off 0.147821 ns, sign-off 0.147821 ns, difference 0.000 ps
   PASS hold top func fast_1p32V_m40C: hand-off 0.049538 ns, sign-off 0.049538 ns, difference 0.000 ps
   FAIL hold tile func fast_1p32V_m40C: hand-off 0.108457 ns, sign-off 0.058457 ns, difference 50.000 ps
   check_handoff rejected the bad case as expected

5 Not run
=========

The release run did not run the kit's extra DRC rules at either level
(the recorded runs did, and passed), capture-mode test, LVS inside the
tiles and SRAMs at the top, or metal density. The figures of power and IR
drop rest on typical SRAM models and on the tiles' own power, so they are
estimates.

.. ===========================================================================
.. release_1_2_run4.rst: fourth build, job window on the half flag
.. ===========================================================================

==========================================================
Release 1.2, fourth build: job window on the E1 half flag
==========================================================

1 Cause and fix
===============

In 1 ms mode ``loop_sched`` closed a satellite's job window after 32 wraps
of a free-running count of 640 E1 slots, 19,841 to 20,480 slots after the
E1 dump, whatever the E1 integration did. The E5 channel-bands go over to
the next count at the E1 half flag of their slot (specification 3.5), so
the two rules disagreed wherever the half point lay elsewhere. With the E5
ends about 20,400 slots after the E1 ends the window closed before the E5
dumps of its count came, and with integrations shorter than the window an
E5 dump of the next count was taken as late and the E1 dump of the next
count was replaced while its job waited.

The tile now gives each slot's flag on a new output, ``dmp_half[3:0]``: the
E1 integration is half done, or the E1 channel-band is stopped. It is
registered once, like the pending bits, so ``loop_sched`` sees both at the
same delay from the channel-bands, and a satellite's window closes at the
first cycle after its E1 dump shows in which the flag is 1, in both modes
(commit 3e9c617). The 640-slot count, the delayed E1 strobe and the 6-bit
window counts are gone.

.. table:: Directed runs on the mended RTL and with the mend taken out

   ===========================  =====================  ==================================================
   Run                          Mended RTL             Mend taken out
   ===========================  =====================  ==================================================
   ``e5_window_1ms`` nominal    counts 3001 to 3005    counts 3001 to 3005 without E5 on all three
                                with bands 111         satellites (15 checks)
   ``e5_window_1ms`` short      counts 7000 to 7007    only 7000 written, 7 records lost, 6 dump
                                with bands 111         overruns
   ``e5_window_1ms`` stop       record 1,001 cycles    record 35,736 cycles after the stop
                                after the stop
   ``e5_late`` (16 satellites)  passes                 48 checks fail
   ===========================  =====================  ==================================================

The tile's flag with the stop left out fails only the stop case, and the
flag of tile 0 slot 2 inverted fails 5 checks of the nominal case and 10
of ``e5_late``.

2 Run
=====

The build ran in the working checkout, whose build folder held the third
build. The tile's RTL had changed, so ``make tile`` ran every tile stage
from synthesis, and ``make top`` then ran every top stage on the tile's
new views, with eight threads for the flow and six cores for each
sign-off. The top's synthesis ran while the tile was routed, since it does
not read the tile's views. The tile's sign-off ran beside the top's build,
and the top's alone. No stage ran outside ``make``, so the make state is
consistent at the landing commit.

.. table:: Timing of the flow, slow corner unless stated

   ===========================  =========================  =========================
   Stage                        Tile                       Top
   ===========================  =========================  =========================
   Tree, repaired               +0.117 ns                  +0.134 ns
   Routed, extracted            -1.024 ns (TNS -46.9)      -0.765 ns (TNS -7.4)
   First ECO round, extracted   -0.141 ns                  +0.301 ns
   Second ECO round, extracted  +0.119 ns                  +0.403 ns
   Final, setup                 +0.119 ns                  +0.407 ns
   Final, fast hold             +0.031 ns                  +0.049 ns
   ===========================  =========================  =========================

The tile's worst routed path ended at ``u_dump.dmp_data[106]`` (-1.024 ns
against -1.063 in the third build). Its first round repaired it to
-0.378 ns and routed to -0.141 ns, and its second round repaired to
+0.206 ns and routed to +0.119 ns. The last round found no net near a
limit and changed nothing. The top's last round buffered 14 lockup latch
clock pins on three nets and put a delay cell before 10 hold endpoints
under 0.05 ns.

3 Results
=========

3.1 Tile
--------

The tile's first recorded sign-off run of this build failed only its
mutant bar, at 25 of 30 against 26. The trk_tile edit had moved the draw,
and one new survivor was the half flag of slot 1 stuck at 0 in
``dmp_half``, which no run reached, because the block bench runs every E5
stream in step with E1 and the late E5 run then trailed E1 by less than
half an integration. A third section of the late E5 run now ends every E5
integration past the next E1 integration's half point on all 16
satellites, and the tile configuration runs it as an extra bench (commit
afeb9b1). A run of the mutant check alone then caught 26 of 30, and the
second recorded run (``make signoff-tile SIGNOFF_FLAGS=--record``, six
cores, 2,977 s) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 585 s
   PASS  lvs          10 of 10 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  mutants      2 of 2 items passed, 2977 s
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=2.8309e+06 core_area_um2=2.7564e+06 cell_area_um2=1.4418e+06
            power_mw=50.127 setup_slack_ns=0.16138 hold_slack_ns=0.058472

Slow setup is bound at ``scan_out[3]`` (+0.161 ns); the worst register
path, into ``u_dump.dmp_data[106]``, has +0.253 ns. The design's own bench
alone, which is what binds at a release, catches 25 of 30.

3.2 Top
-------

The top's first recorded sign-off run (``make signoff-top
SIGNOFF_FLAGS=--record``, six cores, 2,482 s) failed only its clock check:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed, 611 s
         fail slew/func/typ_1p20V_25C: 155.97 ps (at most 150), scan_lockup_13_14/GATE_N; 4 of 7226 pins over
   PASS  lvs          12 of 12 items passed, 840 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2482 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF FAIL top (not signed off): 28 passed; failed: clocks; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=1.5235e+07 cell_area_um2=9.9967e+05 power_mw=266.52
            setup_slack_ns=0.45561 hold_slack_ns=0.063559

The four latches are the scan-out lockup latches of chains 12 to 15 at the
south edge. The tree stage had hung them early on ``clknet_5_11_0_free_branch_net``,
and the last ECO round had given them an ``sg13g2_buf_8`` beside that
net's driver, as in the third build. The buffer then drove the whole
route to the latches:

.. code-block:: text

   Fanout  Cap (fF)  Slew     Delay    Time
     5     111.0049  0.0349   0.0933   6.5425 v clkbuf_5_11_0_free_branch_net/X (sg13g2_buf_16)
     4     150.6563  0.0686   0.0967   6.6392 v clock_pin_buffer14549/X (sg13g2_buf_8)
                     0.1466   0.0688   6.7080 v scan_lockup_13_14/GATE_N (sg13g2_dllrq_1)

The last round now puts the buffer at the middle of the latches it takes
over, so that the tree buffer drives the long route into one input and
the new buffer drives only the short wires to the latches (commit
6dfecd9). ``make top`` ran the top again from that round, and the flow's
typical timing read 117.4 ps at worst on the lockup latches' clock pins.
The second recorded run (2,455 s) ended open on the listed goal alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 395 s
   PASS  clocks       19 of 19 items passed, 1098 s
   PASS  lvs          12 of 12 items passed, 1145 s
   PASS  ir           2 of 2 items passed, 1430 s
   PASS  drc          3 of 3 items passed, 2082 s
   PASS  mutants      2 of 2 items passed, 2455 s
   OPEN  goals        8 of 9 items passed, 0 s
   SIGNOFF OPEN top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=1.5235e+07 core_area_um2=1.4916e+07 cell_area_um2=9.996e+05
            power_mw=266.51 setup_slack_ns=0.52045 hold_slack_ns=0.063559

The worst clock slew at the typical corner is now 132.27 ps, at
``u_loop_filter.carrier_partial[50]``. The mutant check caught 28 of 30
and 18 of 20 with the late E5 run, and IR drop is 0.264%. The only open
item is the dump latency, 14 cycles for E1 and 13 for E5 against 12,
listed in ``signoff/pending``. Both levels' figures went to
``runs/signoff.csv``.

3.3 Own checks
--------------

Each ran on the final databases of this build with ``make``, the top's
checks on the first top database and again on the second, with the
figures of the second below. The comparison, fault, epoch drift and tile
port runs read the mended RTL.

.. table:: Own checks on the fourth build

   ==========================  ========================================================  ====================
   Check                       Result                                                    Bad case
   ==========================  ========================================================  ====================
   ``check-faults``            5 of 5 runs pass                                          5 of 5 rejected
   ``check-compare``           96 of 96 runs match (1.0 with the same mends)             2 of 2 rejected
   ``check-epoch-drift``       passes (100 epochs, 404 records matched the model)        rejected
   ``check-tile-ports``        4 runs pass                                               14 of 14 rejected
   ``check-floorplan``         tile and top pass, column density 41.2%                   rejected
   ``check-clocks``            12 runs pass; block ``core_clk`` skew 0.619 ns, latest    3 of 3 rejected
                               flop 4.194 ns, SRAM clock pins 0.592 to 0.735 ns ahead
                               (slow); tile skew 0.351 ns, insertion 2.182 ns
   ``check-hold``              tile 0.38% (334 cells), top 0.48% (294), 0.39% placed     2 of 2 rejected
   ``check-flat``              6 runs pass; func setup +0.119 ns (slow), hold +0.033 ns  rejected
                               (fast); shift hold +0.039 ns (fast)
   ``check-scan``              16 top chains and 4 tile chains, six runs each            rejected
   ``check-reset-x``           no unknown control output at either level                 rejected
   ``supply-sources``          VDD straps end at x 5,531.52 um, VSS at 5,532.16, 216     3 of 3 rejected
                               points written
   ==========================  ========================================================  ====================

4 Open and not run
==================

- The release run (``make release`` in a clean clone) and the runs under
  the release bars were not made, and the hand-off views were not
  rebuilt. Under the release bars the extra benches are left out, and the
  tile's mutant check would read 25 of 30 against its bar of 26.
- Trials of the late E5 run with all 16 satellites in test mode lost dumps
  with the E5 ends 48 to 121 cycles after the E1 ends, and at 48 cycles one
  record joined fields of two integrations (verification document,
  section 7). Neither is mended.
- ``flow/lib/eco_limits.tcl`` and ``flow/top/eco_last.tcl`` still repeat
  the same eight lines that read the ECO rounds' script.

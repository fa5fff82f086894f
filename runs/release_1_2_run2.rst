.. ===========================================================================
.. release_1_2_run2.rst: second build of the compact outline, fault mends
.. ===========================================================================

=====================================================
Release 1.2, second build with the RTL fault mends
=====================================================

1 Run
=====

Both levels were built again from an empty ``build/`` in the working
checkout, with eight threads for the flow and six for each sign-off. The
build carries four RTL mends, the top's clock branches for the SRAM pair
bands and the ECO's limit buffers. It is not a release run: the flow was
started by stage (``make tile``, then ``make build/top/5_cts.odb`` to read
the top's tree before routing, then ``make top``), and the sign-offs ran
without ``--record``. Once the ECO script had changed, make would have
rebuilt the tile's ECO rounds before the top's, so the top's ECO rounds,
finish, extraction, GDS and timing reports were run by hand with the
Makefile's commands, on the tile built at 62415d5. An edit of the ECO
script while a round was reading it stopped that round (the tool reads
the script as it goes), which cost one round.

.. table:: Commits of the build

   ========  ======================================================================
   Commit    Change
   ========  ======================================================================
   62415d5   E1 half flag stops at 32 slots (tile), on which the tile was built
   23883c4   Bridge read answer without reset, lock of a band outside the job
   9468a38   Jobs wait for the E5 dumps of their count
   2e05270   Top clock branches for the SRAM pair bands, on which the top was built
   236ab2d   ECO buffers nets within 5% of a slew or capacitance limit (top only)
   ========  ======================================================================

2 RTL faults
============

Four faults were seen at the ports of ``trk_top``. Each was mended at its
cause and has a directed run (verification section 7) that fails with the
mend taken out and passes with it.

.. table:: Directed runs before and after the mends

   ====================  ==================================================  ===========
   Run                   Without the mend                                    With it
   ====================  ==================================================  ===========
   ``e5_late``           records of the late stream carry bands 001          BENCH PASS
   ``core_reset_read``   14 of 40 reads of ``ID`` return 0 without PSLVERR   BENCH PASS
   ``absent_band_lock``  E5b locked bit 1, 0, 0, 0 for 0, 1, 1, 1            BENCH PASS
   ``e1_reset_half``     E5a count 24305 where 24306 is in progress          BENCH PASS
   ====================  ==================================================  ===========

The locked testbench passed all 19 items on the mended RTL, with the
mutants (27 of 30 and 17 of 20) and coverage passing as well
(``signoff run signoff/top.toml --only lock,design,bench,mutants,coverage``).
The comparison with release 1.0 then differed in 28 of its 96 runs, at
``dmp_ready`` where late E5 dumps are now read, and at bank 3 writes where
an absent band keeps its lock count. Release 1.0's copy now takes the same
mends, and all 96 runs match.

3 Top clock tree across the SRAM pairs
======================================

In the first release run, a leaf buffer in the band between the upper bank
pair hung on a tree buffer above the stack, and its route ran 2,674 um
round the SRAM. The block's skew reached 1.564 ns and its latest flop
5.213 ns. The tree builder places its buffers on the sinks' centroids
without regard to the SRAMs, which block Metal1 to Metal4, so every band is
now a branch of its own. Its split buffer stands in the strip beside the
band, a chain of ``sg13g2_buf_16`` along the strip feeds the bands of a
stack, and the split is held against the tree builder, which otherwise
moved it onto its sinks. The two bank bands took 134 and 143 clock pins.
The queue pair's band holds no register.

.. code-block:: text

   Branch means before padding: gate_branch 3.564 ns, free_branch 3.989 ns, band_0_branch 3.399 ns, band_1_branch 3.223 ns
   Branches: 72 gate leaves widened, 14 pads; gate_branch 3.950 ns, free_branch 3.980 ns, band_0_branch 3.989 ns, band_1_branch 3.958 ns
   Pad round 1: tiles' latest flop 4.449 ns, registers 4.434 ns

On the global routes of the tree stage, the top's own ``core_clk``
registers spread from 3.640 to 4.335 ns (0.695 ns) at the slow corner, and
the tiles' clock pins came at 2.111 to 2.133 ns. On the final netlists and
parasitics the clock check measured the block flat:

.. code-block:: text

   PASS skew flat func slow core_clk: 0.697 ns over 49144 flops (3.688 ns at u_loop_disc.carrier_ahead_valid_reg/CLK
        to 4.384 ns at u_loop_state.memory_wdata_q[161]_reg/CLK, mean 3.969 ns), limit 0.800 ns
   PASS top registers flat func slow core_clk: latest 4.384 ns at u_loop_state.memory_wdata_q[161]_reg/CLK over 6572 flops, limit 4.988 ns

The first run's figures there were 1.564 ns of skew and 5.213 ns at the
same register. The top's sign-off also passed its clock check this time,
with no lockup latch over the clock slew limit.

4 Epoch drift run
=================

The epoch drift run had reached its 30-minute timeout with no output. Its
model ran at 47 us of simulated time a second, so the 101 ms of the case
needed about 36 minutes, and its output was buffered until the end. Built
at ``-O2`` in place of Verilator's ``-Os`` it ran at 71 to 73 us a second,
and the full run passed in 1,419 s beside the flow (every band at least
0.702 of the mean prompt power, mean 1.002, 1,212 prompt words and 404
records matched, integers kept). The run is now allowed an hour and
writes its log line by line. A build with three threads ran slower than
one on the loaded machine.

5 Results
=========

5.1 Tile
--------

The tile was built at commit 62415d5. Its routes ended with no overflow and
no router violation, and its ECO rounds took slow setup from -1.063 ns
(extracted) to +0.165 ns in the flow's final timing. The sign-off run
(``make signoff-tile``, without ``--record``) passed 27 checks. LVS passed:
the short of the first run did not come back in this placement.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 435 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout35183/X 301.1 fF (at most 300)
   PASS  slack        36 of 36 items passed, 439 s
   FAIL  lvs          10 of 11 items passed, 1089 s
     fail pending/*: nothing fails under the pending row tile:lvs: remove the row
   PASS  drc          3 of 3 items passed, 4978 s
   FAIL  record       18 of 21 items passed, 0 s
     fail bench_dump_latency_cycles: 14, recorded as 11 (within 0.22)
     fail power_mw: 50.13, recorded as 52.181 (within 1.04)
   SIGNOFF FAIL tile (not signed off): 27 passed; failed: lvs, record; open: electrical

The LVS failure is the pending row of the first run's short, whose check
now passes; the row has been removed. The record holds release 1.1's
figures. The flow's own extraction had seen the 301.1 fF net inside its
limit, so the ECO now buffers nets within 5% of a limit too (commit
236ab2d). A separate build of the tile at that commit, from the same
routed database, buffered that net and is signed off apart in section 5.4.

.. table:: Tile figures (sign-off and ``make check-clocks``)

   ==============================  ==============  ==============  ==============
   Figure                          Release 1.1     First 1.2 run   This build
   ==============================  ==============  ==============  ==============
   Slow setup (sign-off)           +0.251 ns       +0.148 ns       +0.247 ns
   Fast hold (sign-off)            +0.064 ns       +0.057 ns       +0.059 ns
   Window power                    52.18 mW        50.40 mW        50.13 mW
   Skew, insertion (slow)          0.563, 2.382    0.420, 2.218    0.443, 2.345
   Latest scan enable pin          49.1 ns         17.05 ns        16.57 ns
   ==============================  ==============  ==============  ==============

5.2 Top
-------

The top was built from commit 2e05270 to its tree, and on from there with
the ECO changes of commits f923e90 and 3eb61f8. Its global route ended
with no overflow (31.2% of the tracks) and its detailed route with no
violation. The tree stage's figures are in section 3.

.. table:: Top slow setup and fast hold through the routed stages (flow's timing)

   ===================================  ================  ===============
   Stage                                Setup, slow (ns)  Hold, fast (ns)
   ===================================  ================  ===============
   Tree, repaired                       +0.245            +0.050
   Global route, repaired               +0.005            -0.007
   First ECO round, extracted           -0.834            -0.064
   First ECO round, repaired            +0.056            +0.061
   Second ECO round, extracted          -0.274            -0.093
   Second ECO round, repaired (0.4)     +0.402            +0.061
   Final                                -0.209            +0.060
   ===================================  ================  ===============

The first attempt at the ECO rounds buffered two bank SRAM clock nets at
their drivers, which raised one clock pin's slew to 0.51 ns against 0.38
and left the buffer with 16 loads. The ECO now buffers a macro input
beside the pin, for its own load, and passes over clock nets and nets of
more than 8 loads at the driver (commit f923e90). With a repair margin of
0.05 ns the final read -0.268 ns, so the second round was run again with
0.4 ns (commit 3eb61f8), which still lost 0.6 ns to its routes.

The top's sign-off run (``make signoff-top``, without ``--record``)
passed 23 checks before it was stopped, among them clocks (19 of 19, no
lockup latch over the clock slew limit this time), IR, power, routing,
gate-level runs and the bench. It was stopped by hand at 3,011 s, after
its RTL check, to leave the machine to CI, so mutants, DRC, goals, levels
and record did not report and the run printed no verdict. The top's
mutants passed on the same RTL in the bench run of section 2.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 442 s
     fail pending/*: nothing fails under the pending row top:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 447 s
     fail setup/func/slow_1p08V_125C: -0.16672 ns (at least 0), u_loop_state.u_bank1.u_macro/A_DOUT[5] to
          u_loop_state.window_word_q[37]_reg/D; 4 of 16055 endpoints miss, by 0.2768 ns in all
   ERROR lvs          12 of 13 items passed, 1349 s
     error inside/trk_tile: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
           and sign that off first
   PASS  clocks       19 of 19 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 2004 s

The electrical check's own items all passed: its failure is a pending row
written from the flow's report, which counted antenna diodes as loads of
two fanout buffers; the row has been removed. LVS of the top stops at the
tile, whose own run failed. The miss in slack is on the bank SRAM read
paths into the band registers, the paths that each ECO round repaired and
then lost to its routes.

The DRC decks of the top grew to about 38 GB together. With a second tile
sign-off and the own checks beside them, the kernel ended one deck at
14.5 GB, and the other decks were then stopped by hand, so DRC was not
judged in this run.

5.3 Own checks
--------------

.. table:: Own checks on this build

   ==========================  ========================================================  ====================
   Check                       Result                                                    Bad case
   ==========================  ========================================================  ====================
   ``check-faults``            4 of 4 runs pass                                          4 of 4 rejected
   ``check-compare``           96 of 96 runs match (with the mends on release 1.0)       not run
   ``check-epoch-drift``       passes, 1,419 s (on the same RTL)                         not run
   ``check-floorplan``         tile and top pass, column density 41.9%                   rejected
   ``check-tile-ports``        4 runs pass                                               14 of 14 rejected
   ``check-clocks``            every run passes (flat shift at typical and fast run      not run
                               again after the kernel had ended them)
   ``check-hold``              tile 0.24%, top 1.37%, 0.41% as placed; 0 cells on        not run
                               clock-gate enables (run again after the top's
                               sign-off)
   ``check-flat``              slow func setup -0.209 ns (fails), hold +0.154 ns; the    not run
                               other corners did not run
   ``check-scan``              16 top chains and 4 tile chains, six runs each, pass      not run
                               (run with the scripts, since make would rebuild the
                               tile)
   ``check-reset-x``           no unknown control output at either level                 not run
   ==========================  ========================================================  ====================

5.4 Tile with the ECO margin
----------------------------

A second copy of the tile was taken on from the same routed database at
commit 236ab2d, whose ECO buffered the one net within 5% of its limit
(``ECO: 1 nets over a slew or capacitance limit or within 5% of it
buffered``); its slow setup stayed at +0.301 ns after repair and its fast
hold at +0.030 ns. Its sign-off run, with three cores, passed LVS (10 of
10), the macros and power checks before the kernel ended it for memory
beside the top's DRC, so its electrical result is not known. Its timing
views differ from the first tile's by at most 0.13 ps and 1.5 um2 of area,
which would still rebuild the top from placement.

6 Not run
=========

The release itself (``make release`` in a clean clone), the recorded and
release-bar sign-off runs, the top's DRC, flat timing at the typical and
fast corners, and the bad cases of clocks, hold, flat, scan, reset,
supply sources, comparison and epoch drift. The directed fault
runs do not cover 1 ms mode for the E5 dump rule, whose window closes on
blocks of 640 E1 slots, up to 639 slots before chip 512.

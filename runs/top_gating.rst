.. ===========================================================================
.. top_gating.rst: top tree through its gates, trials
.. ===========================================================================

=====================================
Top tree through its gates (1.1 pass)
=====================================

1 Result
========

The top with its register group gates (52 gates, specification, section
12) was taken through the clock stage four times and once to a routed and
extracted database, on the first gated tile's views (latest flop 2.114 ns
in the slow view, release 1.0's 1.646 ns). The routed trial meets setup
and hold at every corner by the flow's timing, but its latest register
arrives at 5.198 ns, past the 5.1 ns limit and 0.21 ns after release 1.0's
4.988 ns. The tree was balanced by means then; it is now balanced by the
latest flop of each level, which takes three of the seven register pads
out (trial 4). The trials used the gated top RTL before its reset fix,
whose gates and registers are the same.

.. table:: Routed trial against release 1.0 (flow timing, slow corner unless named)

   =====================================  ====================  =====================
   Figure                                 Release 1.0           Trial 3
   =====================================  ====================  =====================
   Setup, slow                            +0.066 ns             +0.195 ns
   Hold, slow / fast                      +0.095 / +0.037 ns    +0.098 / +0.031 ns
   ``core_clk`` registers, mean           4.881 ns              4.985 ns
   ``core_clk`` registers, latest         4.988 ns              5.198 ns
   ``core_clk`` spread with lockups       0.382 ns              0.681 ns
   ``apb_pclk`` latest                    4.111 ns              4.201 ns
   Hold buffers after the tree            244 cells, 4,026 um2  373 cells, 6,084 um2
   Standard cell area after the tree      1,123,598 um2         1,030,973 um2
   =====================================  ====================  =====================

The latest registers of trial 3 are gated ones: the ambiguity fixer's lane
registers (``lane_old``, 5.198 ns), the E5a job code registers of the loop
scheduler (5.194 ns) and ``extra_residual_q`` (5.186 ns). The plan keeps
registers within 0.2 ns of the limit on free branches; in this trial the
gated branch's late leaves lie 0.21 ns after the mean, against 0.11 ns for
release 1.0's whole tree.

2 Clock stage trials
====================

Each trial below ran the clock stage on the same scanned placement. Times
are the stage's own (slow corner, placement estimates).

.. table:: Clock stage trials of the top

   ===================================================  ===========  ===========  ===========
   Trial                                                Tile pins    Registers,   Registers,
                                                        (ns)         mean (ns)    latest (ns)
   ===================================================  ===========  ===========  ===========
   Release 1.0, no gates                                3.43         5.152        5.368
   Tree builder through the gates                       stopped      --           --
   1: gate subtrees, split branches, 300 um chains      3.05-3.48    4.592        4.852
   2: tiles and registers met by means, 600 um chains   3.43         5.703        6.019
   3: muxes at the tile pins' centre                    2.95         5.145        5.459
   4: registers met by their latest                     2.95         4.775        5.086
   ===================================================  ===========  ===========  ===========

Left to the tree builder, the 52 gated nets got trees of their own and the
builder then stopped in its latency balancing (``[CRITICAL ORD-2008]
unknown master term type``). The top therefore builds the gates' subtrees
itself, as the tile does, and splits the core root net into a gated and a
free branch. In trial 1 the tile pins kept the chains of release 1.0, and
the tiles' flops came 0.62 to 1.05 ns after the registers: the gated
tile's insertion rose by 0.47 ns, and its pins stood 1.5 to 2.1 mm from
the muxes, which stood at the registers' centroid. Padding the registers
to the tiles (trial 2) put them 0.55 ns after release 1.0's. With the
muxes at the centre of the four tile clock pins (trial 3), each tile pin
is 1.8 mm from the root, and its chain of three ``sg13g2_buf_16`` at a
600 um pitch brings it to 2.95 ns, 0.48 ns earlier than in release 1.0.
The latest flops of the two levels now meet (trial 4), with four register
pads, and the registers' latest moves 0.37 ns earlier than in trial 3 at
the same stage.

3 Gated top build
=================

The top was then built from synthesis with the fixed top RTL (gates of
reset registers open during reset) and the second gated tile's views
(latest flop 2.055 ns), with the tree of trial 4. The flow's figures
(``build/top/6_final_func.rpt``, kit Liberty, slow corner unless named):

.. table:: Gated top build against release 1.0 (flow timing)

   =====================================  ====================  =====================
   Figure                                 Release 1.0           Gated top
   =====================================  ====================  =====================
   Setup, slow / typ / fast               +0.066 / +0.982 /     +0.573 / +1.088 /
                                          +1.149 ns             +1.200 ns
   Hold, slow / typ / fast                +0.095 / +0.059 /     +0.027 / +0.001 /
                                          +0.037 ns             -0.019 ns
   ``core_clk`` registers, mean           4.881 ns              4.675 ns
   ``core_clk`` registers, latest         4.988 ns              4.908 ns
   ``core_clk`` spread with lockups       0.382 ns              0.622 ns
   ``apb_pclk`` latest                    4.111 ns              3.791 ns
   Hold buffers after the tree            244 cells, 4,026 um2  291 cells, 4,752 um2
   Standard cell area after the tree      1,123,598 um2         1,028,638 um2
   Tile pins, tree stage                  3.43 ns               2.98 to 2.99 ns
   =====================================  ====================  =====================

The flow's fast hold of -0.019 ns is read with the kit's newer cell
Liberty, which the flow uses; the sign-off's reading follows below.

The gated top was then signed off without ``--record``
(``signoff run signoff/top.toml -j 8``, 83 minutes, with the second tile's
sign-off as its level below). 29 checks passed, DRC, LVS, equivalence,
gate-level runs (24 of 24, random starts included), slack, clocks,
crossings, IR drop and goals among them. Two failed: ``levels``, because
the tile's own verdict is FAIL (its lockup port skew and a pending row that
no longer covers a failure), and ``record``, whose figures are release
1.0's:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4986 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail trk_tile: .../sig_tile12/report.json says FAIL
   FAIL  record       12 of 21 items passed, 0 s
           fail power_mw: 272.83, recorded as 521.55 (within 10.4)
   SIGNOFF FAIL top (not signed off): 29 passed; failed: levels, record

.. table:: Sign-off figures of the gated top against release 1.0

   =====================================  ====================  =====================
   Figure                                 Release 1.0           Gated top
   =====================================  ====================  =====================
   Block power, tracking window           594.26 mW             272.83 mW
   Slow setup                             +0.148 ns             +0.673 ns
   Fast hold                              +0.050 ns             +0.008 ns
   Static drop, fed at the strap ends     0.433% (8 um straps)  0.282%
   Cell area                              1,127,842 um2         1,034,219 um2
   Mutants, all and control               27 of 30, 19 of 20    26 of 30, 16 of 20
   =====================================  ====================  =====================

The block's power over the window is 54% below release 1.0's and meets the
goal of at most 356.5 mW. The mutant run of this sign-off read the bench
configuration from before the slot origin checker joined it; a run of the
configuration as committed catches 27 of 30 (verification, section 2). The
fast hold of +0.008 ns is positive but well short of the tile's.


4 Recorded build
================

For the recorded sign-off the top ECO repairs hold to 0.06 ns instead of
0.03 ns, since the gated top's fast hold had come out at +0.010 ns once
routed. ``make signoff SIGNOFF_FLAGS=--record`` (commit 97e35da) ran the
top's ECO rounds again on its routed database, with the third tile's
views. The tile's ECO changed only its scan-out latches and repairs, and
its slow view keeps the latest flop at 2.055 ns, so the tree that the
earlier views balanced stands. The flow read +0.574 ns of slow setup and
+0.060 ns of fast hold after the second round.

The sign-off gave SIGNOFF PASS with 30 checks passed, ``levels`` among
them on the tile's recorded pass:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks ran beside it on the same build. The skew check
holds the top's own latest ``core_clk`` register to release 1.0's
4.988 ns from this build on:

.. code-block:: text

   PASS skew flat func slow core_clk: 0.770 ns over 48863 flops (4.137 ns at
     u_tile0/...carrier_q_q[2]_reg/CLK to 4.907 ns at u_amb_fix.lane_old[58]_reg/CLK), limit 0.800 ns
   PASS top registers flat func slow core_clk: latest 4.907 ns at
     u_amb_fix.lane_old[58]_reg/CLK over 6291 flops, limit 4.988 ns

.. table:: Recorded gated top against release 1.0 (sign-off and own checks)

   =====================================  ====================  =====================
   Figure                                 Release 1.0           Gated top, recorded
   =====================================  ====================  =====================
   Block power, tracking window           594.26 mW             272.86 mW
   Top's own clock tree                   47.94 mW              20.51 mW
   Top's own flops and latches            35.23 mW              22.15 mW
   Top's own logic                        12.65 mW              11.41 mW
   Top's SRAMs                            10.06 mW              10.06 mW
   Slow setup                             +0.148 ns             +0.673 ns
   Fast hold                              +0.050 ns             +0.073 ns
   Flat slow setup, fast hold             +0.021, +0.037 ns     +0.238, +0.038 ns
   ``core_clk`` skew, slow                0.479 ns              0.770 ns
   Latest top register, slow              4.988 ns              4.907 ns
   Hold buffers, top                      305 cells, 0.45%      496 cells, 0.78%
   Static drop, fed at the strap ends     0.702% (4.0 um)       0.282% (8.0 um)
   Cell area                              1,127,842 um2         1,035,705 um2
   Die                                    6,750 x 2,986 um      6,668.16 x 2,925.72 um
   Mutants, all and control               27 of 30, 19 of 20    27 of 30, 16 of 20
   =====================================  ====================  =====================

The latest register, ``lane_old`` of the ambiguity fixer, is gated and lies
0.193 ns inside the insertion limit. The plan's rule keeps registers within
0.2 ns of the limit on free branches, and it was applied to release 1.0's
arrivals, where these registers were earlier. The block's skew of
0.770 ns leaves 0.03 ns to its limit of 0.8 ns.

The top was then judged once under the release bars on the same build
(``signoff run signoff/top.toml -j 6 --release --out build/lead/rel_top``,
commit 832dbcd). It compared its figures with the recorded ones and gave
SIGNOFF PASS with 31 checks. Under the release bars the DRC check did not
run the kit's extra rules, which it leaves out of a release of over 10,000
cells:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS top: 31 passed; not applicable: frozen, rebuilt, faults

5 Open
======

The items below were open after the recorded build. The release run
settled them (``runs/release_1_1.rst``).

* Release 1.1 had not been made from a clean checkout with the release
  bars. The release run made it, with the top rebuilt from placement and
  then from its clock tree after a correction of the pad rounds.
* Block skew was 0.770 ns against 0.8 ns, and the latest gated register
  lay 0.193 ns inside the insertion limit. In the release run the skew is
  0.635 ns and the latest ``core_clk`` flop arrives at 4.708 ns.
* The top's placement, tree and routing stages hashed the tile's timing
  views only through the floorplan database, which the tile's timing does
  not change, so this build kept the top's routed database from the
  second tile's views. Those stages now hash the views too, and the clean
  build of the top from placement showed the pad rounds' fault.

.. ===========================================================================
.. tile_gating.rst: first gated tile, tree trials and sign-off
.. ===========================================================================

===========================
First gated tile (1.1 pass)
===========================

1 Result
========

The tile with its register group gates (specification, section 12) was
built from synthesis to GDS once and signed off without ``--record``
(``signoff run signoff/tile.toml -j 6``, build of commits 27f41a8 to the
ECO change of this record, layout from the tree stage of ab8ce09). Its
power over the tracking window is 52.5 mW against release 1.0's 122.1 mW,
57% lower, which meets the goal of at most 73.2 mW. Two checks of the
design failed: slow setup by 0.128 ns on four configuration read paths,
and the port-register skew of one scan lockup latch by 0.045 ns. The record
check failed as well, since the recorded figures are release 1.0's. Every
other check passed (26 in all), among them equivalence with every gate
clone proved as an enable, LVS, DRC of the routed nets, IR drop, the locked
benches, coverage and mutants (26 of 30, 16 of 20 in control).

The gate-level runs of that sign-off failed ``apb``, ``datapath`` and
``fullscale`` from the second random start, on both netlists. The tile's
bench runs inside the top's RTL, and the working tree held the gated top
RTL at the time. Run again with release 1.0's top RTL
(``signoff run signoff/tile.toml --only gatesim``), all 20 items pass, so the
misses belong to the gated top RTL, which is therefore kept off main.

The table below sets the pass beside release 1.0. Power is the sign-off's
at the typical corner over 109,000 to 126,000 ns of the workload run,
grouped from its ``power/instances.tsv``. Release 1.0's window figures are
those of the run record of release 1.0 power over the tracking window.

.. table:: Release 1.0 and the first gated tile

   =====================================  ====================  =======================
   Figure                                 Release 1.0           Gated tile
   =====================================  ====================  =======================
   Power, tracking window                 122.09 mW             52.46 mW
   Clock tree cells                       55.94 mW              17.42 mW
   Clock gates and clones                 --                    3.53 mW
   Flops and latches                      54.97 mW              20.27 mW
   Combinational logic                    11.04 mW              11.10 mW
   SRAM                                   0.11 mW               0.11 mW
   Cell area after synthesis              1,345,036 um2         1,269,373 um2
   Die                                    2,028.00 x 1,455.30   1,982.40 x 1,421.28 um
   Flops                                  10,627                10,643 (9,052 gated)
   Slow setup, sign-off                   +0.190 ns             -0.128 ns (4 endpoints)
   Fast hold, sign-off                    +0.058 ns             positive (slack check)
   Skew, slow (``make check-clocks``)     0.234 ns              0.512 ns
   Insertion, slow                        1.950 ns              2.413 ns
   Hold buffers after the tree            169 cells, 2,760 um2  228 cells, 3,723 um2
                                                                (0.26%)
   Static drop                            within 1.5%           0.04%
   =====================================  ====================  =======================

2 Tree through the gates
========================

Each trial below went from the scanned placement through the clock stage,
with the figures that the stage prints (slow corner, placement estimates,
lockup latches and SRAM included).

.. table:: Clock stage trials

   ==============================================  ==========  ==========  ==========
   Trial                                           Mean (ns)   Latest      Spread
   ==============================================  ==========  ==========  ==========
   Release 1.0, no gates                           2.077       2.126       0.408
   Tree builder through the gates                  2.932       3.492       1.038
   Gates hung on the register tree at their lead   2.633       3.569       1.686
   One gate, root and middle buffers               2.336       3.086       1.273
   Clones of up to eight leaves, split branches    2.490       2.916       1.088
   Clones of up to four leaves                     2.265       2.717       0.955
   Wider gate leaves, leaf pads to mean + 0.1 ns   2.396       2.640       0.821
   ==============================================  ==========  ==========  ==========

Left to the tree builder, the gates formed a tree of their own, clustered
over 1.5 mm, and each gated net got a tree of ``sg13g2_buf_16`` cells
(2,731 of them). Hanging the gates on the register tree at the lead of
their subtrees failed for want of drivers with free fanout near the target
arrival: gates arrived up to 1.3 ns late. The groups' flops spread over up
to 1.5 mm, because each band's dump registers stand near the dump
multiplexer, and one gate driving such a group through root and middle
buffers took up to 1.2 ns. The last trials therefore clone each gate per
cluster of leaves and split the port's net into a gated and a free branch,
each with a tree of its own. The spread left in the last trial comes from
the lockup latches, which lead by design, and from the gates' far leaves.

3 Routing and repair
====================

The first ECO round repaired the routed tile to +0.025 ns on its own
estimates, and the extracted final read -0.749 ns on the configuration
read mux, whose ``sg13g2_nand3_1`` cells (the kit has no wider one) drive
0.1 pF routes across the tile. A second round on the first round's
extraction repaired to +0.054 ns and read -0.201 ns once routed, and the
sign-off read -0.128 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12836 ns (at least 0),
     u_config.index_q[0]_reg/Q to u_config.cfg_rdata[19]_reg/D;
     4 of 22543 endpoints miss, by 0.3695 ns in all
   fail port_skew/func/slow_1p08V_125C/core_clk: 0.54522 ns (at most 0.5),
     scan_lockup_2_52/GATE_N at 1.619, mean 2.164; 4 of 428 port registers over

A third round with a 0.3 ns margin was tried on a copy of the second
round's database and repaired to +0.096 ns on its estimates. The flow now
repairs with that margin; the tile has not been rebuilt with it.

4 Second build
==============

The tile was built again from synthesis with four changes: the tree stage
repairs setup to 0.2 ns, since the gate enables and the configuration read
mux lost up to 1.4 ns from that stage's estimates to the routed
extraction; the branch balance pads only the branch that starts early (the
first build padded both, five pads where three met the balance); the
lockup latches lead by 0.3 ns; and the gates of registers with a reset
take the reset into their enable. The last was found by the comparison
with release 1.0 from random start states: a run that starts with the
reset already low gives those registers no falling edge, and their closed
gates passed no clock edge either, so they kept their power-up values.

The sign-off of the second build (``signoff run signoff/tile.toml -j 6``,
not recorded, build of commit e7ab8d2 to the reset change) passed 27
checks, slow setup among them. Two remain: the port-register skew of one
lockup latch, 0.528 ns against 0.5 (0.3 ns of lead at the tree stage still
puts it 0.03 ns too early once routed), and the record, whose figures are
release 1.0's. Its slack check also names the pending row of the first
build's setup miss, which no longer covers a failure.

.. table:: Release 1.0 and both gated tiles (sign-off figures)

   =====================================  ====================  ====================  ====================
   Figure                                 Release 1.0           First build           Second build
   =====================================  ====================  ====================  ====================
   Power, tracking window                 122.09 mW             52.46 mW              52.18 mW
   Slow setup                             +0.190 ns             -0.128 ns             +0.326 ns
   Fast hold                              +0.058 ns             positive              +0.064 ns
   Port-register skew                     within 0.5 ns         0.545 ns              0.528 ns
   Latest flop in the slow view           1.646 ns              2.114 ns              2.055 ns
   Cell area                              1,536,400 um2         --                    1,455,962 um2
   Die                                    2,028.00 x 1,455.30   1,982.40 x 1,421.28   1,987.20 x 1,425.06
   Hold buffers after the tree            169 cells, 2,760 um2  228 cells, 3,723 um2  258 cells, 4,213 um2
   Mutants, all and control               26 of 30 (release)    26 of 30, 16 of 20    26 of 30, 16 of 20
   Static drop                            0.04%                 0.04%                 0.04%
   =====================================  ====================  ====================  ====================

5 Third build
=============

The third build starts from the second one's routed database. The tree
stage hung the four scan-out lockup latches 0.3 ns ahead of the mean on
placement estimates, and once routed they opened 0.53 ns ahead of it. A
smaller lead at the tree stage (0.4 and 0.3 ns gave 0.545 and 0.528 ns)
moves the routed figure by a fraction of the change, because the latches
can only take a tree net that still has free fanout near them. The ECO
therefore measures each latch's lead as the sign-off does, from the fall
arrival at ``GATE_N`` on the extracted routes to the mean register
arrival, and moves any latch outside 0.2 to 0.42 ns to the free tree net
nearest 0.33 ns ahead. The first round moved all four (tile ECO log):

.. code-block:: text

   ECO: scan_lockup_2_58 led by 0.530 ns, moved from clknet_4_11_0_free_branch_net
     to clknet_6_41__leaf_free_branch_net (driver 1.755 ns, 59 um, target 1.766 ns)

The rewired nets left the estimator's state inconsistent, and repair then
stopped on ``EST-0104``, so the ECO sets up the parasitics again after the
move. The second round read 0.328 to 0.331 ns on the first round's
extraction and kept the latches where they were.

The recorded sign-off (``make signoff SIGNOFF_FLAGS=--record``, commit
97e35da, ECO rounds on the second build's routed database) gave SIGNOFF PASS with 29 checks
passed. The latches' output paths to ``scan_out`` now bind slow setup,
0.44 ns before the move and 0.25 ns after it.

.. code-block:: text

   pass port_skew/func/slow_1p08V_125C/core_clk: 0.33238 ns (at most 0.5),
     scan_lockup_0_56/GATE_N at 1.763, mean 2.095; 0 of 428 port registers over
   pass output_setup/func/slow_1p08V_125C: 0.25059 ns (at least 0),
     scan_lockup_2_58/Q to scan_out[2]
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Second and third builds of the gated tile (sign-off figures)

   =====================================  ====================  ====================
   Figure                                 Second build          Third build
   =====================================  ====================  ====================
   Power, tracking window                 52.18 mW              52.18 mW
   Clock tree and gates                   20.60 mW              20.60 mW
   Flops and latches                      20.34 mW              20.34 mW
   Combinational logic                    11.13 mW              11.14 mW
   Slow setup                             +0.326 ns             +0.251 ns (``scan_out``)
   Slow setup, register paths             +0.326 ns             +0.382 ns
   Fast hold                              +0.064 ns             +0.064 ns
   Port-register skew, slow               0.528 ns              0.332 ns
   Cell area                              1,455,962 um2         1,456,000 um2
   Mutants, all and control               26 of 30, 16 of 20    26 of 30, 16 of 20
   Line and branch coverage               --                    100%, 99.2%
   Static drop                            0.04%                 0.04%
   =====================================  ====================  ====================

The power figures are the sign-off's own groups at the typical corner over
the tracking window (``clock_power_mw``, ``sequential_power_mw`` and
``combinational_power_mw``).

The tile was then judged once under the release bars on the same build
(``signoff run signoff/tile.toml -j 10 --release --out build/lead/rel_tile``,
commit 832dbcd). A first attempt ran beside the top's release-bar run, an
epoch drift build and CI, and the machine ran out of memory and killed it
after its slack check. Run again alone, it compared its figures with the
recorded ones and gave SIGNOFF PASS:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

6 Open
======

* Slow setup is now bound by the latches' ``scan_out`` paths at
  +0.251 ns; register paths keep +0.382 ns.
* Flop skew is 0.563 ns against 0.6 ns at the slow corner (``make
  check-clocks``, third build), with the insertion at 2.382 ns against
  2.7 ns.
* The tile's placement strings ``scan_en`` through up to 75 ``sg13g2_buf_1``
  cells. Both modes hold ``scan_en`` by case analysis, so the chain is not
  timed; buffering the port before placement would give it a tree.

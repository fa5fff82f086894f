.. ===========================================================================
.. release_1_2_run3.rst: third build of the compact outline
.. ===========================================================================

=====================================================
Release 1.2, third build: bank SRAM clocks and ECO
=====================================================

1 Run
=====

The third build took the second build's folder on, in the working
checkout, with eight threads for the flow and six for each sign-off. It
is not a release run.

.. table:: Steps of the build

   ==========================  ========  ====================================================
   Step                        Commit    What ran
   ==========================  ========  ====================================================
   Tile ECO rounds, finish     e5385ba   ``make tile``: the tile's RTL had not changed since
                                         62415d5, so it ran again from its first ECO round,
                                         whose script had changed
   Top from its floorplan      81419d2   ``make top``, on the tile's views of the line above
   Top ECO rounds, finish      81419d2   the Makefile's commands by hand (section 5)
   Tile limit round, finish    eb826e6   ``make tile`` (section 4)
   ==========================  ========  ====================================================

The top's first ECO round was ended by a signal meant for the tile's
sign-off run, which had been started from the same shell and shared its
process group. That round was started again by hand with the Makefile's
command on the same inputs. The tile's limit round (section 4) then
changed the tile's timing views by at most 0.01 ps and 0.25 um2 of area,
so ``make top`` would have rebuilt the top from its floorplan: the top's
stages after its first ECO round were run with the Makefile's commands.
The top's placement, tree and routes were therefore made on the tile's
views before its limit round, and its second ECO round, timing reports
and sign-off read the tile's final views.

2 Setup lost between repair and routing
=======================================

In the second build each of the top's ECO rounds repaired the slow setup
to a positive figure and its routes took 0.3 to 0.6 ns back. The failing
path of that build, from ``u_loop_state.u_bank1`` ``A_DOUT[5]`` to
``window_word_q[37]``, was the same path with the same cells before and
after its second round. The round had swapped two input pins of the
``o21ai`` at its end and nothing else. A net whose pins change, or whose
driver or load is resized, loses its extracted parasitics, and the repair
estimates it again from placement, as a Steiner tree. Near the bank SRAM
stacks the routed nets run round the SRAMs:

.. table:: Routed against estimated wire on the failing paths (second build, slow)

   ==============  =========  ============  ==============  ===============
   Net             HPWL (um)  Routed (um)   Estimated (pF)  Extracted (pF)
   ==============  =========  ============  ==============  ===============
   ``_37347_``     639        1,097         0.111           0.232
   ``_37317_``     777        1,629         0.135           0.360
   ``net11735``    328        979           0.057           0.212
   ``_38144_``     245        813           0.043           0.188
   ==============  =========  ============  ==============  ===============

The swap put the first net back on its estimate of half its extracted
load, and the round saw 0.6 ns that the routes did not give; the round had
swapped pins on 42 cells. The ECO now only sizes, and after each pass it
reads the extraction again for every net whose pins are those of the
extraction, so the next pass sees what the routes give (commit 9d944f1).
Run again on the second build's first round, the same second round
repaired to +0.405 ns and its routes came out at +0.291 ns in the flow's
extraction, against +0.402 and -0.209 ns before.

3 Bank SRAM clock pins
======================

In the second build the four bank SRAMs' clock pins shared one tree net,
``clknet_4_4_0_gate_branch_net``, whose driver stands above the stack,
900 um from the pins. The tree stage had chosen it on placement estimates
for the 0.7 ns lead (3.47 to 3.51 ns against the registers' mean of
4.03 ns). Routed round an SRAM it carried 0.50 pF of wire, the ECO buffered
each clock pin for its slew, and the pins came at 4.26 to 4.32 ns, 0.18 ns
after the band registers that capture the SRAMs' read data at 4.09 ns. The
read paths lost about 0.9 ns against placement.

The clock pins of the SRAMs that face a band now take an ``sg13g2_buf_8``
of their own. It stands beside a driver of the band's own branch in the
strip, chosen by arrival and distance as for the other early pins, and
drives the pins along the band (commit 81419d2, specification 12.3).

.. code-block:: text

   Early clock in band_0_branch: 2 SRAM clock pins on band_0_branch_sram_clock after branch_pad_3_net, target 3.321 ns
   Early clock in band_1_branch: 2 SRAM clock pins on band_1_branch_sram_clock after branch_pad_9_net, target 3.321 ns
   CLOCK repaired core_clk slow: mean 4.032 ns, min 3.731, max 4.461, skew 0.731 over 6722 pins
   CLOCK repaired macro u_loop_state.u_bank0.u_macro/A_CLK slow: 3.403 ns

Routed and extracted (before the ECO rounds) the bank clock pins came at
3.67 ns, against 4.27 ns in the second build after its ECO rounds, and
the bank read paths left the worst paths. The worst was then a path of
logic from ``u_reg_file.sat_enable[0]`` through long routes to
``u_loop_state.memory_row_q[22]`` (-0.897 ns).

4 Tile limit round
==================

The tile's second ECO round judged the limits on the first round's
extraction, found no net within 5% of a limit, resized 21 cells and
rerouted 55 nets. One of them, ``net34884`` (``fanout35184``, an
``sg13g2_buf_1`` driving eight loads over about 1.7 mm from
``u_input.access_wdata[13]``), came out at 308.4 fF against 300 in the
flow's final extraction, and at 306.5 fF in the sign-off's. A last round
on the tile (``5_eco3``, ``flow/lib/eco_limits.tcl``, commit eb826e6) now
reads the second round's extraction and buffers every net over or within
5% of a limit, without timing repair. It is the ECO rounds' own script
with the level's repairs replaced by the limit buffering.

.. code-block:: text

   SLACK extracted slow: setup WNS 0.167 ns TNS 0.0 ns, hold WNS 0.143 ns TNS 0.0 ns
   SLACK extracted fast: setup WNS 0.402 ns TNS 0.0 ns, hold WNS 0.030 ns TNS 0.0 ns
   ECO: 1 nets and 0 macro pins over a slew or capacitance limit or within 5% of it buffered
   ECO: 1 cells added or resized
   ECO: 2 nets routed again

5 Top ECO rounds
================

The top's first round was run again by hand after the signal of section
1, on the same inputs, and came to the same figures. The tile's limit
round had then changed the tile's views, so the top's later stages were
run with the Makefile's commands. The second round's hold repair stopped
at +0.028 ns at the fast corner, short of its 0.06 ns margin, and its
routes left one data input of the queue SRAM ``u_meas_queue.u_ram0`` at
-0.005 ns. A last round on the top (``5_eco3``, ``flow/top/eco_last.tcl``,
commit b40924f) buffers the nets near a limit, as the tile's does, and puts
an ``sg13g2_dlygate4sd1_1`` before each endpoint still under 0.05 ns of
hold where the slow corner leaves 1.5 ns of setup. It gave 11 endpoints a
delay cell.

A first recorded sign-off run of the top on that database failed its
clock check at the typical corner: four lockup latches at the south edge
(``scan_lockup_12_12``, ``13_17``, ``14_11`` and ``15_4``), which the
tree stage had hung on ``clknet_5_27_0_free_branch_net`` 725 um away for
their lead, read 161.74 ps of clock slew against 150 (``4 of 7308 pins
over``); slack, electrical and every check before it had passed. The run
was ended at 1,400 s. The last round now also gives the lockup latches
that hang early on a tree buffer's net, and read over 0.175 ns of slew at
the slow corner, an ``sg13g2_buf_8`` beside the net's driver (commit
e70f059): those four and four more on ``clknet_5_26_0_free_branch_net``.
The round's session has the slow and fast corners only; on the latches'
net the typical slews were 0.79 of the slow ones, so 0.175 ns stands for
0.138 ns at the typical corner. A first version that took every early
pin, SRAM and tile clock pins among them, would have buffered 117 nets
and was stopped before it wrote its database. After the round no
register or latch clock pin read more than 130 ps at the typical corner
in the flow's extraction.

.. table:: Top slow setup and fast hold through the routed stages (flow's timing)

   ===================================  ================  ===============
   Stage                                Setup, slow (ns)  Hold, fast (ns)
   ===================================  ================  ===============
   Tree, repaired                       +0.245            +0.050
   Global route, repaired               -0.103            +0.050
   First ECO round, extracted           -0.897            +0.003
   First ECO round, repaired            +0.435            +0.023
   Second ECO round, extracted          +0.370            +0.002
   Second ECO round, repaired           +0.535            +0.028
   Second ECO round, routed             +0.421            -0.005
   Last round, delay cells              +0.421            +0.047
   Final                                +0.414            +0.048
   ===================================  ================  ===============

6 Results
=========

6.1 Tile
--------

The tile's ECO rounds took slow setup from -1.063 ns (extracted) to
+0.168 ns in the flow's final timing, with +0.030 ns of fast hold. Its
recorded sign-off run (``make signoff-tile SIGNOFF_FLAGS=--record``, six
cores, 4,718 s) passed and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 692 s
   PASS  slack        36 of 36 items passed, 694 s
   PASS  lvs          10 of 10 items passed, 1054 s
   PASS  drc          3 of 3 items passed, 4718 s
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=2.8303e+06 core_area_um2=2.7557e+06 cell_area_um2=1.442e+06
            power_mw=50.131 setup_slack_ns=0.24694 hold_slack_ns=0.058783

A first recorded run had failed only on the pending row of the electrical
miss, which was removed after the run had read the list, and was ended;
a second, with the row gone, gave the verdict above.

6.2 Top
-------

The top's recorded sign-off run (``make signoff-top SIGNOFF_FLAGS=--record``,
six cores, about 3,500 s) on the database of the last round with the latch
buffers:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 421 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  clocks       19 of 19 items passed, 840 s
   PASS  lvs          12 of 12 items passed, 1250 s
   PASS  ir           2 of 2 items passed, 1820 s
   PASS  drc          3 of 3 items passed, 2922 s
   PASS  mutants      2 of 2 items passed, 3500 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        8 of 9 items passed, 0 s
     fail bench_max_dump_latency_cycles: 14 (at most 12) [open: ...]
   SIGNOFF OPEN top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   figures: ... die_area_um2=1.5233e+07 core_area_um2=1.4914e+07 cell_area_um2=1.0079e+06
            wire_length_um=5.4734e+06 power_mw=266.78 setup_slack_ns=0.52808 hold_slack_ns=0.067039

The only open item is the dump latency, listed in ``signoff/pending``
(specification section 4 and review row R4 give the reason). This is the
first judged DRC of the 1.2 top; LVS passed with the tile inside signed
off. The figures went to ``runs/signoff.csv``.

6.3 Own checks
--------------

Each ran on the final databases of this build, and the top's checks ran
again on the database with the latch buffers, with the same figures to
the digits below. The top's scan and reset simulations ran with their
scripts (``scripts/scan_shift.sh``,
``scripts/reset_x.sh``), since ``make`` would have rebuilt the top first.
The comparison, fault, epoch drift and tile port runs read the RTL, which
this build did not change.

.. table:: Own checks on the third build

   ==========================  ========================================================  ====================
   Check                       Result                                                    Bad case
   ==========================  ========================================================  ====================
   ``check-faults``            4 of 4 runs pass                                          4 of 4 rejected
   ``check-compare``           96 of 96 runs match                                       rejected
   ``check-epoch-drift``       passes (100 epochs, 100 crossings)                        rejected
   ``check-tile-ports``        4 runs pass                                               14 of 14 rejected
   ``check-floorplan``         tile and top pass                                         rejected
   ``check-clocks``            12 runs pass; block ``core_clk`` skew 0.739 ns, latest    3 of 3 rejected
                               flop 4.423 ns, SRAM clock pins 0.513 to 0.667 ns ahead
                               (slow); tile skew 0.443 ns, insertion 2.345 ns
   ``check-hold``              tile 0.24% (212 cells), top 0.47% (288), 0.27% placed     2 of 2 rejected
   ``check-flat``              6 runs pass; func setup +0.168 ns (slow), hold +0.032 ns  rejected
                               (fast); shift hold +0.044 ns (fast)
   ``check-scan``              16 top chains and 4 tile chains, six runs each            rejected
   ``check-reset-x``           no unknown control output at either level                 rejected
   ``supply-sources``          stops: VDD and VSS straps end 1.6 um apart (section 7)    stops before its
                                                                                         cut-strap rule
   ==========================  ========================================================  ====================

7 Open and not run
==================

- ``make supply-sources`` stops on this grid. The VDD straps end at the
  core's east edge, x 5,530.56 um, and the VSS straps at 5,532.16 um,
  where they meet a VSS TopMetal1 stripe that stands at the edge; the
  script asks every strap to reach the block's east end. The first 1.2
  top had both nets' straps end at 5,534.40 um. The sign-off reads the
  feed points written from that top, at x 5,530.40 um on the east, which
  lie on both nets' straps here. The cut-strap case of
  ``supply-sources-bad`` stops at the same rule before its own.
- The release itself (``make release`` in a clean clone) and the runs
  under the release bars (``--release``) were not run, nor were the
  hand-off views rebuilt.
- ``make`` at the landing commit rebuilds the top from its floorplan
  (section 1). The comment in ``flow/lib/finish.tcl`` still names the
  top's second ECO round as its last, since changing it would rerun the
  signed-off tile's finish.
- Processes started from one shell command share a process group, so a
  signal sent to one group ended the top's first ECO round; background
  runs now start in sessions of their own (``setsid``).

.. ===========================================================================
.. release_1_2_run1.rst: first release run of the compact outline
.. ===========================================================================

===============================
Release 1.2, first release run
===============================

1 Run
=====

The first release run of release 1.2 started from a fresh clone of commit
eb1e17e with its own empty ``build/`` link. The flow ran with eight threads
and each sign-off run with six. Five faults of the flow stopped it on the
way, and each was fixed and committed before the next invocation, which
kept every stage whose inputs had not changed. The last invocation ran at
commit 255ee5b and reached the top's sign-off and the own checks, and was
stopped by hand once their results were known. Both
levels failed their sign-off, so release 1.2 was not cut.

.. table:: Invocations on the release build

   =====  =====  ===========  ==================================================================
   Start  End    Commit       Outcome
   =====  =====  ===========  ==================================================================
   06:00  06:02  eb1e17e      ``make -j2 synth``: both levels synthesized while the scan enable
                              fix was written
   06:05  06:09  6cf6cd0      Tile placement stopped in the scan enable regroup, on a buffer
                              that the timing-driven placer had kept on the tree (section 2)
   06:12  06:28  99d8404      Regroup with ``insert_buffer`` had not ended after 12 minutes;
                              stopped
   06:29  06:33  6324294      Regroup in the database; placement repair stopped (ORD-2018)
   06:46  06:49  1749fec      Tree held through global placement; placement repair crashed
                              (signal 11 in ``repairDriver``)
   07:02  08:37  3c3e49e      Tile built to GDS and views; tile sign-off stopped at its netlist
                              reads (section 3); top placed and its tree begun; stopped
   08:37  08:48  02fd811      Tile's final stage, extraction and views again; the top's build
                              did not start beside the tile's sign-off (section 4); stopped
   08:48  08:51  8758c20      Same; stopped
   08:51  11:16  255ee5b      Tile sign-off, top built from its tree to GDS, top sign-off and
                              own checks; stopped by hand in the own checks' bad cases
   =====  =====  ===========  ==================================================================

2 Scan enable
=============

The place stage builds ``scan_en`` as a tree in name order before global
placement and groups it again by location once the pins are placed
(scan enable record). Four versions of the regroup failed on this build,
each within minutes of global placement, for three causes. The timing-driven placer had
kept buffers of its own repair on the tree's nets. Rebuilding the tree
with ``insert_buffer`` estimated the parasitics of the whole enable net
again for each buffer. Deleting cells behind the resizer's back left it
with drivers that no longer existed. The tree is now held by dont-touch
from its making to the regroup, and the regroup moves the tree's own
buffers. The regrouped tile reached its latest enable pin at 14.76 ns on
placement estimates.

3 Net names
===========

``insert_buffer`` numbers the buffers and nets that it makes from one
counter, and the enable tree's 1,541 nets each came out with the name of
one of its buffers. The tile's netlist then held a wire and a cell of one
name, and the sign-off's netlist reads stopped:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 15 s
     error run: yosys exited with 1: .../layout/final.v:396517: ERROR: Cannot add cell
     `\scan_en_level0_7515' because a signal with the same name was already created ...

The final stage now renames any net that carries a cell's name (1,541 in
the tile, 991 in the top). The route and ECO extractions of this build
still held the clash, and their SPEF reads lost the nodes of those nets
(STA-1652, over 1,000 warnings a stage). Commit 96879e6 gives the tree's
nets a prefix of their own, which takes effect in the next build.

4 Job server
============

``make signoff`` ran the tile's sign-off and the top's build under
``make -k -j2``. The top's build started beside the sign-off in the sixth
invocation only. In the seventh and eighth, make waited on the sign-off
and started nothing else, although its job server held a free slot, and
the sign-off command's own Verilator builds had joined that job server
through ``MAKEFLAGS``. The recipe now runs both pairs of jobs as
background and foreground jobs of its shell, and the sign-off command
runs without ``MAKEFLAGS``.

5 Results
=========

5.1 Tile
--------

The tile routed with no overflow and no violations at the router's last
pass. Its sign-off failed two checks:

.. code-block:: text

   SIGNOFF FAIL tile (not signed off): 27 passed; failed: lvs, electrical; not applicable: frozen,
     rebuilt, levels, faults, record
   FAIL  lvs          9 of 10 items passed, 964 s
     fail shorts: 1 shorts: _057928_ [_126647_/Y (2077.44, 893.97)] with _057931_ [_126651_/X (2079.60, 893.97)]
   FAIL  electrical   15 of 19 items passed, 1036 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst g_slot[1].g_band[1].u_band.access_rdata[1]_reg/D
       2.695 ns (at most 2.507), _088336_/Y 2.694 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout35326/X 319.1 fF (at most 300)

The two shorted nets end on the neighbouring ``B`` and ``C`` pins of one
``sg13g2_nor3_1`` (``_126652_``), where the router's own check saw no
violation. Every other check passed, with slow setup +0.148 ns, fast hold
+0.057 ns and window power 50.40 mW (release 1.1: +0.251 ns, +0.064 ns,
52.18 mW). The clock check measured the flattened tile's skew at 0.420 ns
and its insertion at 2.218 ns (limits of release 1.2: under 0.55 and
2.6 ns; release 1.1: 0.563 and 2.382 ns).

5.2 Top
-------

The top kept the outline of the trials (15.24 mm2, strips at 50%, 50%, 18%
and 32% of their tracks). Its tree put the tiles' latest flop at 4.31 ns
and padded the registers to 4.25 ns on placement estimates (release 1.1:
4.708 ns routed). Global and detailed routing ended with no overflow and
no violations. The flow's timing then lost setup at the slow corner at
each ECO round:

.. table:: Top slow setup and fast hold through the routed stages (flow's timing)

   ==========================  ================  ===============
   Stage                       Setup, slow (ns)  Hold, fast (ns)
   ==========================  ================  ===============
   Tree, repaired              +0.111            +0.050
   Global route, repaired      +0.063            +0.045
   Detailed route, estimates   +0.211            -0.224
   First ECO, extracted        -0.313            -0.078
   First ECO, repaired         -0.188            +0.060
   Second ECO, extracted       -0.727            +0.059
   Second ECO, repaired        +0.112            +0.061
   Final, extracted            -0.248            +0.060
   ==========================  ================  ===============

The worst paths end in the loop state and the ambiguity fixing units and
run through ``sg13g2_buf_1`` fanout and gain buffers of the placement
stage that drive 0.19 to 0.33 pF of routed wire with 1.0 to 1.8 ns of
slew. In the first round a hold buffer at a path's start took 0.65 ns of
its setup slack. The top's sign-off failed its slack and electrical
checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 458 s
     fail setup/func/slow_1p08V_125C: -0.13453 ns (at least 0), u_amb_fix.locked_q[0]_reg/Q to
       u_amb_fix.rec_data[13]_reg/D; 5 of 15507 endpoints miss, by 0.3765 ns in all
   FAIL  electrical   11 of 19 items passed, 448 s
     fail slew/func/slow_1p08V_125C: 12 pins over; worst u_amb_fix.extra_float_q[9]_reg/D 3.695 ns
       (at most 2.507), ANTENNA_6/A 3.695 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 7 pins over; worst _74546_/Y 342 fF (at most 300),
       gain10045/X 329.7 fF (at most 300)
     fail slew/func/typ_1p20V_25C: 2 pins over; worst u_loop_state.u_bank2.u_macro/A_ADDR[2]
       0.4926 ns (at most 0.476), u_loop_state.u_bank3.u_macro/A_ADDR[3] 0.4844 ns (at most 0.476)

The worst slew is on a net that an ``sg13g2_xor2_1`` drives 300 um to its
flop, placed so since global placement. The ECO rounds repaired on the
route and ECO extractions, whose enable tree nets had lost their nodes
(section 3). The clock check also failed on four lockup latch clock pins
at the typical corner (163.5 ps at ``scan_lockup_2_9/GATE_N``, at most
150 ps). LVS stopped on the tile, which its own sign-off had not shown
clean. The top's other checks that had ended passed, among them power,
IR drop (0.25% at both rails, fed at the strap ends, against 0.290% in
release 1.1), routing, the gate-level runs and the RTL comparison.

5.3 Own checks
--------------

The scan shift and reset simulations passed at both levels, with 16
chains of 3,155 cycles at the top. The floorplan check passed every rule
on the final databases:

.. code-block:: text

   PASS outline: die 5554.56 x 2744.28 um, 15243268 um2 (at most 15500000), 2.02:1 west to east (1.8 to 2.3)
   PASS column_density: 40.2% of 2411214 um2 free (970475 um2 of cells), at least 40%, final database build/top/6_final.odb
   PASS strip_counts: south west 317 (52%), south east 314 (52%), north west 107 (18%), north east 194 (32%)
     nets on 604 tracks of 241.8 um, at most 70%
   PASS sram_pairs: 3 pairs face each other across bands of 123.7, 123.1, 122.0 um (120.0 um to the nearest row)

The clock check passed the tile's runs and failed the block's first flat
run on ``core_clk``, after which its later flat runs did not run:

.. code-block:: text

   PASS skew tile func slow core_clk: 0.420 ns over 10643 flops ..., limit 0.600 ns
   PASS insertion tile func slow core_clk: 2.218 ns ..., limit 2.700 ns
   PASS scan enable tile shift slow: 11398 of 11398 SCE pins reached, latest arrival 17.049 ns ..., limit 40.000 ns
   FAIL skew flat func slow core_clk: 1.564 ns over 48863 flops (3.649 ns at u_tile1/...pilot_next_q[10]_reg/CLK
     to 5.213 ns at u_loop_state.memory_wdata_q[49]_reg/CLK, mean 3.892 ns), limit 0.800 ns
   FAIL insertion flat func slow core_clk: 5.213 ns at u_loop_state.memory_wdata_q[49]_reg/CLK, limit 5.100 ns
   FAIL top registers flat func slow core_clk: latest 5.213 ns ... over 6291 flops, limit 4.988 ns

The hold-buffer check passed: 242 buffers in the tile (0.27% of its cell
area), 596 in the top (1.00%) and 0.38% as placed. Its clock gate enable
row reads 0 cells in the tile and 2 cells (33 um2) in the top. The flat timing read -0.248 ns of
slow setup, on the top's own paths, and +0.162 ns of slow hold.

The tile port bench passed its four runs, and the comparison with
release 1.0 matched in all 96 of its runs. The bad cases of the scan and
reset simulations, the clock check and the hold-buffer check were rejected
as they must be. The run was stopped by hand at 11:16, before the bad
cases of the flat timing, the floorplan check, the epoch drift run, the
tile port bench, the comparison and the feed-point writer.

The machine's memory ran out twice while the top's sign-off ran its DRC
decks beside the own checks and the trials of section 6: the kernel ended
two of the sign-off's KLayout DRC processes, at about 10:08 and 10:24.
The epoch drift run started at 10:14 and reached its 30-minute timeout
with an empty log. Run again at 10:46 beside only the comparison and CI,
it used 27 minutes of CPU and reached the timeout again, so it fails. Its
RTL is release 1.1's, whose run passed, and the cause is open.

6 Trials on the routed top
==========================

The top's second ECO database of this run was taken into a build folder of
its own, its nets were renamed apart from the cells as the final stage
does, it was extracted again, and a third ECO round was run on it with
eight threads. The slack is the flow's at the slow corner on the third
round's own extraction.

.. table:: Third ECO round on the release 1.2 top

   ==================================================  ============  ==========================
   Third round                                         Setup, slow   Slew and capacitance
   ==================================================  ============  ==========================
   As committed at 255ee5b                             -0.227 ns     12 slew, 7 capacitance pins
   Nets over a limit buffered by ``sg13g2_buf_8``      -0.279 ns     none over
   Also fanout and gain buffers over 0.5 ns of slew    -0.020 ns     none over
   made ``sg13g2_buf_8`` (117 cells)
   ==================================================  ============  ==========================

``repair_design`` left the nets over a limit as they were on the
extracted parasitics, and a buffer beside each driver took them under the
limits (15 nets). The upsized fanout and gain buffers took 1.0 to 1.4 ns
out of the worst paths. What remains of the worst path is clock skew: its
launching flop ``u_amb_fix.locked_q[0]`` is clocked at 4.80 ns and its
capturing flop 1.04 ns earlier. The same cause sets the block's skew. The
leaf buffer of ``u_loop_state.memory_wdata_q[49]`` stands in the band
between the upper bank pair, and its parent, which stands above the
pair, drives it over a 2,674 um route around the bank SRAM, so the leaf
alone takes 0.83 ns. The tree builder clusters leaves by distance and does
not see that a net between a band and the rows outside the stack must go
round the SRAMs. Both ECO steps are committed for the next build. The
clock tree across the stacks is not yet changed.

7 Not run
=========

The release-bar runs were not reached, since the recorded run of each
level failed, and the hand-off views were not built. The top's sign-off
was stopped by hand at 10:52, after its DRC processes had been ended for
want of memory, so its DRC, mutants and record did not finish. The top's mutants pass in
CI's run of the bench on the same RTL. The tile's ECO trial with the
new limit buffers was ended by the kernel for want of memory and gave no
figure.

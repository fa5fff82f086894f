.. ===========================================================================
.. top_backend.rst: top from placement to GDS, first full passes
.. ===========================================================================

=================================
Top back end, first full passes
=================================

The top was placed, stitched, clocked, routed and streamed to GDS by
``make place-top top`` with eight threads, on the views of the routed tile
(commit 94d2921 for the flow). Placement took 5 minutes, the tree stage 25,
routing 30 and the ECO 10. The placed top met setup at the slow corner by
+0.002 ns with ideal clocks, and hold by +0.119 ns.

Clock trees
===========

An earlier trial tree had left the top at -4.3 ns after the tree. Its
padding step removed its last pad buffer by the name that it had given to
``insert_buffer``, which appends a number to it, and ``remove_buffers``
with a name that matches nothing strips every buffer of the design:

.. code-block:: text

   [INFO RSZ-0026] Removed 11857 buffers.

The pad buffers are now found at the mux output and removed by their real
names. With the trees intact, the path from the ports to the muxes and on
to the tiles was the larger part of the insertion delay:

.. code-block:: text

     1    0.392    0.414    0.956    9.101 ^ core_clk (in)
     2    0.090    0.298    0.763   10.446 ^ u_core_clk_mux.u_mux/X (sg13g2_mux2_2)
     2    0.735    0.056    0.139   11.762 ^ clkbuf_1_0_2_core_clk_root/X (sg13g2_buf_16)
                   1.828    0.866   12.629 ^ u_tile0/core_clk (trk_tile)

The port drives 2 mm of channel, where the tiles' halos leave no rows, the
mux drove the tree's first wires directly, and the tree builder left each
pair of tiles on one net of 0.7 pF. The clock script now builds a trunk of
buffers from each port to its mux on the rows, puts a root buffer beside
each mux, and gives each tile pin a chain of its own after the tree, after
which the register branch gives up the builder's delay buffers that the
tiles no longer need (specification, section 11).

.. table:: Core tree at the slow corner, tree stage, placement estimates

   ===================================  ==============  ==============  =============
   Tree                                 Registers mean  Tile pins       Skew, all pins
   ===================================  ==============  ==============  =============
   Stock tree, stripped buffers         5.68 ns         open            open
   Stock tree                           5.79 ns         3.96 ns         0.521 ns
   Trunks and root buffers              6.29 ns         4.76 ns         0.495 ns
   Trunks on rows, tile pin chains      5.42 ns         3.71 ns         0.493 ns
   ===================================  ==============  ==============  =============

The third row still had seven trunk buffers stacked at the column's edge,
where the legalizer put the ones planned in the channel.

Routing
=======

The first full pass (third row above) routed without overflow, using 18%
of the global routing resources, and the detailed router went from 18,876
violations to none in about 20 minutes. No antenna violation remained.
The extracted database before the ECO missed setup by 0.109 ns at the
slow corner, and the ECO sized 21 cells.

The final timing report then read -4.04 ns. Every failing endpoint was a
scan input between ``apb_pclk`` flops and the others: the flops' Liberty
times the scan input's setup whatever ``scan_en`` holds, so these paths
were timed at the unrelated clocks' closest edges. The func constraints
now leave their setup to shift (commit 0e1f7b8), which read the same
database at -0.12 ns with TNS -0.53 ns, on ``scan_out[3]``, whose budget
in func is the tile edge's.

.. table:: Top, first full pass, extracted

   ==========  ===========  ==========  ==========  ==========
   Corner      Mode         Setup (ns)  TNS (ns)    Hold (ns)
   ==========  ===========  ==========  ==========  ==========
   slow        func         -0.12       -0.53       +0.073
   typical     func         open        open        +0.056
   fast        func         open        open        +0.031
   slow        shift        +5.947      0.0         +0.237
   fast        shift        +6.539      0.0         +0.049
   ==========  ===========  ==========  ==========  ==========

The typical and fast setup figures of the func report came from the
constraints before the change and are left open. The tree stage added 377
hold buffers, 6,164 um2 or 0.55% of the top's standard-cell area (SRAM 39,
scan 75, ports 51, other 212).

Second pass
===========

The fourth tree of the table above (commit 2c39317) was routed in a trial
folder with the committed scripts and the same scan database, and its
databases were then taken into ``build/top``. Routing and the ECO behaved
as in the first pass, and the extracted database missed setup by only
0.072 ns before the ECO. The timing report of the final database:

.. table:: Top, second pass, extracted

   ==========  ===========  ==========  ==========  ==========
   Corner      Mode         Setup (ns)  TNS (ns)    Hold (ns)
   ==========  ===========  ==========  ==========  ==========
   slow        func         -0.070      -0.6        +0.077
   typical     func         +0.118      0.0         +0.060
   fast        func         +0.285      0.0         +0.035
   slow        shift        +5.948      0.0         +0.250
   typical     shift        +6.333      0.0         +0.128
   fast        shift        +6.528      0.0         +0.058
   ==========  ===========  ==========  ==========  ==========

The three worst endpoints were loop state write data registers
(``u_loop_state.memory_wdata_q``). On extracted parasitics the core tree
reached the top's own registers at a mean of 4.697 ns (4.804 ns at most,
0.320 ns of skew) at the slow corner, 0.7 ns earlier than the estimates of
the tree stage had it. The padded branches came out 0.3 to 0.6 ns earlier
than the core tree's registers (``e5_clk`` 4.077 ns, ``e1_clk`` 4.432 ns,
``apb_pclk`` 3.755 ns), because they were padded on estimates.

Sign-off on this database stopped at two faults of the layout. Every check
that reads the netlist failed to read it, since the clock script had given
the trunks' nets the names of their buffers:

.. code-block:: text

   ERROR: Cannot add cell `\apb_pclk_trunk_0' because a signal with the same name
   was already created

and the grid check found the tiles' supply pins cut off:

.. code-block:: text

   fail connected/VDD: 280 pins and shapes are cut off: u_tile2/VDD, u_tile0/VDD, ...

The tiles had a macro grid of their own, whose TopMetal2 straps ended at
the tiles' outer supply pins and never met the core grid's. The core
grid's TopMetal2 straps now cross the tiles, and the tiles' grid only
places the vias to their TopMetal1 pins (commits 064e4c4 and b07ec3c).
Antenna and placement passed, and the bench and coverage passed on the
RTL. The third pass rebuilds the top from its floorplan with both
corrections.

Third pass
==========

``make place-top top`` rebuilt the top from its floorplan with both
corrections (commit 30e425a for the flow). Placement, the tree and routing
gave the second pass's figures again. The func constraints first cut the
scan inputs' setup with ``-through`` every scan input, which slowed each
timing update of the tree stage so much that the stage had not ended after
35 minutes (8 before), and were rewritten with ``-to`` alone.

.. table:: Top, third pass, extracted

   ==========  ===========  ==========  ==========  ==========
   Corner      Mode         Setup (ns)  TNS (ns)    Hold (ns)
   ==========  ===========  ==========  ==========  ==========
   slow        func         -0.070      -0.5        +0.077
   typical     func         +0.129      0.0         +0.060
   fast        func         +0.288      0.0         +0.035
   slow        shift        +5.948      0.0         +0.250
   typical     shift        +6.346      0.0         +0.128
   fast        shift        +6.532      0.0         +0.058
   ==========  ===========  ==========  ==========  ==========

The core tree reached the top's registers at a mean of 4.857 ns and 4.964
ns at the latest (slow), with 0.337 ns of skew. The padded branches came
out earlier than the core tree (``e5_clk`` 4.287 ns, ``e1_clk`` 4.632 ns,
``apb_pclk`` 3.970 ns), and ``scan_clk`` spread 0.940 ns over all its
pins in shift, SRAM and lockup latch pins included.

The sign-off command ran every check but DRC, LVS, the gate-level runs,
bench, mutants and coverage. Grid, IR drop, antenna, routing, placement,
parasitics, electrical, macros, clocks, corners, sdc, exceptions, power,
equivalence and design passed. It failed on:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.004192 ns (at least 0), u_loop_state.u_bank3.u_macro/A_DOUT[63]
        to u_loop_state.window_word_q[127]_reg/D; 1 of 8084 endpoints miss
   fail output_setup/func/slow_1p08V_125C: -0.033883 ns (at least 0), scan_lockup_3_2/Q to scan_out[3]
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   fail reset/core_rst_n: core_rst_n reaches u_tile0.core_rst_n, which is no flip-flop, ...
   fail crossings/func: core_clk to e5_clk: no bound on the paths to u_e5_port.sample_q[2]_reg/SCD, ...

The project's own checks on the third pass: the scan shift simulation
passed through all 16 chains (3,075 to 3,077 cells each, through the
tiles), the four-state reset simulation found no unknown control output in
648 core and 264 APB cycles, and flat timing across both levels read
-0.201 ns of setup (TNS -1.2 ns) and +0.077 ns of hold at the slow corner,
and +0.250 and +0.035 ns at the fast corner, against -0.070 and +0.021 ns
by each level's own Liberty view.

Fourth pass
===========

The third pass's sign-off found three faults of the flow and constraints
beside its two slack misses. The crossing check found a scan chain whose
``e5_clk`` group ended on a synchronizer's first stage, so that the stage
fed a lockup latch beside the second stage:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_e5_core_sync.stage1_q_reg: stage 1 of 2
        (u_e5_core_sync.stage1_q_reg) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_8_0, u_e5_core_sync.data_out_reg

The stitching script had kept synchronizer first stages off the end of a
chain only. It now keeps them off the end of every clock group. The func
constraints had cut the setup of every scan input, which left the chains'
hops between clocks unbounded. They now time the hops between the related
clocks as ordinary paths and bound the four hops into and out of
``apb_pclk`` like the other crossings, with ``set_max_delay
-ignore_clock_latency`` of one core period and their hold cut. The scan
ports keep the specification's scan budget of 30% of the period in func
too (2.44 ns of the core period, against the tile edge's 3.3 ns before).
The tiles' reset pins, whose synchronizers lie inside the tiles, and the
unread byte address bits were listed in the sign-off configuration.

The ECO now pads the ``e1_clk``, ``e5_clk`` and ``apb_pclk`` branches a
second time on the extracted arrivals from the muxes, and after sizing
buffers the paths that still miss. ``make top`` rebuilt the top from its
placement (commit cd633f2), in 68 minutes on eight threads.

.. table:: Top, fourth pass, by stage (slow corner, func)

   ===========================  ==========  ==========  ==========
   Stage                        Setup (ns)  TNS (ns)    Hold (ns)
   ===========================  ==========  ==========  ==========
   Tree, after repair           -0.405      -6.9        +0.050
   Global route, after repair   -0.444      -9.0        +0.051
   Routed, extracted            -0.017      0.0         +0.021
   ECO                          +0.023      0.0         +0.030
   ===========================  ==========  ==========  ==========

Hold is the fast corner's. The ECO added four pad buffers (``e1_clk``
three, ``e5_clk`` one), nine buffers for slew and fanout, three larger
gates on the bank read paths, one buffer from the buffering pass, which
did not move the worst slack, and two hold buffers, and routed 30 nets
again.

.. table:: Top, fourth pass, extracted

   ==========  ===========  ==========  ==========  ==========
   Corner      Mode         Setup (ns)  TNS (ns)    Hold (ns)
   ==========  ===========  ==========  ==========  ==========
   slow        func         +0.029      0.0         +0.073
   typical     func         +0.988      0.0         +0.054
   fast        func         +1.148      0.0         +0.031
   slow        shift        +5.937      0.0         +0.174
   typical     shift        +6.356      0.0         +0.093
   fast        shift        +6.541      0.0         +0.038
   ==========  ===========  ==========  ==========  ==========

The typical and fast setup figures rose by 0.9 ns because the scan
outputs, which bound them before, now have the scan budget. Flat across
both levels (``make check-clocks``), the clock trees met their limits at
every corner in both modes. At the slow corner ``core_clk`` reached its
48,642 flops, the tiles' among them, with 0.524 ns of skew and 4.981 ns
at the latest, and in shift ``scan_clk`` reached all 49,221 flops with
0.524 ns of skew and 4.037 ns at the latest, against 0.8 ns and 5.1 ns.
The third pass's spread of 0.940 ns counted the SRAM and lockup latch pins,
which lead on purpose and are left out of the skew.

The full sign-off of the fourth pass (``signoff run signoff/top.toml
--record``, 92 minutes) passed 26 checks, DRC (0 markers, in 92 minutes
with the tiles as black boxes that passed at their own level) and LVS (12
of 12) among them. It failed on two checks:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 445 s
         fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL shift:
              read of 0x0000 ended with PSLVERR (23061.000 ns, core cycle 2830)
   FAIL  rtl          4 of 6 items passed, 1060 s
         fail registers: 573 of 6785 registers' next states differ from the RTL: ...
         note: 149 registers of the RTL have no partner: secondary_row[7],
               u_meas_queue.wr_ptr_q[9], u_loop_filter.steer_e5_q[31], ...

The bench's ``shift`` run had set ``scan_en`` to 1, which the RTL ignores
but which makes every flop of the stitched netlist a shift register stage.
The run now holds ``scan_en`` at 0, and the chains' shift stays with the
scan shift simulation. The comparison with the RTL failed because
synthesis had merged equal registers: bits 2 to 14 of ``time_chips_q``
repeat bits 0 and 1 of a constant fraction, the top bits of a binary and
a Gray pointer are equal, and sign bits repeat. Their copies in the RTL
had no partner in the netlist and took free values, so everything after
them differed. The top's synthesis now keeps every register of the RTL
(6,868 flops, 155 more, and 49,080 logic cells against 49,162).

Fifth pass
==========

``make top`` rebuilt the top from its synthesis with every register kept
(commit 2cd2d1c), in 60 minutes. The routed top met setup by +0.004 ns
after the ECO's sizing, and the final extraction read -0.046 ns at
``window_word_q[100]``, with two read data pins of a queue SRAM over their
capacitance limit:

.. code-block:: text

     1    0.040    0.633    0.600   10.900 ^ _89465_/Y (sg13g2_o21ai_1)
     1    0.043    0.112    0.422   11.323 ^ wire12746/X (sg13g2_buf_4)

   u_meas_queue.u_ram0.u_macro/B_DOUT[17]    0.06    0.07   -0.00 (VIOLATED)

The bank read paths pass a select gate that the library has in one size
only, and here it drove 40 fF of route at 0.63 ns of slew. The buffering
move of ``repair_timing`` had inserted one buffer elsewhere and moved
nothing. The ECO now puts a buffer beside every gate output on a path
within its margin whose slew exceeds 0.3 ns, and beside every macro
output over its capacitance limit, and sizes again (commit 6d5105d).
Rerun from the routed database, it buffered two weak gates and both SRAM
pins and ended at +0.054 ns on its estimates.

.. table:: Top, fifth pass, extracted

   ==========  ===========  ==========  ==========  ==========
   Corner      Mode         Setup (ns)  TNS (ns)    Hold (ns)
   ==========  ===========  ==========  ==========  ==========
   slow        func         +0.007      0.0         +0.094
   typical     func         +1.033      0.0         +0.063
   fast        func         +1.175      0.0         +0.045
   slow        shift        +5.707      0.0         +0.255
   typical     shift        +6.400      0.0         +0.128
   fast        shift        +6.568      0.0         +0.051
   ==========  ===========  ==========  ==========  ==========

The full sign-off of the fifth pass (``signoff run signoff/top.toml
--record``, 70 minutes) gave SIGNOFF OPEN: 28 checks passed, DRC (0
markers), LVS (12 of 12), rtl, equiv, gatesim (24 of 24), slack (setup
+0.052 ns, hold +0.056 ns by its own timing), electrical, clocks,
crossings, constrained and mutants among them, and only size and levels
(the tile's OPEN verdict on its size) stayed open. The project's own
checks passed on the same database: flat timing in both modes at every
corner (setup +0.007 ns, hold +0.044 ns at worst), skew and insertion
(``core_clk`` 0.522 ns over 48,796 flops and 4.924 ns at the latest,
``e5_clk`` 5.051 ns, ``scan_clk`` 0.522 ns in shift, slow corner), hold
buffers (0.62% at the top, 0.25% as placed), the scan shift simulation
through all 16 chains and the reset simulation.

Sixth pass: margins at their cause
==================================

The fifth pass met every limit, but with thin margins: +0.007 ns of slow
func setup and ``e5_clk`` reaching its latest flop 0.049 ns inside the
5.1 ns insertion limit. Both have a cause in the floorplan.

All 42 endpoints within 0.3 ns of the slow setup limit were window read
registers of the loop state, fed from bank 3 (31 endpoints) and bank 0
(11). Placed by wire length, the 128 registers had gathered beside bank 2,
at x 3,512 to 4,050 um and y 189 to 374 um, so that a read of bank 3 on the
north row crossed the whole column through a select gate placed half way:

::

   u_loop_state.u_bank3.u_macro/A_DOUT[48]      5.522    9.915 ^
   wire15407/X (sg13g2_buf_16)                  0.134   10.508 ^
   _89426_/Y (sg13g2_o21ai_1)                   0.219   10.808 ^
   wire12847/X (sg13g2_buf_16)                  0.107   12.293 ^
   u_loop_state.window_word_q[112]_reg/D                12.461 ^
                                                         0.007   slack (MET)

The RTL captures each bank's word before it selects between banks, so
that the capture can stand beside its bank. The placement step now puts
each bank's 32 window read registers in the row outside the bank's pin
edge, under their two read pins, and holds them through global placement.

The west clock trunks crossed the 2 mm channel between the west tiles
without a buffer, because the SRAM halo of 30 um had taken every row out
of the 37.8 um channel. The port drove 0.625 pF at 0.93 ns of slew, and the
port and the first trunk buffer took 1.29 ns:

::

   e5_clk (in)                                  0.862    0.862 ^
   e5_clk_trunk_0/X (sg13g2_buf_16)             0.428    1.290 ^

The tiles have no pins on the channel edges, so the floorplan now keeps
eight rows in each channel, one row clear of each tile, under a soft
blockage that keeps the global placer out. The trunk buffers stand on the
nearest row, 300 um apart, from the channel's mouth on.

The trial ran from the floorplan with the committed scripts (commit
5705d95) and the routed tile. Global routing read +0.129 ns of slow setup
against -0.243 ns in the fifth pass. The routed and extracted figures
follow.

.. table:: Top, fifth and sixth passes, extracted, slow corner unless named

   ==================================  ===========  ===========
   Figure                              Fifth pass   Sixth pass
   ==================================  ===========  ===========
   Func setup (ns)                     +0.007       +0.066
   Func hold, fast (ns)                +0.045       +0.037
   Shift setup (ns)                    +5.707       +6.086
   Shift hold, fast (ns)               +0.051       +0.063
   ``core_clk`` latest flop (ns)       4.924        4.988
   ``e5_clk`` latest flop (ns)         5.051        4.792
   ``e1_clk`` latest flop (ns)         4.620        4.827
   ``core_clk`` skew, flat (ns)        0.522        0.479
   ``scan_clk`` latest, shift (ns)     4.013        4.016
   Router DRC, antenna                 0, 0         0, 0
   ==================================  ===========  ===========

The west clocks now reach their flops 0.26 ns earlier (``e5_clk`` 0.308 ns
inside its limit), and the slow setup margin is +0.066 ns. Neither reaches
the aim of +0.1 ns of setup and 0.2 ns of insertion margin everywhere. The
latest ``core_clk`` flop is now a window read register beside bank 3, at
the north edge of the column (``u_loop_state.window_word_q[124]_reg``,
4.988 ns), which the tree reaches last. That late capture is useful skew on
the bank 3 read, but it leaves 0.112 ns of insertion margin. The worst
setup paths remain bank reads. A further pass would move that branch's
delay buffers toward the banks; it needs another routed pass and is not
taken here.

The figures above come from the flow's timing reports and ``make
check-clocks`` on the trial database. The release 1.0 run rebuilt the sixth
pass from an empty build with the same flow figures and signed it off, at
+0.148 ns of slow setup and +0.050 ns of fast hold by the sign-off's timing
(release 1.0 sign-off run). Its tile equals the fifth pass's tile byte for
byte.

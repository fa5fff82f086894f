.. ===========================================================================
.. power_1_0_window.rst: release 1.0 power over the tracking window
.. ===========================================================================

==========================================
Release 1.0 power over the tracking window
==========================================

1 Window
========

Release 1.1 judges power over the tracking window of the ``workload`` run
alone, from the first sample of its first integration to its last dump.
The tile has no workload run of its own. ``designs/tile.json`` names the
block bench with the tile at ``dut.u_tile0``, so both levels take their
activity from the same run of ``tb/trk_tb.sv`` and the tile's power is that
of ``u_tile0``.

The window was measured in an RTL simulation of release 1.0 (commit
2ab2050) with Verilator 5.046, built from the files of ``designs/top.json``
and the kit's SRAM models with ``-DFUNCTIONAL``. A probe module bound into
``chan_band``, ``trk_tile`` and ``trk_top`` printed the time of each core
edge at which its condition was true in the cycle before. The run printed
``BENCH PASS`` and 480 dump words, which is 10 integrations of 48
channel-bands.

.. table:: Window markers of the workload run (core edge ending the cycle)

   ==========================================================  ==============
   Event                                                       Time (ns)
   ==========================================================  ==============
   ``load`` in every channel-band (48 at the same edge)        109,262.030
   First ``advance & slot_valid`` after ``load`` (all 48)      109,270.175
   That sample added into ``total_q``                          109,286.465
   Last ``dmp_valid`` of ``u_tile0``                           125,226.230
   Last ``pmt_valid`` of ``u_tile0``                           125,291.390
   Last ``dump_valid`` of ``trk_top``                          125,323.970
   ==========================================================  ==============

The start is taken at the wipe-off edge, the earlier of the two sample
edges, and both ends are rounded outward to a whole 1000 ns. The two levels
then get the same window, 109,000 to 126,000 ns (17,000 ns, 2,087 core
cycles), which each level's ``[power]`` table states as follows:

.. code-block:: toml

   # Tracking window: first sample of the first integration to the last dump, rounded outward
   from_ns  = 109000
   to_ns    = 126000

2 Runs
======

Every power figure below comes from the sign-off command's ``power`` check,
run from the root of a clone at commit 2ab2050 whose ``build/`` link points
at a copy of the release build's ``tile/`` and ``top/`` folders. The window
runs had the two lines above added to ``[power]``. Each run took 4 threads
and ran alone.

.. table:: Power runs on the release 1.0 build

   ======  =======  ===========================================================================================  =====================
   Level   Window   Command                                                                                      Result
   ======  =======  ===========================================================================================  =====================
   tile    whole    ``signoff run signoff/tile.toml --only power -j 4 --out /var/cache/h_power/tile_whole``      PASS, 109.62 mW
   top     whole    ``signoff run signoff/top.toml --only power -j 4 --out /var/cache/h_power/top_whole``        PASS, 83.057 mW
   tile    window   ``signoff run signoff/tile.toml --only power -j 4 --out /var/cache/h_power/tile_window``     PASS, 122.09 mW
   top     window   ``signoff run signoff/top.toml --only power -j 4 --out /var/cache/h_power/top_window``       PASS, 105.88 mW
   ======  =======  ===========================================================================================  =====================

The window runs confirm the window in their own lines:

.. code-block:: text

   note: activity is counted from 109000 to 126000 ns of the run's 208174
   note: the power of trk_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The second note is the top's. A run of the ``power`` check alone does not
add the tiles' own runs, so the top's ``power_mw`` holds its own cells and
SRAMs only. The tile rows of section 3 are therefore four times the tile
run of the same window, as the full sign-off adds them. The whole-run
figures equal the release sign-off's (109.62 mW per tile, 83.057 mW of the
top's own cells, 521.5 mW in all).

3 Power by group
================

The groups are read from ``power/instances.tsv`` of each run against the
run's own ``layout/final.v``. The clock tree is every buffer and inverter
reached from the clock ports before a register or macro pin: the
``clkbuf_*`` cells, the ``clkload*`` inverters and the ``sg13g2_buf_16``
repair buffers on clock nets. The check's own ``clock_power_mw`` agrees
within 0.04 mW. All figures are at the typical corner.

.. table:: Tile power by group (mW)

   =====================  ======  ===========  =========
   Group                  Cells   Window       Whole run
   =====================  ======  ===========  =========
   Clock tree             2,629   55.940       55.943
   Flops and latches      10,631  54.973       52.563
   Combinational logic    79,247  11.037       1.017
   Hold delay cells       172     0.038        0.004
   SRAM macro             1       0.106        0.095
   Total                          122.094      109.622
   =====================  ======  ===========  =========

.. table:: Top power by group (mW)

   ==============================  ======  ===========  =========
   Group                           Cells   Window       Whole run
   ==============================  ======  ===========  =========
   Clock tree                      2,527   47.969       47.972
   Flops and latches               6,889   35.231       32.337
   Combinational logic             52,013  12.573       1.389
   Hold delay cells                293     0.041        0.009
   SRAM macros                     6       10.064       1.349
   Top's own total                         105.879      83.057
   Four tiles (4 x tile run)       4       488.38       438.49
   Block                                   594.26       521.55
   ==============================  ======  ===========  =========

The clock tree does not change with the window, because every tree cell
switches at every edge whatever the data does. The flops change little for
the same reason, since most of their power is internal power at the clock
pin. The window moves the combinational logic and the SRAMs, which are
nearly idle in the loading phase that fills most of the whole run, so a
figure over the window is higher at both levels.

4 Power by unit and register
============================

The flops carry their register names, so flop power can be split by unit
and register. Combinational cells have lost their hierarchy in the flat
netlist and stay in one figure.

.. table:: Tile flop power by unit (mW)

   =====================================  =====  ======  =========
   Unit                                   Flops  Window  Whole run
   =====================================  =====  ======  =========
   ``u_band``, 8 E5 channel-bands         5,928  31.247  29.303
   ``u_band``, 4 E1 channel-bands         4,000  19.925  19.769
   ``u_dump``                             304    1.559   1.481
   ``u_input``                            210    1.266   1.035
   ``u_config``                           82     0.437   0.417
   ``u_code_mem``                         75     0.372   0.389
   Others and lockup latches              32     0.169   0.168
   =====================================  =====  ======  =========

The channel-band registers fall into the groups of section 5, and the next
table sums each group over the four E1 and the eight E5 channel-bands. Netlist names
that Yosys took from an output alias are counted with their register
(``dump_beat0`` and ``dump_beat1`` with the dump registers by bit,
``pilot_ahead`` with ``pilot_current_q``, ``fetch_word`` with ``chip_q``).

.. table:: Tile flop power by channel-band register group, window (mW)

   ==============================  =====  =====  ======  ======
   Group                           Flops  Flops  Power   Power
                                   E1     E5     E1      E5
   ==============================  =====  =====  ======  ======
   Dump totals and count           624    1,088  2.701   4.787
   Accumulators (``total_q``)      560    960    2.583   4.754
   E1 code words                   1,028  -      4.989   -
   Frequency words and offset      384    768    2.082   4.168
   Dump phases                     308    744    1.456   3.622
   Oscillator phases               256    512    1.460   3.299
   Wipe-off and code pipeline      188    360    1.281   2.945
   Read data (``access_rdata``)    128    256    0.681   1.370
   Carrier offset phase            128    256    0.656   1.354
   LFSR start                      -      224    -       1.208
   Code LFSRs                      -      224    -       1.000
   Carrier cycles                  96     192    0.482   0.941
   Chip and secondary index        84     168    0.390   0.778
   Integration count               64     -      0.322   -
   Other band registers            152    176    0.842   1.020
   ==============================  =====  =====  ======  ======

The top's flop power by unit follows. Its largest registers are the
CORDIC stages of ``u_loop_disc`` (``stage_q``, 472 flops, 2.860 mW), the
bank inputs of ``u_loop_state`` (``memory_wdata_q``, 1.333 mW) and the
carrier partial sums of ``u_loop_filter`` (0.997 mW).

.. table:: Top flop power by unit (mW)

   ======================  =====  ======  =========
   Unit                    Flops  Window  Whole run
   ======================  =====  ======  =========
   ``u_amb_fix``           1,620  8.234   7.925
   ``u_loop_filter``       1,292  7.344   6.539
   ``u_loop_disc``         1,006  5.955   4.775
   ``u_loop_state``        778    4.207   3.871
   ``u_loop_sched``        837    4.201   4.201
   ``u_reg_file``          236    1.260   1.212
   ``u_meas_queue``        339    1.114   1.109
   ``u_cfg_bridge``        326    1.016   0.924
   ``u_dump_merge``        148    0.727   0.705
   ``u_smp_dist``          116    0.636   0.596
   ``u_apb_slave``         121    0.293   0.252
   Others                  70     0.244   0.225
   ======================  =====  ======  =========

5 Load rates
============

The rate of a group is the fraction of ``core_clk`` cycles in the window in
which its load condition is true, counted on the values before each rising
edge. A condition counts every assignment that release 1.0 makes to the
group, clears included, whether or not the value changes. The rates come
from a VCD of the RTL workload run of section 1, built with ``--trace``
and a C++ main that calls the trace's ``dump`` only from 108,900 to
126,100 ns (40 MB). ``scripts/load_rates.py`` rebuilds both tables from it:

.. code-block:: text

   scripts/load_rates.py window.vcd 109000 126000

The script takes the VCD, the window in ns and, where the trace is not
Verilator's, the scope of ``trk_top`` (default ``TOP.trk_tb.dut``). It
fails on a missing file, signal or timescale, an unread line, or a VCD that
does not cover the window. The tile rows are the channel-bands and units of
``u_tile0``.

.. table:: Tile load rates over the window

   ==========================  ======================================  =====  =====  ======  ======
   Group                       Load condition                          Flops  Flops  Rate    Rate
                                                                       E1     E5     E1      E5
   ==========================  ======================================  =====  =====  ======  ======
   Oscillator phases           ``advance`` or a phase write            64     64     0.3206  0.4811
   Carrier offset phase        ``advance | ~running_q``                32     32     0.3364  0.4969
   Accumulators                ``code_slot_q | load``                  140    120    0.3210  0.4816
   Carrier cycles              ``advance & carr_wrap`` or a write      24     24     0.0134  0.0161
   Chip and secondary index    ``advance & code_carry`` or a write     21     21     0.0077  0.0800
   Code LFSRs                  ``advance & code_carry`` or a write     -      28     -       0.0800
   Dump phases                 ``finish``                              77     93     0.0048  0.0048
   Dump totals and count       ``close``                               156    136    0.0048  0.0048
   Integration count           ``close`` or a write                    16     -      0.0048  -
   Frequency words and offset  a write or ``update_apply``             96     96     0.0048  0.0048
   LFSR start                  a write                                 -      28     -       0
   E1 code words               ``crossing | fetch_fill``               257    -      0.0014  -
   Read data                   ``access_select``                       32     32     0.0002  0
   ==========================  ======================================  =====  =====  ======  ======

The E5 carrier cycles load at 0.0129 in the E5a bands and 0.0192 in the
E5b bands. Ten integrations give the 0.0048 of the dump and update groups
(10 of 2,087 cycles). The other units of the tile follow. ``tile_input``,
``code_mem`` and ``e1_code_fetch`` have no group of 16 flops with an
enable.

.. table:: Other tile units, load rates over the window

   ===============  ===================================  =====  =============================================  ======
   Unit             Group                                Flops  Load condition                                 Rate
   ===============  ===================================  =====  =============================================  ======
   ``tile_dump``    ``prompt_word_q``, ``prompt_tag_q``  60     ``pick_any``                                   0.0575
   ``tile_dump``    ``pmt_data[63:8]``, ``pmt_tag``      60     ``(~pmt_valid | pmt_ready) & prompt_valid_q``  0.0575
   ``tile_dump``    ``dmp_data``, ``dmp_tag``            132    ``sequence_q``                                 0.1150
   ``tile_config``  code memory access registers         43     ``access_valid & ~access_addr[10]``            0
   ``tile_config``  ``cfg_rdata``                        32     ``register_read_q | memory_done``              0.0010
   ===============  ===================================  =====  =============================================  ======

The groups above hold 9,379 of the tile's 10,627 flops, and their
flop-weighted rate is 0.130. The top's groups of 16 flops or more with an
enable are listed next, 5,507 flops with a weighted rate of 0.273.

.. table:: Top load rates over the window

   ==============================  =================================================  =====  ======
   Unit and group                  Load condition                                     Flops  Rate
   ==============================  =================================================  =====  ======
   loop_sched, dump waits          any satellite: ``~pending_q[3s] | ~wait_q[s][3]``  64     1.0000
   loop_sched, slot grid           ``grid_wrap | answer_first & answer_formed``       36     0.1897
   loop_sched, first-beat fields   ``beat_first_half``                                246    0.2271
   loop_sched, second-beat fields  ``beat_second_half``                               183    0.2271
   loop_sched, busy flags          ``launch``, a short or a long release              16     0.1495
   loop_sched, cancel flags        ``launch | |(busy_q & ~cfg_sat_enable)``           16     0.0762
   loop_sched, active flags        a short or a long release                          16     0.1490
   loop_sched, overrun flags       ``~&active_q | |overrun_new``                      16     1.0000
   loop_disc, CORDIC stages 0-4    ``stage_cycle_q`` of the stage and the one before  5x106  0.6794 to 0.6737
   loop_disc, divider stages 0-4   ``divider_cycle_q`` likewise                       5x60   0.6723 to 0.6665
   loop_disc, sign stage           ``divider_cycle_q[4][2]``                          25     0.2218
   loop_disc, ``delta_q``          ``sign_valid_q``                                   16     0.2218
   loop_filter, first stage        ``phase_valid``                                    159    0.2242
   loop_filter, second stage       ``first_valid_q``                                  96     0.2242
   loop_filter, carrier partials   ``second_first_q``                                 192    0.2238
   loop_filter, aid operand        ``second_first_q & second_band_q == 0``            32     0.0747
   loop_filter, code base          ``base_valid_q[2]``                                96     0.2214
   loop_filter, code term          ``delta_valid``                                    39     0.2214
   loop_filter, update words       ``term_valid_q``                                   135    0.2214
   u_carrier_aid, terms            ``prepare``                                        83     0.5942
   u_carrier_aid, accumulator      ``sum_valid_q``                                    40     0.5937
   u_carrier_aid, products         ``sum_valid_q`` at steps 2 and 6                   64     0.1485
   u_carrier_aid, operand          ``start``                                          32     0.0743
   u_code_aid, terms               ``prepare``                                        83     0.5199
   u_code_aid, accumulator         ``sum_valid_q``                                    40     0.5199
   u_code_aid, products            ``sum_valid_q`` at steps 3 and 7                   64     0.0743
   u_code_aid, operand             ``start``                                          32     0.0743
   u_wide_to_narrow, terms         ``prepare``                                        99     0.3761
   u_wide_to_narrow, accumulator   ``sum_valid_q``                                    48     0.3761
   u_wide_to_narrow, products      ``sum_valid_q`` at step 4                          40     0.0752
   u_wide_to_narrow, operand       ``start``                                          40     0.0752
   loop_state, bank inputs 0-3     ``request_valid[b] | window_bank_grant[b]``        4x74   0.4485, 0.4432, 0.2271, 0.3009
   loop_state, bank read data 0-3  ``pipeline_return_q[b]``                           4x64   0.2242, 0.2218, 0.2271, 0.2257
   loop_state, window registers    window request, words and read data                204    0
   amb_fix, job capture            ``job_valid``                                      190    0.0757
   amb_fix, one-tick stages        ``tick_q[k]`` for k = 2 to 6, 9, 11, 12, 13, 17    827    0.0747 to 0.0757
   amb_fix, lane difference        ``tick_q[10] | tick_q[11] | tick_q[12]``           40     0.2252
   amb_fix, lane mean              ``tick_q[11] | tick_q[12] | tick_q[13]``           51     0.2247
   amb_fix, lane results           ``tick_q[12] | tick_q[13] | tick_q[14]``           153    0.2242
   amb_fix, record word            ``tick_q[22]``                                     64     0.0743
   reg_file, all eight groups      ``access_valid``, writes, reads and count steps    207    0
   meas_queue, record input        ``rec_valid``                                      64     0.0743
   dump_merge, merge register      ``take``                                           72     0.2300
   dump_merge, dump output         ``merge_valid_q``                                  70     0.2300
   cfg_bridge, command             ``state_q == IDLE & req_sync & apb_ready``         47     0.0010
   cfg_bridge, response            ``state_q == WAIT & |taken``                       32     0.0010
   smp_dist, E5 count and time     ``~e5_ready | e5_origin | e5_counted``             24     0.5050
   smp_dist, E5 sample output      ``e5_slot``                                        32     0.4883
   ==============================  =================================================  =====  ======

Two groups load in every cycle although their value seldom changes:
``wait_q`` is cleared in each cycle in which its satellite has no E1 dump
pending, and ``noted_q`` in each cycle in which its satellite is not
active. A gate whose enable is exactly the release 1.0 condition therefore
saves nothing on them.

6 Not covered
=============

The loop pipeline goes on after the last dump word leaves the top: the
full dumps of ``u_tile1`` to ``u_tile3`` reach the loop scheduler until
126,105.890 ns, and the last record enters the measurement queue at
126,309.515 ns. The window follows its definition and leaves out those
last 38 cycles. The tile figures are those of ``u_tile0`` only, as the
sign-off takes them. No run was made at the slow or fast corner, and the
figures rest on the kit's typical SRAM views and on activity without cell
delays, so glitch power is not counted. The rate tables were counted on the
RTL, not on the netlist.

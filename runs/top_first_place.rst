.. ===========================================================================
.. top_first_place.rst: first placement of the top partition
.. ===========================================================================

==========================
First placement of the top
==========================

The top was placed with the four tiles in the corners (``u_tile0`` R0,
``u_tile1`` MY, ``u_tile2`` MX, ``u_tile3`` R180), both queue SRAMs and
bank 3 on the north edge of the center column, banks 0 to 2 on its south
edge, and the tile views written from the placed tile. The outline came
to 6,625.92 by 2,903.04 um (2.28:1), with a center column of 2,653.44 um
and channels of 37.80 um, the largest whole number of rows within 40 um.

Timing-driven global placement did not finish its first virtual repair in
over 20 minutes on the top's long nets, so the top was placed by wire
length alone and repaired afterwards:

.. code-block:: text

   [INFO RSZ-0034] Found 1457 slew violations.
   [INFO RSZ-0035] Found 534 fanout violations.
   [INFO RSZ-0038] Inserted 7366 buffers in 2079 nets.

The worst paths by clock group are below, at the slow corner in the mode
``func`` with ideal clocks.

.. table:: Worst endpoints of the top after placement

   ===============================================  ==========  ==========
   Endpoint                                         Group       Slack (ns)
   ===============================================  ==========  ==========
   ``u_loop_state.memory_half_q[4]_reg/D``          core_clk    -13.49
   ``u_loop_disc.g_cordic[0].shifted[45]_reg/D``    core_clk    -13.04
   ``queue_head_data[25]_reg/D``                    apb_pclk    -1.16
   ``u_dump_merge.merge_data_q[61]_reg/RESET_B``    recovery    -1.15
   ``e5_port_q[6]_reg/D``                           e5_clk      7.19
   ``e1_port_q[4]_reg/D``                           e1_clk      11.87
   ===============================================  ==========  ==========

The core misses come from logic depth in the loop pipeline (about 20 ns of
cells between registers), not from the floorplan, and need pipelining in
the RTL. The recovery miss is the unbuffered spread of the synchronized
core reset across the center column, which the clock and reset trees of
the next stage take over. The sample ports meet with margin.

The first run held ``test_mode`` by case analysis in the flow, so repair
left its net alone and the root mux selects saw slews of 15.9 ns. The
flow now frees ``test_mode`` as well as ``scan_en``, and the rerun's worst
slew on those pins is 3.1 ns against the limit of 2.5 ns, still open.

.. table:: Top before and after freeing ``test_mode`` in the flow

   =========  ========  ==========  =========  ==============================
   Run        WNS (ns)  TNS (ns)    Hold (ns)  Slew on ``u_*_clk_mux.u_mux/S``
   =========  ========  ==========  =========  ==============================
   First      -12.495   -11,789.4   -0.411     15.9 ns
   Rerun      -13.486   -13,621.4   -0.410     3.1 ns
   =========  ========  ==========  =========  ==============================

The rerun also took a newer top netlist (6,520 flops in place of 6,281) and
the tile views with tie cells in the outline, so its timing is not
comparable with the first run's. Shift mode meets at 3.98 ns of setup and
0.16 ns of hold slack.

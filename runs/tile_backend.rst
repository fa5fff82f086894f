.. ===========================================================================
.. tile_backend.rst: tile from placement to GDS, first full pass
.. ===========================================================================

=================================
Tile back end, first full pass
=================================

The placed tile (WNS +0.006 ns with ideal clocks) was taken through scan
stitching, the clock tree, routing, fill and GDS by ``make tile``, with
eight threads. Scan stitching, the tree and routing took 87 minutes, most
of them in the detailed router.

The stitching built four chains of 2,560, 2,559, 2,560 and 2,559 flops,
each ending in one lockup latch beside its ``scan_out`` pin. The tree met
the tile's targets at every corner, and the hold repair after it added
176 delay cells (0.19% of the cell area), nearly all of them on paths from
input ports.

.. code-block:: text

   CLOCK tree core_clk slow: mean 2.072 ns, min 1.710, max 2.127, skew 0.417 over 10242 pins
   SLACK repaired slow: setup WNS 0.082 ns TNS 0.0 ns, hold WNS 0.078 ns TNS 0.0 ns
   SLACK repaired fast: setup WNS 0.431 ns TNS 0.0 ns, hold WNS 0.052 ns TNS 0.0 ns

The skew above includes the SRAM and lockup latch clock pins, which lead on
purpose. Over the flops alone the final tile reads 0.242 ns at the slow
corner (``make check-clocks``).

Global routing had no overflow (6,994 mm of wire). The detailed router
started from 25,124 violations and ended with none, and two rounds of
diodes (220, then 12) left no antenna violation. On the router's own
estimate the routed tile met setup by 0.175 ns.

Extraction told otherwise. The extracted tile missed setup at the slow
corner by 1.194 ns on 21 endpoints, all of them in the configuration read
mux, and sign-off found six flop outputs of the update bus over their
300 fF limit:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0746 ns (at least 0), u_input.access_addr[0]_reg/Q
        to u_config.cfg_rdata[3]_reg/D; 21 of 20619 endpoints miss, by 4.591 ns in all
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
        u_input.update_carr_freq[7]_reg/Q 341.8 fF (at most 300)

The read mux gathers registers from the whole tile, and its detailed routes
came out longer than the global routes that the route stage repaired on.
A new stage (``5_eco``) therefore extracts the routed database, repairs on
those parasitics and routes the touched nets again. Its first form repaired
setup only. The second added ``repair_design`` at 10% margin, which
buffered 43 nets but left three update bus registers at 310 to 330 fF,
since it kept their nets whole. The third gives those registers the next
drive strength.

.. table:: Tile after routing, slow corner unless stated

   ============================  ==========  ==========  ===============  ===============
   Database                      WNS (ns)    TNS (ns)    Hold (ns)        Over 300 fF
   ============================  ==========  ==========  ===============  ===============
   Routed, router's estimate     +0.175      0.0         -0.117           not measured
   Routed, extracted             -1.194      -9.6        +0.029 (fast)    6 pins
   ECO, setup only               +0.085      0.0         +0.086           6 pins
   ECO, with repair_design       +0.062      0.0         +0.086           3 pins
   ECO, with stronger drivers    +0.062      0.0         +0.086           not measured
   ============================  ==========  ==========  ===============  ===============

The ECO figures are the stage's own, on extracted parasitics for the cells
that were there and estimates for the ones it added. The last ECO routed
with no violation and no antenna violation after two rounds of diodes, but
its extracted database missed setup again, by 1.021 ns with TNS -69.4 ns at
the slow corner (typical +0.403, fast +0.447, hold met at every corner), and
one of its new buffers (``fanout36656``) drives 0.33 pF. The stage's
estimates for the nets that it added were too short, so the next round
must re-extract after the route and repeat, or repair the read mux in the
RTL. Sign-off has not run on this database.

Sign-off ran once on the routed tile before the ECO (``signoff run
signoff/tile.toml``). It passed placement, grid, macros, routing, antenna,
parasitics, corners, clocks, sdc, constrained, exceptions, structure,
equivalence and LVS. Its bench, gate simulation, coverage, mutants and
power checks did not run, because the configuration gave the bench no
models for the top's SRAMs, and its crossing check failed on an entry for
the mode ``shift`` that the check never searches. Both were corrected in
the configuration, and the bench then passed its 13 items through the
block's testbench.

Second pass
===========

Both causes of the first pass were removed, and ``make tile`` rebuilt the
tile from synthesis with eight threads (commit 94d2921 and its parent).
Synthesis, placement, scan and the tree took 12 minutes, routing 30, and
the ECO with its three antenna rounds 25.

The configuration read mux was split in two cycles. Each channel-band now
registers its read word at the access edge, and the tile's band mux takes
the twelve registered words one cycle later, so a register read is
acknowledged one cycle later than before. This added 386 flops and took
the placed tile from +0.006 to +0.491 ns.

The ECO's own figures had been too optimistic because the nets that
repair added had no parasitics at all: the extracted ones replaced every
routed net, and no estimate had been made for the new ones. Repair
therefore drove 0.24 pF routes from its smallest buffers:

.. code-block:: text

   8    0.244    1.531    1.239    4.643 ^ fanout36294/X (sg13g2_buf_1)

The stage now estimates every net from the placement first and then reads
the extracted parasitics over them, so that repair keeps estimates for
the nets that it makes. The same repair then held at extraction.

.. table:: Tile, second pass, slow corner unless stated

   ==================================  ==========  ==========  ==========
   Database                            WNS (ns)    TNS (ns)    Hold (ns)
   ==================================  ==========  ==========  ==========
   Placed, ideal clocks                +0.491      0.0         open
   Tree, estimated                     +0.280      0.0         +0.050 fast
   Routed, extracted                   -0.216      -0.6        +0.040 fast
   ECO without estimates, extracted    -0.563      -11.1       +0.045 fast
   ECO with estimates, extracted       +0.021      0.0         +0.044 fast
   ==================================  ==========  ==========  ==========

The final tile reads +0.398 ns at the typical corner and +0.443 at the
fast one, with hold met at all three (+0.100, +0.068, +0.044), and the
mode ``shift`` has +6.606 ns of setup and +0.045 ns of hold. The tree
spreads 0.408 ns over all 10,631 clock pins at the slow corner, 169 hold
buffers take 2,760 um2 (0.18%), global routing has no overflow (38% of
the resources used), and detailed routing and the antenna rounds end with
no violation.

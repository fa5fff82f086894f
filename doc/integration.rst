.. ===========================================================================
.. integration.rst: placing trk_top in a chip
.. ===========================================================================

===============================
Braunite-TRK integration notes
===============================

1 Design
========

The block ``trk_top`` is one hard macro in IHP SG13G2. It contains the four
placements of the channel tile ``trk_tile``, one in each corner, and a center
column with the top's logic and six SRAMs. Each tile holds one more SRAM, so
the block holds ten SRAMs of the kit. The chip sees only the ports of
``trk_top``, which the interface description lists in its section 1, and
two supply nets. The function, clocks and floorplan are given in the
specification.

These notes describe release 1.1, which gates the clock by register group
and feeds the grid from the ends of its straps. One ``make release`` from a
clean checkout built both levels to GDS and gave SIGNOFF PASS at the tile
and the top, first in a recorded run and then under the release bars, and
every check of the project's own passed with its bad case. The measured
figures come from the runs below.

.. table:: Runs that give the figures

   ================  ==========================================================  ====================================================
   Run               Command and database                                        Record
   ================  ==========================================================  ====================================================
   Release build     ``make release``: ``make tile top`` from an empty build     Release 1.1 sign-off run
   Top sign-off      ``signoff run signoff/top.toml``, recorded and release      Same record
   Tile sign-off     ``signoff run signoff/tile.toml``, recorded and release     Same record
   Top checks        ``make check-clocks``, ``check-scan``, ``check-flat``       Same record
   Hand-off check    ``make check-handoff`` on the release build                 Same record
   ================  ==========================================================  ====================================================

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 6,668.16 by 2,925.72 um (19.51 mm2) with its
long axis west to east. Its rows span x = 20.16 to 6,648.00 um and
y = 18.90 to 2,906.82 um. Signals are routed on Metal2 to Metal5, and the
grid uses Metal1, Metal5, TopMetal1 and TopMetal2, so chip routes must go
around the block.

2.2 Signal pins
---------------

Every signal pin is a 0.20 by 0.72 um rectangle at the die edge. The west
and east pins sit in the 37.8 um channel between the two tiles of that side,
and the north and south pins above the widest gap of the SRAM row beneath
them. Within a group the bits follow the pin placer's order, not the bit
order. The table below gives the groups of release 1.1.

.. table:: Signal pins by edge (release 1.1)

   =====  ================  ==========================================================  =====  ======  ====================
   Edge   Interface         Ports                                                       Count  Layer   Span (um)
   =====  ================  ==========================================================  =====  ======  ====================
   West   Clocks            ``core_clk``, ``e1_clk``, ``e5_clk``                        3      Metal3  y 1,456.5 to 1,481.9
   West   Resets            ``core_rst_n``, ``e1_rst_n``, ``e5_rst_n``                  3      Metal3  same
   West   E1 samples        ``e1_data[7:0]``, ``e1_valid``                              9      Metal3  same
   West   E5 samples        ``e5a_data[7:0]``, ``e5a_valid``, ``e5b_data[7:0]``,        18     Metal3  same
                            ``e5b_valid``
   East   Dump bus          ``dump_data[63:0]``, ``dump_valid``, ``dump_tag[5:0]``      71     Metal3  y 1,448.1 to 1,477.7
   North  APB clock, reset  ``apb_pclk``, ``apb_presetn``                               2      Metal2  x 3,657.5 to 3,806.5
   North  APB inputs        ``apb_paddr[15:0]``, ``apb_psel``, ``apb_penable``,         51     Metal2  same
                            ``apb_pwrite``, ``apb_pwdata[31:0]``
   North  APB outputs       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``       34     Metal2  same
   South  Test controls     ``scan_clk``, ``scan_en``, ``test_mode``                    3      Metal2  x 3,756.4 to 3,806.5
   South  Chains            ``scan_in[15:0]``, ``scan_out[15:0]``                       32     Metal2  same
   =====  ================  ==========================================================  =====  ======  ====================

The block has 226 signal pins. ``apb_paddr[1:0]`` are not decoded and may be
tied.

2.3 Supply pins and grid
------------------------

The supply pins are the top grid's TopMetal2 straps. VDD and VSS have 58
straps each, 8.0 um wide, running west to east over the full row width
(x = 20.16 to 6,648.00 um) at a pitch of 50 um. The VSS straps are centered
at y = 28.9 + 50 k um and the VDD straps at y = 53.9 + 50 k um, for k = 0 to
57. The straps cross the tiles and reach the tiles' TopMetal1 supply pins by
vias. The grids of both levels are listed below, besides the Metal1 rails
of the rows (0.44 um).

.. table:: Power grid

   =====  =========  ==========  ==========  ==========  ==================================
   Level  Layer      Direction   Width (um)  Pitch (um)  Use
   =====  =========  ==========  ==========  ==========  ==================================
   top    TopMetal2  horizontal  8.0         50          Block supply pins, across the tiles
   top    TopMetal1  vertical    4.0         50          Center column
   top    Metal5     horizontal  3.0         20          Over the six SRAMs
   tile   TopMetal1  vertical    4.0         50          Tile supply pins
   tile   Metal5     horizontal  3.0         20          Over the code SRAM
   =====  =========  ==========  ==========  ==========  ==================================

2.4 Release 1.2 outline
-----------------------

Release 1.2 keeps the ports, the pin layers and the grid above but moves
the pins with a smaller outline. It is built but not yet signed off, so
the figures elsewhere in these notes remain those of release 1.1. The
outline and pins below come from the placed top of the release 1.2 build.
The block is 5,554.56 by 2,744.28 um (15.24 mm2), with rows from
x = 20.16 to 5,534.40 um and y = 18.90 to 2,725.38 um. VDD and VSS have 54
TopMetal2 straps each, 8.0 um wide at a pitch of 50 um over the full row
width, VSS centered at y = 28.9 + 50 k um and VDD at y = 53.9 + 50 k um for
k = 0 to 53.

.. table:: Signal pins by edge (release 1.2 build)

   =====  ===============================================  =====  ======  ==========================================
   Edge   Ports                                            Count  Layer   Span (um)
   =====  ===============================================  =====  ======  ==========================================
   West   Clocks, resets, E1 and E5 samples                30     Metal3  y 1,365.8 to 1,391.0
   East   Dump bus                                         71     Metal3  y 1,357.4 to 1,386.8
   North  APB clock, reset, inputs and outputs             87     Metal2  x 3,200.2 to 3,381.1
   South  Test controls, chains 0 to 3 and 8 to 11         19     Metal2  x 2,173.4 to 2,355.4
   South  Chains 4 to 7 and 12 to 15                       16     Metal2  x 3,200.2 to 3,381.1
   =====  ===============================================  =====  ======  ==========================================

3 Clocks
========

3.1 Sources and relations
-------------------------

All clocks except ``apb_pclk`` come from one board synthesizer locked to the
10.23 MHz reference and enter the chip by pads. The block divides no clock,
so each of the clocks below has a separate pin.

.. table:: Clock pins

   ============  ===========  ==============================================
   Clock         Period (ns)  Relation at the block pins
   ============  ===========  ==============================================
   ``core_clk``  8.145        Reference (122.76 MHz)
   ``e5_clk``    16.290       Core/2, rising edges aligned with ``core_clk``
   ``e1_clk``    24.435       Core/3, rising edges aligned with ``core_clk``
   ``apb_pclk``  20.000       Asynchronous (50 MHz)
   ``scan_clk``  40.000       Mode ``shift`` only (25 MHz), every flop
   ============  ===========  ==============================================

The sign-off times the three related clocks as ideal and aligned at the
pins. The E1 and E5 port registers are captured in the core domain at the
next core edge (specification, section 2.1), so a skew between the pins
spends the slack of those crossings. A sample clock that leads ``core_clk``
spends their hold slack, and one that lags spends their setup slack. The
table below gives the worst slack of these crossings, which bounds the skew
that the chip's tree may leave between the three pins.

.. table:: Sample crossings into the core domain (top sign-off)

   ===========  ==================  =================
   Launch       Setup, slow (ns)    Hold, fast (ns)
   ===========  ==================  =================
   ``e1_clk``   +5.233              +0.415
   ``e5_clk``   +5.377              +0.396
   ===========  ==================  =================

3.2 Insertion delay
-------------------

Every port budget counts from the mean clock arrival at the top level's
registers at each corner, the tiles' registers not counted. The chip's tree
should therefore balance each clock pin of ``trk_top`` as a sink with the
mean insertion delay given below, and must deliver ``core_clk``, ``e5_clk``
and ``e1_clk`` with aligned edges at the pins. The latest arrival and the
skew are taken over all flops of the block, the tiles' included, with SRAM
clock pins and lockup latches left out of the skew because they lead on
purpose (specification, section 11). The arrivals below are held to 5.1 ns
of insertion from the ports and 0.8 ns of skew.

.. table:: Clock arrival from the pins (top sign-off and top checks, release 1.1)

   ============  ==========  ==========  ==========  ============  ==========
   Clock         Mean,       Mean,       Mean,       Latest,       Skew,
                 slow (ns)   typ (ns)    fast (ns)   slow (ns)     slow (ns)
   ============  ==========  ==========  ==========  ============  ==========
   ``core_clk``  4.499       2.854       1.947       4.708         0.635
   ``e5_clk``    4.391       2.753       1.870       4.407         0.003
   ``e1_clk``    4.536       2.842       1.923       4.588         0.004
   ``apb_pclk``  3.652       2.282       1.542       3.684         0.077
   ``scan_clk``  3.742       2.367       1.616       3.955         0.635
   ============  ==========  ==========  ==========  ============  ==========

``core_clk`` reaches 48,863 flops and ``scan_clk`` 49,443 in the mode
``shift``. The latest ``core_clk`` flop is a top register
(``u_loop_filter.base_partial_q[7]``), and the tiles' earliest flops set
the skew. The
corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C).

4 Port budgets
==============

Each budget is the maximum external delay of a port against its clock at
the mean arrival of section 3.2. The minimum external delay of every port
is 0 ns, which the chip's paths must not undercut. The sign-off drives each
input from a ``sg13g2_buf_4`` and loads each output with 20 fF, so the chip
must place a repeater near each pin. This matters most for the dump bus,
which crosses the die to the navigation processor. The budgets and the
worst port slacks are listed below.

.. table:: Port budgets and worst slacks in the mode func (top sign-off)

   ===============  ============  ==========  ============  ================  ================
   Interface        Clock         Direction   Budget (ns)   Setup, slow (ns)  Hold, fast (ns)
   ===============  ============  ==========  ============  ================  ================
   E1 samples       ``e1_clk``    in          9.8           +11.667           +0.097
   E5 samples       ``e5_clk``    in          6.5           +7.151            +0.107
   Dump bus         ``core_clk``  out         3.3           +2.555            +0.437
   APB inputs       ``apb_pclk``  in          9.0           +5.936            +0.248
   APB outputs      ``apb_pclk``  out         9.0           +9.250            +0.240
   ``scan_in``      ``core_clk``  in          2.443         +2.670            +0.302
   ``scan_out``     ``core_clk``  out         2.443         +0.977            +4.060
   ===============  ============  ==========  ============  ================  ================

The scan ports are idle in ``func`` but still reach flops and latches, so
they keep the scan budget of 30% of the period there, of the core period.
In the mode ``shift`` each port except the clock pins has 12 ns (30% of the
scan period) against ``scan_clk``. The worst port slacks there are
+6.406 ns of setup (``scan_out``, slow) and +0.134 ns of hold (E1 samples,
fast).

The four resets are asynchronous and have no external budget. Inside the
block each one is bounded by one core period to its synchronizers.
``test_mode`` and ``scan_en`` have no budget, because they are static in
both modes.

5 Resets
========

Each clock domain has an active-low reset. A reset is asserted
asynchronously and released through a two-flop synchronizer in its
domain (for ``core_rst_n``, also inside each tile). What each reset clears
alone is given in the specification, section 6, and the resets are listed
below.

.. table:: Resets

   ===============  =====  =============  ===========  ===============================
   Reset            Edge   Domain         Minimum      Release synchronized
   ===============  =====  =============  ===========  ===============================
   ``core_rst_n``   West   ``core_clk``   200 ns       In the top and in each tile
   ``e1_rst_n``     West   ``e1_clk``     200 ns       In the E1 port domain
   ``e5_rst_n``     West   ``e5_clk``     200 ns       In the E5 port domain
   ``apb_presetn``  North  ``apb_pclk``   200 ns       In the APB slave and queue
   ===============  =====  =============  ===========  ===============================

The clocks must run while a reset is held, since 200 ns covers the 24 core
cycles and four APB cycles that the synchronizers and cross-domain clears
need. The order of the resets is free. They may be asserted and released
alone or together, in any order and at any phase of the clocks, and the dump
latency stays constant. APB transfers just after a reset can wait or end
with PSLVERR, as the interface description states in its section 3.

The synchronized resets are held inactive in the mode ``shift``, so each
reset must be applied again after ``test_mode`` returns to 0 and before
functional use.

6 Scan
======

The block has 16 scan chains, and each one passes through a tile.
``scan_in[k]`` enters tile floor(k / 4) at its chain k mod 4. That chain
leaves the tile through a lockup latch and continues through the top's
flops of the quadrant next to the tile to ``scan_out[k]``. At both levels a
chain takes its flops band by band, and within a band the flops that share
a clock net stand together, with a lockup latch where the net changes.
Behind the clock gates each gate's output is a net of its own, so a chain
holds 28 to 91 latches. The free
``core_clk`` flops come last, and every chain ends in a lockup latch beside
its ``scan_out`` pin, so ``scan_out`` changes half a period after the rising
edge of ``scan_clk``. The latches add no shift cycles. The lengths below
are those that the scan shift simulation measured on the final netlists,
and the latches are counted in the same netlists, the tile's and the top's
together.

.. table:: Scan chains (release 1.1)

   ======  ======  ==========  =========  ==============  ==============
   Chain   Tile    Tile flops  Top flops  Length (flops)  Lockup latches
   ======  ======  ==========  =========  ==============  ==============
   0       0       2,661       430        3,091           63
   1       0       2,661       429        3,090           90
   2       0       2,661       430        3,091           73
   3       0       2,660       429        3,089           38
   4       1       2,661       430        3,091           60
   5       1       2,661       429        3,090           88
   6       1       2,661       430        3,091           72
   7       1       2,660       429        3,089           38
   8       2       2,661       430        3,091           69
   9       2       2,661       429        3,090           91
   10      2       2,661       429        3,090           67
   11      2       2,660       429        3,089           32
   12      3       2,661       430        3,091           61
   13      3       2,661       429        3,090           86
   14      3       2,661       430        3,091           65
   15      3       2,660       429        3,089           28
   ======  ======  ==========  =========  ==============  ==============

To shift, the chip's test controller holds ``test_mode`` and ``scan_en`` at 1
and clocks ``scan_clk`` at 25 MHz at most. The four root multiplexers then
pass ``scan_clk`` to every flop, ``scan_en`` holds every clock gate open,
the synchronized resets are held inactive and the SRAM enables are held
low. A full load takes 3,091 cycles, or
123.6 us at 40 ns. There is no capture mode.

Nothing inside the block holds the test controls. In functional use the
chip must hold ``test_mode`` and ``scan_en`` at 0, which is what the sign-off
assumes for the inserted chains. The root multiplexers are plain ``mux2``
cells, so ``test_mode`` must change only while the functional clocks and
``scan_clk`` are stopped, to avoid clock pulses shorter than a period. In
the mode ``func`` each ``scan_out`` shows the last flop of its chain and is
undefined.

7 SRAM test pins
================

Each SRAM sits behind a wrapper that ties its test pins and gates each
memory enable (``A_MEN``, ``B_MEN``) with the inverse of ``test_mode``, so
the memories stay idle and keep their contents during shift. No test pin of
an SRAM reaches a block port, so the memories have no built-in self-test
access and are not covered by scan. The SRAMs are listed below.

.. table:: SRAMs and their tied pins

   ===================================  ===================================  =====  ==================================================
   Instances                            Macro                                Count  Tied pins
   ===================================  ===================================  =====  ==================================================
   ``u_loop_state.u_bank0`` to          ``RM_IHPSG13_1P_256x64_c2_bm_bist``  4      ``A_BIST_*`` at 0, ``A_DLY`` at 1
   ``u_bank3``
   ``u_meas_queue.u_ram0``, ``u_ram1``  ``RM_IHPSG13_2P_512x32_c2_bm_bist``  2      ``*_BIST_*`` at 0 and ``*_DLY`` at 1, port A
                                                                                    write only with ``A_BM`` at 1, port B read only
   ``u_tile*.u_code_mem.u_sram``        ``RM_IHPSG13_1P_512x64_c2_bm_bist``  4      ``A_BIST_*`` at 0, ``A_DLY`` at 1
   ===================================  ===================================  =====  ==================================================

8 Power
=======

8.1 Supply and feed
-------------------

The block has one supply pair (VDD and VSS at 1.2 V), and its supply pins
are the TopMetal2 straps of section 2.3. TopMetal2 is the kit's top layer,
so a chip with a pad ring reaches the straps only from the block's edges.
The chip's core ring must feed every strap of both nets at its west end
(x = 20.16 um) and at its east end (x = 6,648.00 um), and the straps need no
feed along their length. The block's abstract obstructs TopMetal2 over the
whole outline, so the feed must join each strap on its end. The feed points
are listed in the generated sign-off file of supply sources, which
``make supply-sources`` writes from the routed top database. It holds one
point at each end of every strap (232 points, 4 um inside the strap ends),
and the top's IR-drop check holds each net at those points and nowhere
else.

The current at the feed points is given below for release 1.1's workload
over the tracking window at the typical corner. The check draws each
tile's current near the tile's center, so the largest end currents fall on
the straps across the tile centers. Sign-off does not judge current
density. The figures come from the check's current files of the top
sign-off.

.. table:: Current at the strap ends

   ==================================  ==================================
   Figure                              Value
   ==================================  ==================================
   Current per net                     227.3 mA
   Mean current at one strap end       1.96 mA
   Largest current at one strap end    10.6 mA (VSS), 7.8 mA (VDD)
   Largest TopMetal2 current density   1.3 mA/um, kit limit 16 mA/um
   ==================================  ==================================

8.2 Static IR drop
------------------

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add. The sign-off configuration allows 1.5% to the tile and
1.5% to the top grid, which takes the whole budget. The top's drop is
measured with the feed of section 8.1, and the tile's with its own
TopMetal1 supply pins as sources, which the top's straps cross every 50 um.
The figures are estimates, because the activity comes from a run without
cell delays, the top counts each tile as one load of its own run's power,
and the SRAM power comes from the kit's typical view. They are listed
below.

.. table:: Power and static IR drop (release 1.1)

   ===============================  =====  =====================================  ================
   Figure                           Limit  Measured                               Run
   ===============================  =====  =====================================  ================
   Power, tracking window                  272.7 mW typical, 52.2 mW per tile     Top sign-off
   Drop, top grid                   1.5%   VDD 0.290% (3.48 mV), VSS 0.265%       Top sign-off
   Drop, tile grid                  1.5%   VDD 0.033%, VSS 0.042%                 Tile sign-off
   Drop, both levels                3%     0.323% (VDD)                           Sum of the above
   ===============================  =====  =====================================  ================

The measured drops leave 2.68% of the 3% for the chip.

8.3 Strap width
---------------

Each strap is 6,627.84 um long, so its resistance from end to end is
96.1 ohm um divided by its width at 0.0145 ohm per square (12.0 ohm at
8.0 um). The largest drop lies in the center column, about 3,300 um from
either end, where the top's own logic and SRAMs draw their current. The
tiles lie within 2,000 um of the nearer end, so the drop stays well below
that of a load spread evenly along the straps. Two runs of release 1.0's
design, which drew 521.5 mW, fitted a drop of 2.0 mV beneath the straps
plus 25.9 mV um divided by the strap width, which gives 14.9 mV (1.24%) at
the kit's minimum width of 2.0 um. Release 1.1 draws about half that power,
so any legal width meets the 1.5% limit.

The width is therefore set by the kit's TopMetal2 rules, which the table
below holds against the grid. Two straps of 8.0 um in every 50 um give
32.0% density away from the edges, and the sparsest 200 um window, at a
corner of the block, holds 25.2%.

.. table:: TopMetal2 rules against the 8.0 um straps

   =======================================================  ============  ================================
   Rule                                                     Kit           Grid
   =======================================================  ============  ================================
   Minimum width (TM2.a)                                    2.0 um        8.0 um
   Minimum space (TM2.b)                                    2.0 um        17.0 um between VDD and VSS
   Space beside a line over 5.0 um wide for 50 um (TM2.bR)  5.0 um        17.0 um
   Widest line without slits (Slt.c.TM2)                    30 um         8.0 um
   Density (TM2.c, TM2.d, and the LEF's 200 um window)      25% to 70%    31.5% over the block, 25.2% in
                                                                          the sparsest window
   =======================================================  ============  ================================

The sign-off's DRC does not run the density rules, so the density figures
are computed from the strap geometry.

9 Hand-off views
================

9.1 Views
---------

The views are built from the routed databases of both levels into a
hand-off folder under the build folder, as listed below. Build outputs are
not committed.

.. table:: Hand-off views

   =======  ============================  ===============================================================
   View     Levels                        Content
   =======  ============================  ===============================================================
   GDS      ``trk_top``, ``trk_tile``     Layouts with the tiles and the kit's SRAM layouts merged
   LEF      ``trk_top``, ``trk_tile``     Abstracts with pins, supply straps and occupied layers blocked
   Liberty  ``trk_top``, ``trk_tile``     Timing models at the slow, typical and fast corners
   Netlist  ``trk_top``, ``trk_tile``     Final gate netlists with the chains stitched
   SPEF     ``trk_top``, ``trk_tile``     Parasitics at each extraction corner
   SDC      ``trk_top``, ``trk_tile``     Plain constraints per mode (``func``, ``shift``) and corner
   =======  ============================  ===============================================================

The plain constraints hold the port delays as numbers, which differ by
corner because they count from that corner's mean arrival. The extraction
corners follow the timing corners. The kit's extraction rules
are nominal only, so the slow and fast parasitics scale the extracted
capacitance by 1.12 and 0.88. The SRAM timing views of the fast corner are
characterized at -55 C rather than -40 C.

9.2 Rebuilding
--------------

``make tile top`` rebuilds both levels from the checkout to GDS, and
``make handoff`` then writes the views. ``make check-handoff`` reads the
hand-off netlists, SPEF and SDC into a fresh timer and compares its worst
slacks with the signed-off ones below.

.. table:: Signed-off worst slacks (top sign-off, tile sign-off)

   =====  =====  ==========  ==========  ==========  ==========  ==========  ==========
   Level  Mode   Setup,      Hold,       Setup,      Hold,       Setup,      Hold,
                 slow (ns)   slow (ns)   typ (ns)    typ (ns)    fast (ns)   fast (ns)
   =====  =====  ==========  ==========  ==========  ==========  ==========  ==========
   top    func   +0.580      +0.221      +1.083      +0.129      +1.200      +0.072
   top    shift  +6.099      +0.220      +6.510      +0.129      +6.624      +0.072
   tile   func   +0.251      +0.236      +0.332      +0.128      +0.381      +0.064
   tile   shift  +6.523      +0.256      +6.605      +0.145      +6.653      +0.070
   =====  =====  ==========  ==========  ==========  ==========  ==========  ==========

The top's figures are timed with the tile's Liberty view. Flat timing across
both levels (top checks) reads +0.238 ns of setup and +0.038 ns of hold at
worst in ``func``.

10 Not checked
==============

The following was not checked, or rests on a model:

* Capture. Only shift is a mode, so no capture with ``test_mode`` at 1 and
  ``scan_en`` at 0 is timed, and no test pattern beyond the shift has run.
* LVS and DRC at the top treat the tiles and the SRAMs as black boxes, and
  the tile's checks treat its code SRAM likewise. The tile passed both in
  its own sign-off, and the SRAM layouts are the kit's. Metal density was
  not checked at either level.
* The top's timing and IR drop use the tile's abstract views. Flat timing
  confirms the timing, and the IR-drop and power figures are estimates.
* The drop is checked with the straps fed at their west and east ends
  only (section 8). Metal density of TopMetal2 was computed from the strap
  geometry and not run as a check.
* The skew that the chip may leave between ``core_clk``, ``e5_clk`` and
  ``e1_clk`` is read from the crossing slacks (section 3.1) and has no check
  of its own.
* The SRAMs have no test access, and no memory test exists.
* The hand-off views of release 1.1 match the signed-off slacks within
  0.344 ps in ``make check-handoff``. That match holds with the cell
  Liberty that the sign-off reads, which is the flow platform's copy of the
  standard cells (revision 0.1.3). The PDK's own Liberty (revision 0.1.4),
  which the flow uses, reads lower slack: +0.225 ns against +0.251 ns of
  slow setup in the tile and +0.398 ns against +0.580 ns in the top, and
  +0.036 ns and +0.061 ns of fast hold against +0.064 ns and +0.072 ns, all
  still positive. ``make check-handoff HANDOFF_LIBRARIES=kit`` times the
  views with the PDK's files, and gave these figures on the release
  build.
* The tile's own port handshakes are checked by a bench of the tile alone
  only where the Braunite-TRK verification says so. Closed loops and fixing
  from an unfixed start in 1 ms mode are not covered by the epoch drift run
  (Braunite-TRK verification, section 4).

.. ===========================================================================
.. top_prebuffer.rst: top placement with high-fanout nets buffered first
.. ===========================================================================

=====================================
Top placement with early buffering
=====================================

The placement of the top with the final RTL did not finish. With eight
threads, ``repair_design`` ran for 104 minutes without a line of output
and was stopped, and a copy with one thread was stopped after 50 minutes.
A sample of the running process showed it inside the resizer's net repair,
recomputing delays through a deep recursion of the Elmore reduction:

.. code-block:: text

   sta::ReduceToPiElmore::reduceElmoreDfs(...)
   ...
   sta::GraphDelayCalc::findDelays(int)
   rsz::RepairDesign::repairNet(...)

A run with ``repair_design -verbose`` and four threads repaired 44,000 of
56,949 drivers in about eight minutes and then stopped moving. Its
violation report before the repair put the scan enable pins of the loop
filter at a slew of 216 ns: ``scan_en``, ``test_mode`` and the core reset
reach every register of the column and the four tiles unbuffered, and each
buffer that the repair put on such a net rebuilt a Steiner tree of several
thousand pins.

The top now runs ``repair_design -pre_placement`` before global
placement (setting ``pre_placement_buffering``), which buffers those nets
by fanout. Global placement then spreads the new buffers with their loads.

.. table:: Top placement steps, four threads

   ==================================  ==============================  ==========
   Step                                Result                          Time (s)
   ==================================  ==============================  ==========
   Buffering before placement          5,616 buffers on 3,050 nets     79
   Global placement                    overflow 0.10                   451
   Electrical repair at 0.75 ns        571 resized, 4,084 buffers      383
   ==================================  ==============================  ==========

The whole placement stage, timing repair included, took 13 minutes. The
placed top then missed setup by 0.64 ns (TNS -12.5 ns), on 32 endpoints,
all of them ``u_loop_state.window_word_q``. Each such path starts at an
SRAM clock pin with 5.5 ns of clock to output and crosses the column from
the north bank (``u_bank3``):

.. code-block:: text

   5.529    5.529 ^ u_loop_state.u_bank3.u_macro/A_DOUT[63]
   ...
   0.162    8.205 ^ _90358_/X (sg13g2_mux2_1)
           -0.639   slack (VIOLATED)

The clock tree gives every SRAM clock pin a lead of 0.7 ns on its
registers, which these paths gain. Placement now times the SRAM clock pins
at that lead (``sram_lead`` in the top's settings), and the same database
then reads +0.013 ns with TNS 0.0 and hold +0.098 ns.

.. table:: Placed top, slow corner, ideal clocks, OCV and uncertainty in

   ========================================  ==========  ==========  ==========
   Run                                       WNS (ns)    TNS (ns)    Hold (ns)
   ========================================  ==========  ==========  ==========
   Stock repair (make place-top)             stopped     stopped     stopped
   Buffering before placement                -0.639      -12.5       -0.602
   Same database, SRAM clock lead timed      +0.013      0.0         +0.098
   ========================================  ==========  ==========  ==========

These runs used the committed scripts in a folder of their own, with the
tile views of the routed tile before its ECO. The window registers of bank
3 still sit far from their bank, so the read path keeps little margin once
the tree is built.

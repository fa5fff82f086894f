.. ===========================================================================
.. design_review.rst: review findings and their coverage
.. ===========================================================================

=============================
Braunite-TRK design review
=============================

1 Findings
==========

The architecture plan was reviewed against the requirements before design
work began. Each finding below gives the failing case, its severity, the fix
taken into the specification, and the testbench run or flow step that covers
it. The runs are described in the verification plan. A coverage entry marked
"open" has no passing run yet.

.. table:: Findings of the first review

   ===  ========  ===========================================  ==========================================  ============================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ============================
   R1   Serious   With valid held at 1 the core side cannot    A toggle per sample domain crosses with     Run ``latency``
                  tell which cycle holds a new sample, so the  the samples; a change of the captured
                  dump offset moves with the reset phase.      toggle marks the slot.
   R2   Serious   Four banks at one address need 224           Satellite jobs, one address per bank,       Run ``burst``
                  accesses per test integration against 192.   access table with the busiest bank at 50%.
   R3   Serious   Prompt words had no backpressure; 36 words   ``pmt_ready``; a waiting word stays in its  Run ``burst``
                  of a 48-dump burst were lost.                dump register and carries its wait count.
   R4   Serious   Counted from the front end's launch of the   None in this release. Taking the cycles     Run ``latency`` (open)
                  last sample at the west pins, a prompt word  out means capturing each sample in the
                  leaves after 14 cycles (E1) and 13 (E5)      core domain at the first core edge after
                  against the limit of 12.                     its input budget has passed (E1 at the
                                                               second edge after its sample edge, E5 at
                                                               the first), which leaves E5 about 1.4 ns
                                                               from the west pins and puts its capture
                                                               registers beside them, about 2.1 mm from
                                                               the center column, on a core clock branch
                                                               of their own. Capturing E5 one edge later
                                                               instead moves the E1 and E5 slot marks a
                                                               cycle apart, and either change moves every
                                                               latency that the testbench checks from the
                                                               capture edge.
   R5   Minor     A satellite whose E5 dumps come first is     Jobs update E1 first within one count.      Run ``e5_first``
                  aided one integration late.
   R6   Minor     A Costas loop can lock half a cycle off and  Pilot tracking with secondary wipe-off and  Run ``fixing``
                  fix wrong integers.                          a four-quadrant discriminator.
   R7   Minor     Queue reads with a wait state overflow the   Head prefetch for zero-wait reads, posted   Runs ``fixing``, ``workload``
                  queue; code loading takes 30,000 cycles.     writes, broadcast code load.
   R8   Serious   A 0 shifted into a reset synchronizer        Synchronized resets held inactive while     Run ``shift``; scan shift
                  clears its domain in shift.                  ``test_mode`` is 1.                         simulation of the routed top
   R9   Serious   A one-sided reset of the bridge makes a      Both halves cleared by either reset, each   Run ``resets``
                  phantom or replayed write.                   through its own synchronizer; PSLVERR
                                                               while the core is in reset.
   R10  Minor     A full-scale tone over 1 ms wraps a 20-bit   Saturating accumulators.                    Run ``fullscale``
                  accumulator.
   R11  Minor     A core reset between the two reads of a      Atomic record read into an APB-side         Run ``resets``
                  record joins two records.                    holding register.
   R12  Serious   The tile's registers exceed the planned      Outline set from the first synthesis;       Sign-off ``size`` and the
                  cell area, so 52% fails.                     plan corrected to 80,000 cells a tile.      die-area goal at each level
   R13  Serious   In shift the four trees were balanced only   Root muxes together on one ``scan_clk``     ``make check-clocks``: 0.522
                  for their own clocks.                        net, branches padded to the core arrival,   ns over all flops in shift
                                                               again in the ECO on extracted arrivals.     (slow); shift hold at sign-off
   R14  Minor     SRAM input hold needs about 760 delay cells  SRAM clock pins taken about 0.7 ns ahead.   ``make check-hold``: 228
                  at the top.                                                                              SRAM hold cells at the top
   R15  Minor     The size ceiling was read as the check's     Both numbers stated, from the corrected     Sign-off ``size`` (passes)
                  bound.                                       plan.
   R16  Minor     The top grid had no Metal5 to reach the      Metal5 straps over the top's SRAMs.         Floorplan check in CI
                  SRAMs' Metal4 supply pins.
   ===  ========  ===========================================  ==========================================  ============================

2 Second review
===============

A second reading of the plan found the cases below.

.. table:: Findings of the second review

   ===  ========  ===========================================  ==========================================  ============================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ============================
   S1   Serious   Integrations of a fixed sample count drift   In 1 ms mode an integration ends on the     Run ``fullscale`` (epoch end);
                  against the code epoch, so secondary chips   code epoch and the secondary chip index     ``make check-epoch-drift``:
                  are removed across sign changes after        advances with the code period.              100 epochs, 100 slot
                  minutes.                                                                                 crossings, 396 sign changes,
                                                                                                           integers held, prompt power
                                                                                                           at least 0.70 of the mean
   S2   Serious   The tile chose the dump order and the        ``dmp_ready`` with ``dmp_sel`` requests     Runs ``burst``, ``e5_first``
                  scheduler could not store all dumps, so the  one satellite; ``dmp_pending`` shows
                  dump port could deadlock.                    which dumps are ready.
   S3   Serious   A foreign reset cleared flops that feed      A foreign reset acts through a              Run ``resets``
                  running logic in the other domain.           synchronizer as a synchronous clear.
   S4   Serious   Bands restarted separately never match       E5 channel-bands take the count of the      Run ``e5_first``,
                  counts again. E5 dumps that end more than    nearest E1 integration. A job waits for     directed runs
                  8 cycles after the E1 dump of their count    the E5 dumps of its count until the E1      ``e5_late`` and
                  never join a job.                            integration after it is half done, which    ``e5_window_1ms``
                                                               the tile flags on ``dmp_half`` in both
                                                               modes. A late E5 dump is read and
                                                               discarded, E5 dumps of another count are
                                                               discarded and E1 runs alone.
   S5   Serious   A job in flight overwrites the settings of   Clearing ``SAT_ENABLE`` cancels the job's   Run ``conflicts``
                  a newly assigned satellite.                  writes; ``SAT_BUSY``; updates to disabled
                                                               channel-bands are dropped.
   ===  ========  ===========================================  ==========================================  ============================

3 Findings during design
========================

The cases below were found while the specification was written.

.. table:: Findings during design

   ===  ========  ===========================================  ==========================================  ============================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ============================
   D1   Serious   A slot index started by the resets has an    The slot counts start at the first valid    Run ``fixing``
                  unknown origin against the front end's       sample after the resets.
                  oscillators. A receiver time off by a
                  non-multiple of six E5 slots leaves every
                  float a fraction off an integer.
   D2   Serious   Sixteen satellites with distinct codes in    The test signals use one code and phase     Run ``fixing``
                  one stream leave each satellite with a       for every satellite and separate them by
                  signal-to-interference ratio near 1 in a     carrier offsets on the window's frequency
                  1.56 us test integration, so no loop locks   grid; the offset phase is kept out of the
                  and nothing is fixed in 50,000 cycles.       measured carrier phase.
   D3   Minor     An enable that takes effect at an unknown    Armed channel-bands load their initial      Run ``datapath``
                  slot makes the initial phases inexact.       values at the origin of the slot count or
                                                               at an integration boundary.
   D4   Serious   An E1 or E5 reset cleared the port toggle    The toggle stops through its own domain's   Run ``resets``
                  at once, and the core side, which learns of  reset and is cleared only while the core
                  the reset two cycles later, took the fall    domain is in reset too.
                  for one more slot.
   D5   Minor     The tile's own port rules (``cfg_``          A bench of the tile alone, written from     ``make check-tile-ports``;
                  acknowledge in the third cycle, ``pmt_``,    the interface description.                  extra bench of the tile's
                  ``dmp_``, ``upd_``, its reset) were checked                                              sign-off configuration
                  only through the top.
   D6   Serious   E5 dumps that became pending with the        The tile leaves out of an answer every E5   Directed runs
                  window's close, or after it and before the   dump that carries the count of the E1       ``e5_half_close`` and
                  request, went into the answer of the         integration in progress, so it waits for    ``tile_answer``
                  closing job and were discarded on the        the next job.
                  count. With the E5 ends at the E1 half
                  point every later job ran E1 alone.
   D7   Serious   An answer read while a channel-band's dump   A band whose pending bit drops between the  Directed run ``tile_answer``
                  registers loaded joined the phases of one    request and its second beat is answered
                  integration with the sums of another.        with an empty second beat and stays
                                                               pending.
   D8   Serious   With all 16 satellites in test mode and the  Each tile is read as soon as a satellite    Directed run
                  E5 ends 46 to 144 cycles after the E1 ends,  falls due, the four tiles in parallel,      ``e5_phase_sweep``;
                  the E1 and E5 dumps of a count are pending   into a per-satellite answer store, and      review of the answer store
                  together for fewer cycles than the 16        jobs launch from the store on the grid      (section 6)
                  requests take, and dumps are replaced.       (specification 5.1).
   ===  ========  ===========================================  ==========================================  ============================

4 Release 1.1 findings
======================

The plan of release 1.1 (clock gating and the grid's edge feed) was
reviewed before the RTL change. Its findings and their coverage are listed
below. The runs named were made on the recorded 1.1 build unless the row
says otherwise.

.. table:: Findings of the release 1.1 review

   ===  ========  ===========================================  ==========================================  ==================================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ==================================
   G1   Serious   Release 1.0's latest ``core_clk`` flop, a    Registers within 0.2 ns of the limit stay   ``make check-clocks`` in the
                  loop state window read register beside a     on free branches. A gate stands where a     release 1.1 run, every mode and
                  north bank, arrives at 4.988 ns against      buffer level would. A rise of the tile's    corner: block skew 0.635 ns, top
                  5.1. A gate above its leaf level and a       insertion comes out of the top's tile-pin   registers at most 4.708 ns (its
                  gated branch balanced 0.27 ns late reach     chains. The gated tile goes through its     rule of 4.988 ns has a bad case),
                  5.26 ns, and the padded ``e1_clk`` and       tree before the RTL is final.               ``e1_clk`` 4.588 ns, ``e5_clk``
                  ``e5_clk`` trees move later with the tile.                                               4.407 ns; the tree trials
   G2   Serious   A gate enabled by ``next_strobe`` passes     Each enable is exactly the group's 1.0      ``make check-compare``; locked
                  the edge that ends the strobe's cycle and    load condition in the same cycle.           testbench
                  blocks the one that loads the phase. The
                  sign-off's equivalence compares 1.1 with
                  1.1 and passes.
   G3   Serious   A slot-rate enable drops the accumulators'   Each enable includes every clear and load   ``make check-compare`` with a band
                  clear by ``load`` and the offset phase's     of its group.                               stopped and re-armed and each reset
                  clear while stopped: a band re-armed         The reset opens the gate of a group that    alone; ``make check-compare-bad``
                  mid-integration dumps its old sum too.       has one.                                    and the offset case; random starts
                                                                                                           in ``make check-compare`` and its
                                                                                                           control reset case
   G4   Minor     Phase snapshots load on the code carry and   Any enable depth is allowed, and the        Sign-off gating slack, slow corner,
                  a chip compare, several gates deep.          clock-gating check times it.                ``func``
   G5   Minor     A wrapper with the kit cell and a model      ``clk_gate`` holds only                     Sign-off design check
                  needs a tool ``ifdef``, which the design     ``sg13g2_slgcp_1``.
                  check rejects.
   ===  ========  ===========================================  ==========================================  ==================================

The grid feed was worked through with no failing case: fed at both strap
ends, 4 um TopMetal2 straps drop about 1.9% at release 1.0's power, and
straps of about 5.3 um or more meet the 1.5% share.

5 Release 1.2 findings
======================

The plan of release 1.2 (compact outline) was reviewed against the kit's
SRAM views and the flow's scripts before the outline was fixed. Its
findings and their coverage are listed below.

.. table:: Findings of the release 1.2 review

   ===  ========  ===========================================  ==========================================  ==================================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ==================================
   H1   Serious   North-south nets pass an SRAM stack only in  Tile pins within 480 um of the channel      The floorplan's strip count, which
                  the strips beside it. Tile pins spread over  corner of their edge. The floorplan counts  stops the flow above 70%, and
                  the whole interface edge face the bank       the nets past each stack and stops above    ``check-floorplan`` (strip counts,
                  stack, and with the bank nets about 450 to   70% of a strip's tracks. The column is      tile pins facing a stack) with
                  575 nets cross each strip, 120 to 150% of    sized for 50% (section 10.3).               its bad cases. The trials'
                  its tracks.                                                                              global routes (outline trials
                                                                                                           record).
   H2   Serious   Release 1.1's tile already spreads 0.563 ns  The flattened tile goes through its clock   The tile clock stage trial
                  against 0.6, and the wider tile adds 0.04    stage first. The free flops that the tree   (outline trials record, 0.314 ns
                  to 0.08 ns at its farthest leaves.           builder hung on upper tree buffers, the     on estimates against 0.482) and
                                                               whole early tail of 1.1, get leaves of      ``make check-clocks`` of the
                                                               their own.                                  release run.
   H3   Minor     A column from the synthesized area at 50%    The planned density applies to the final    The floorplan's printed
                  comes out narrower than planned from the     area, from release 1.1's measured growth.   derivation and the column density
                  final area, and the strips shrink.                                                       rule of ``check-floorplan``.
   H4   Minor     APB or scan clock pins over a tile's halo    North and south pins over the rows of the   The pin regions rule of
                  leave a trunk leg with no row for its        strips, clear of the halos.                 ``check-floorplan`` and the
                  buffers.                                                                                 ``apb_pclk`` and ``scan_clk``
                                                                                                           insertion in ``make
                                                                                                           check-clocks``.
   ===  ========  ===========================================  ==========================================  ==================================

The first release run of release 1.2 gave these figures for the rows
above (release 1.2 first run record). H1: the strips carry 52%, 52%, 18%
and 32% of their tracks on the final database, and the top routed with no
overflow. H2: the tile's skew is 0.420 ns and its insertion 2.218 ns at
the slow corner. H3: the column's cells take 40.2% of its free area on the
final database. H4: ``apb_pclk`` reaches its latest flop at 3.744 ns. The
clock check's flat runs stopped after the ``func`` run at the slow corner
failed on ``core_clk``, so ``scan_clk`` was not measured.

The tile's ``scan_en`` net, which repair strung through up to 75
``sg13g2_buf_1`` cells, is built as a tree before placement and grouped
again by the placed pins after global placement, and the clock check
bounds its arrival in ``shift`` (specification section 9, scan enable
record).

6 Answer store review
=====================

The answer store (specification 5.1 and 5.4) changes the architecture, so
the changed plan was read against the requirements and the rest of the plan
alone, working each case cycle by cycle. The plan was then fixed as below.

.. table:: Findings of the answer store review

   ===  ========  ===========================================  ==========================================  ==================================
   ID   Severity  Failing case                                 Fix                                         Covered by
   ===  ========  ===========================================  ==========================================  ==================================
   A1   Serious   Section 10 sizes the top without the store.  None in the plan yet. The top's floorplan   ``make check-floorplan`` on the
                  About 7,300 added flops move the center      sizes the column from the synthesized       placed top: the outline rule
                  column from the strip width of 1,268 um to   cells, so the column and die follow from    fails at 16.66 mm2 against the
                  about 1,590 um set by its cells, the die to  the next layout. The die stays under its    plan's 15.5 (open). ``make
                  about 16.1 mm2 and the top's insertion to    20.2 mm2 limit. Section 10 and the          check-clocks`` at the next layout
                  an estimated 5.25 ns against 5.1.            insertion are measured again then.          (not run). The tree stage of the
                                                                                                           top with the store reads 4.812 ns
                                                                                                           on placement estimates.
   A2   Minor     The margin of 5.1 fails after a count that   5.1 states this worst case and its          Directed run ``job_overrun``
                  falls due only at its window close: the      margin, and that those satellites are
                  next count falls due about 96 cycles later   counted in ``JOB_OVERRUNS``.
                  with jobs still stored, and the last fetch
                  ends about 12 cycles before a dump would be
                  replaced.
   A3   Minor     A late E5 dump was said to be fetched at     5.1 states that it is fetched once the      Directed run ``e5_late``
                  once, although its satellite's entry may     entry is free.
                  still be taken.
   A4   Minor     ``SAT_BUSY`` was defined as a job stored or  The interface defines it as a fetch or a    Locked bench run ``conflicts``
                  in flight, but it is also set for 12 cycles  job in progress. ``SAT_ENABLE`` is read at
                  after a fetch that forms no job. The cycle   age 4 of the job, and a stored job of a
                  at which ``SAT_ENABLE`` is read, and the     disabled satellite launches and forms
                  fate of a stored job of a disabled           none.
                  satellite, were not stated.
   A5   Minor     E5 dumps of a satellite whose E1 band is     5.1 states that they are not fetched and    No run (open)
                  stopped or not armed are never fetched, and  that each replaced one is counted. Not
                  a lone E1 reset longer than the distance     changed in this release.
                  less 40 cycles replaces one E5 dump per
                  band.
   ===  ========  ===========================================  ==========================================  ==================================

The cases worked without a fault were every E5 distance from 0 to 191
cycles with 16 satellites (smallest margin 56 cycles, at 95 and 96), entry
reuse in steady operation (29 cycles), 1 ms mode, a lone E1 reset at its
minimum length, unarmed E5 bands, the late and discarded dumps, and the
bank schedule, which the store leaves unchanged.


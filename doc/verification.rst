.. ===========================================================================
.. verification.rst: testbench runs and their coverage
.. ===========================================================================

===========================
Braunite-TRK verification
===========================

1 Testbench
===========

The self-checking testbench ``trk_tb`` drives ``trk_top`` at its ports
only. It was written from the specification and the interface description,
not from the RTL. The clocks run at their specified periods: ``core_clk``
8.145 ns, ``e5_clk`` and ``e1_clk`` at core/2 and core/3 with aligned rising
edges, and ``apb_pclk`` at 20 ns with a drifting phase. Each run is chosen
by ``+test=NAME``, has its own watchdog and ends with ``BENCH PASS`` or
``BENCH FAIL``. The cases in ``tests/cases/`` come from the model's
generator, which also gives their expected prompt words and integers.

.. table:: Runs

   =============  =================================================================  ====================
   Run            Checks                                                             Review findings
   =============  =================================================================  ====================
   ``latency``    Resets released at every relative phase of the three related       R1, R4
                  clocks; single channel-bands of each kind; constant dump latency
   ``burst``      48 channel-bands ending together; every prompt word leaves at      R2, R3, S2
                  end + 11 + wait; no overrun; one record per satellite; the code
                  integrator of every channel-band after its jobs
   ``e5_first``   E5 channel-bands enabled before E1, bands restarted alone;         R5, S2, S4
                  counts match again and loops update; ``CB_STATUS`` fields, also
                  after ENABLE is written again and after a stop; a stopped
                  channel-band holds its oscillator state; an E5 chip index
                  passes 4,095
   ``fixing``     Sixteen satellites, some carriers started 114 to 158 degrees       R6, R7, D1, D2
                  off; fixes against the known integers; queue drops
   ``datapath``   Prompt words bit-exact against the model                           D3
   ``fullscale``  1 ms integration ended on the code epoch; saturation               R10, S1
   ``resets``     Each reset alone in mid-traffic at 200 ns, swept across an APB     R9, R11, S3
                  handshake; all together; an access in the first cycle after each;
                  an APB reset empties the measurement queue
   ``apb``        Register map, reset values, PSLVERR, posted-write order, queue
                  empty and full, ``SAT_BUSY``, W1C
   ``conflicts``  Register write against a loop update, code-memory write against    S5
                  fetches, competing prompt words, disable of a satellite in flight
   ``workload``   Sustained tracking of 16 satellites on all bands; samples per      throughput
                  cycle; oscillator state, carrier rows and lane averages equal
                  across satellites; activity for power
   ``loops``      One job of every satellite: prompt words, records, frequency       R2, R5
                  words and state rows against the model, bit for bit
   ``shift``      ``test_mode`` at 1 with ``scan_en`` at 0: clocks from              R8
                  ``scan_clk``, resets held inactive, SRAM enables low
   =============  =================================================================  ====================

The ``shift`` run holds ``scan_en`` at 0. The RTL does not read it, but in
a netlist with stitched chains it makes every flop a shift register stage,
so the gate-level run of the fourth top pass, which set it to 1, failed
its first register read with PSLVERR. The chains' shift is checked by the
scan shift simulation below.

Every run also checks the wait states of each APB transfer. Reads of
``QUEUE_LO`` and ``QUEUE_HI`` must complete in their access phase, and so
must the first four writes after a completed read of the core domain,
because that read leaves the posted-write queue empty. A transfer that
begins within four APB cycles of the end of an APB reset is left out. The
slave holds it until its own reset synchronizer and its synchronizer of the
core's reset state have settled, which costs the first write after an APB
reset three wait states.

The monitor of the east port logs and judges prompt words only after the
first assertion of ``core_rst_n``. Until then ``dump_valid``, ``dump_tag``
and ``dump_data`` hold the start values of their flops, which the
gate-level runs set to random or all-one values.

The ``burst`` run holds every code oscillator still, with the E1 code
phase in the third quarter of a chip and the E5 code phase in the second
half of a chip whose successor has the same value. The E5 early, prompt and
late replicas are then equal, so every E5 code discriminator output is 0.
On E1 the late replica is the negated prompt and the early replica equals
it, so E - L is twice the prompt and the output is clamped at 32,767. With
KC at 16 and every other loop term off, the code integrator G must end at
32,767 times the satellite's job count on E1 and at 0 on E5a and E5b.

The ``resets`` run counts the slots that reach two channel-bands across an
E1 and an E5 reset asserted away from a sample edge. It found that a
toggle cleared by its own domain's reset made one slot too many after an
odd number of samples. The toggles now stop through that reset
(specification, section 6).

The bench's top is ``trk_tb_top``, which holds ``trk_tb`` as ``bench`` and
checkers that watch the same port nets in every run. The sign-off's design
check refuses ``bind`` in bench files, so the checkers stand beside the
bench instead of inside it.

The slot origin checker (``tb/slot_origin_check.sv``) holds the slot counts
to the specification after a core reset alone. Once ``core_rst_n`` rises,
with the sample domain out of reset from at least 20 core cycles before the
reset, the count of a band starts at the first slot that holds a sample
and whose sample edge is the third core edge after the release or later
(two edges for the reset synchronizer and one for the capture). Every
later prompt word of that band in test mode must then end on that count's
integration end: edge 189 of 192 after the origin on E1 and edge 190 on
E5, taken as the launch edge less 11 and the word's wait count. Test mode
is taken from completed ``CTRL`` writes, and words that end within 40 core
cycles of such a write are left out. The ``resets`` run gives both bands an
origin after the last point of its core reset sweep. A toggle that is
cleared while only the core is in reset loses the first slot after the
release and fails this check.

2 Results
=========

Every run passes on the RTL under ``signoff run signoff/top.toml --only
lock,design,bench``. The run prints the figures below.

.. table:: Figures of the bench

   ===============================  =========  ==========
   Figure                           Measured   Limit
   ===============================  =========  ==========
   ``dump_latency_cycles``          11         12 at most
   ``dump_latency_spread_cycles``   0          0
   ``e1_cycles_per_sample``         3.0        3.0
   ``e5_cycles_per_sample``         2.0        2.0
   ``fix_cycles``                   25,717     50,000
   ``fixed_satellites``             16         16 at least
   ===============================  =========  ==========

The mutant run (``--only lock,design,bench,mutants``) catches 27 of 30
mutants over all modules and 19 of 20 in control logic, against bars of 26
and 14. Three control mutants were replaced as proved equivalent. The
survivors change nothing at the ports that the specification defines:

.. table:: Surviving mutants

   ==========================================  ==============================================
   Mutant                                      Why no port shows it
   ==========================================  ==============================================
   ``loop_filter`` ``word_band_q[0]`` stuck    The register changes only while no update or
                                               code store is valid
   ``dump_merge`` ``dump_tag[2]`` stuck        The tag changes only while ``dump_valid`` is
                                               0, when the bus is not defined
   ``e1_rst_n_sync`` inverted in the toggle    The toggle is then cleared while only the core
   clear                                       is in reset, and the core side restarts its
                                               capture after its own reset anyway
   ``cfg_bridge`` case match inverted          The command register loads the same held entry
                                               one cycle early
   ==========================================  ==============================================

With the gated top RTL of release 1.1 the draw changes. Before the slot
origin checker, 25 of 30 were caught over all modules (bar 26) and 16 of 20
in control logic. With it, the toggle-clear mutant in the table above is
caught by the ``resets`` run, since it loses the first E1 slot after a core
reset alone, and the score is 26 of 30 and 16 of 20. Commit bd07fbb edits
``loop_disc``, which moves the draw there: its overflow mutant below is
replaced by a clock gate enable that the ``workload`` run catches, and the
score is 27 of 30 and 16 of 20. The tile's reset fix moves nothing further:
a run of the top configuration with both fixes
(``signoff run signoff/top.toml --only lock,design,bench,mutants,coverage``)
gives 27 of 30 and 16 of 20, with the survivors below less the
``loop_disc`` one. Each survivor was also run as an edited
copy beside the unedited RTL under the comparison's wrapper, outputs only,
over the twelve runs, to see whether any port shows it.

.. table:: Surviving mutants of the gated top RTL

   ===============================================  ===============================================
   Mutant                                           Why no run catches it
   ===============================================  ===============================================
   ``loop_sched`` ``slot_sat_q`` never reset        Equivalent: every use of a slot's satellite is
                                                    qualified by its valid bit, which is reset and
                                                    shifts in together with the satellite
   ``dump_merge`` ``dump_tag[2]`` stuck             The tag changes only while ``dump_valid`` is
                                                    0, when the interface does not define the bus
   ``loop_disc`` bit 12 of x in the positive        No port differs in any run. It needs a job
   overflow compare (before bd07fbb)                with x having bit 12 set and E - L within
                                                    4,096 below x, with KC below 31, which no
                                                    locked stimulus gives
   ``pilot_next_q[29]`` of tile 2 slot 0 E1 lost    Only prompt words of the ``apb`` run differ,
   at a crossing                                    and no rule of that run judges their values
   ``fetch_fill`` stuck in tile 3 slot 1 E1         No port differs in any run
   (control)
   ``first_present_q`` stuck at 1 (control)         Only a state row that the ``conflicts`` run
                                                    reads and prints differs
   ``cfg_bridge`` case match inverted (control)     The command register loads the same held entry
                                                    one cycle early
   ``crossing`` of ``pilot_previous_q`` in tile 3   No port differs in any run
   slot 2 E1 (control)
   ===============================================  ===============================================

The ``loop_disc``, ``fetch_fill`` and ``crossing`` mutants need stimulus
that the locked bench does not give, and the ``pilot_next_q`` and
``first_present_q`` mutants a rule on values that the bench reads but does
not judge. An extra bench could give the stimulus, but a run under the
release bars leaves extra benches out.

The job window's close on ``dmp_half`` moves the draw into its new logic.
With the locked bench alone the same run gives 27 of 30 and 17 of 20, and
two survivors are new: ``u_tile0.dmp_half[2]`` inverted, and the window's
close taken in the cycle after it opens. The locked bench runs every E5
stream in step with E1, so the close decides no job there. The top
configuration therefore runs the ``e5_late`` directed run (section 7) as an
extra bench, and with it the run gives 28 of 30 and 18 of 20.

The answer mend of interface 2.1 moves the draw again. The top's run on
that RTL gives 28 of 30 and 16 of 20 with the extra bench, and 27 of 30
and 16 of 20 without it, so the release bars are met. The survivors are
``slot_sat_q`` never reset and ``dump_tag[2]`` stuck over all modules, and
``fetch_fill``, ``first_present_q``, the ``cfg_bridge`` case match and the
``crossing`` of ``pilot_previous_q`` in control logic, all in the table
above.

The tile configuration (``signoff/tile.toml``) draws its mutants in tile 0
and runs the ten runs other than ``loops`` and ``shift``. On the RTL with
the answer mend its mutant run catches 26 of 30 mutants over all modules
and 16 of 20 in control logic, against bars of 26 and 14, with the late E5
run as an extra bench. Without it the run catches 25 of 30, below the bar
of 26 that binds under the release bars. The survivors are listed below.
Each was simulated in every run of the configuration with an unmutated
copy of the tile beside it, comparing every tile output and the top's
APB transfers, dump words, loop updates and records.

.. table:: Surviving mutants of the tile configuration

   ==============================================  ============================================
   Mutant                                          Why no run shows it
   ==============================================  ============================================
   ``e1_code_fetch`` step constant of the round    Only the order of the E1 code reads
   robin, and ``any_request`` inverted in the      changes, and every word still arrives
   pointer update (control)                        before it is used
   ``pilot_previous_q`` of slot 1 E1 inverted,     Only the late sums of that slot's E1 dumps
   and stuck at 1 in slot 3 E1                     change, where the late tap reads the
                                                   previous pilot chip. They feed only the
                                                   code discriminator, and the code loop is
                                                   off, or moves no chip, in every run but
                                                   ``apb``, which does not judge the prompt
                                                   values and record data signs that change
   ``data_next_q[62]`` of slot 3 E1 stuck at 1     Needs a slot 3 E1 band tracked through
                                                   chip 62 of a word whose E1-B chip is 0.
                                                   The benches load all-ones words there, and
                                                   the two words with a 0 are never read at
                                                   that chip
   ``arm_slots_q`` bit 0 on E5a (control)          The count gains one slot at one phase of
                                                   the arming, which an APB write cannot place
   ``code_slot_q`` inverted in ``half_q`` of slot  The flag is used only in 1 ms mode, and no
   3 E1 (control)                                  run integrates a slot 3 E1 band in 1 ms
                                                   mode. A copy of the ``fullscale`` case on
                                                   slot 3 shows it on ``dmp_half[3]``
   ``advance_q`` of an E1 channel-band never       No output changes: the synchronized reset
   reset (control)                                 holds for two edges and the first loads 0,
                                                   while everything it feeds is in reset. The
                                                   sign-off's proof stopped undecided
   ==============================================  ============================================

The coverage run (``--only lock,design,bench,coverage``) reaches 98.75% of
the lines and 98.14% of the branches, against the bar of 90%, with no
exclusion. The 15 points not reached are listed in the run's
``coverage/uncovered.txt``: a wait count or a lock count at 255, an answer
for a fourth band, a job overrun (reached by the ``job_overrun`` run of
section 7), saturation of the event and combiner
counters, an E5 slot index of 1 modulo 3 at a combiner job, a core reset
while the APB side waits, a write to the queue registers, an access phase
without its setup phase, the queue level's underflow guard and the
default read value.

3 Netlist checks
================

Two simulations of the project's own run on the netlists, since the
sign-off command neither traces scan chains nor looks for unknown values
after reset. Each is seen to fail on a bad case in ``tests/cases/``.

The scan shift simulation (``make check-scan``) holds ``test_mode`` and
``scan_en`` at 1, shifts a repeating 0011 pattern into every ``scan_in``
and requires each ``scan_out`` to return it delayed by exactly its chain's
length in flops, as the stitching report gives it. It runs six times: with
the resets held asserted, held released and toggled every 13 cycles, each
from all-zero and from all-one flops. The simulation uses Verilator with
cell models written from the typical Liberty, so an output that depends on
the start state fails one of the two starts. Yosys writes no model of the
clock gate cell from the Liberty file, so that cell comes from the kit's
Verilog models. The bad case reconnects one
flop's scan input past its neighbour and must fail on that chain's length.

The reset simulation (``make check-reset-x``) runs the netlist in Icarus
with the kit's cell models, every flop starting unknown and the four
functional clocks at their real ratios. All resets are held for 200 ns and
released together, and from the release on every control output must be
known in every cycle: ``dump_valid``, ``apb_pready`` and ``apb_pslverr`` at
the top, ``pmt_valid``, ``dmp_valid``, ``dmp_last``, ``dmp_overrun``,
``dmp_pending`` and ``cfg_ack`` in a tile, and the data outputs while they
are qualified. The reads cover every global register, an empty queue and an
unmapped address. ``scan_out`` is left out in the functional mode, where it
is undefined. The bad case ties the reset of the tile's ``pmt_valid`` flop
inactive and must find ``pmt_valid`` unknown.

.. table:: Netlist checks run

   ======================  ==========================  ==========================================
   Check                   Netlist                     Result
   ======================  ==========================  ==========================================
   Scan shift, tile        routed tile (6_final.v)     4 chains of 2,657, 2,657, 2,657, 2,656
                                                       flops found as stitched, 6 runs pass
   Scan shift, bad case    one flop skipped            chain 3 found 2,655 of 2,656, fails
   Reset, tile             routed tile (6_final.v)     600 core cycles, no unknown output
   Reset, bad case         pmt_valid reset tied        pmt_valid unknown from the release, fails
   Reset, top              routed top (6_final.v)      648 core and 264 APB cycles, no unknown
   ======================  ==========================  ==========================================

With ``test_mode`` held at 0 instead, every tile chain failed in all three
reset modes, which is the failure that review row R8 describes. On the
routed top, the scan shift finds 16 chains of 3,085 to 3,087 cells through
the tiles and passes all six runs, and the reset simulation passes
(release 1.0).

On the recorded release 1.1 build, the scan shift simulation first failed
to build, because the gated netlists hold the clock gate cell. Run again
with the kit's model of that cell, it finds the tile's 4 chains of 2,661,
2,661, 2,661 and 2,660 flops and the top's 16 chains of 3,089 to 3,091,
and passes all six runs at both levels. The bad case fails on chain 3
(2,659 of 2,660). The reset simulation passes at both levels with the same
cycle counts as release 1.0, and its bad case fails. The release 1.1 run
gave the same chain lengths and passed all six runs at both levels, with
the top rebuilt from its clock tree.

The ten runs of the sign-off configuration pass with the tile's
synthesized and routed netlists in place of the four tiles, and the twelve
runs of the top's configuration on the top's netlists, each from three
random starts and from all ones (gate-level runs of the sign-off).

4 Epoch drift run
=================

The epoch drift run (``make check-epoch-drift``) runs 100 code epochs in
1 ms mode on four satellites at line-of-sight speeds of 900, -900, 470 and
-230 m/s (up to 4.73 kHz of Doppler on E1). Its stimulus, about 65 MB, is
written into the build folder by the model's case generator, so it is not
kept with the other cases. Every lane is fixed at the start and every loop
shift is 31, so each update writes back the words that were written, and
every prompt word, end time, record and state row is compared bit for bit
with the model. The run also requires each satellite to keep its three
integers, and each integration after a secondary sign change to keep at
least 0.5 of the mean prompt power of that channel-band's integrations
without one.

.. table:: Epoch drift run

   ==========================================  ===============================================
   Figure                                      Value
   ==========================================  ===============================================
   E5 code epochs                              100, one E5a-Q secondary period
   Sample-boundary crossings                   100 (18 per channel-band at 900 m/s)
   E5 integrations after a sign change         396 (438 with E1)
   Prompt power after a sign change            E5 at least 0.841 of the mean, every band at
                                               least 0.702, mean 1.00
   Words compared with the model               1,212 prompt words, 404 records, 72 state
                                               words, none differ
   Integers                                    unchanged on all four satellites
   ==========================================  ===============================================

The figures above are release 1.0's. The gated RTL of release 1.1 gives
the same figures (every band at least 0.702 of the mean, mean 1.002, 1,212
prompt words and 404 records matched, integers unchanged), once the run
compiles the kit's clock gate model beside ``rtl/lib/clk_gate.sv``.

In the bad case (``make check-epoch-drift-bad``) the E5 integrations end at
chip 5,114 instead of the code wrap, and the run must fail on prompt power
(0.000 to 0.005 after a sign change). Closed loops and fixing from an
unfixed start in 1 ms mode are not covered, because the model closes its
loops in the test mode only, and the run spans 100 epochs, not minutes.
Integer loss trips slowly there: with the epoch misplaced, the four
satellites kept their integers over 12 epochs, since a lock count of 200
takes several bad jobs to fall below 8.

5 Tile port bench
=================

The bench ``trk_tile_tb`` drives the ports of one ``trk_tile`` alone, with
the tile's RTL and SRAM model, in four runs (``cfg``, ``prompt``, ``dump``
and ``resets``). It checks the port rules of the interface description: the
``cfg_`` acknowledge in the third cycle and its read data, loop updates,
the ``pmt_`` handshake with its held word and wait count, the ``dmp_``
request and answer with ``dmp_pending`` and ``dmp_overrun``, the sample
inputs, and the tile's reset (what it clears, no transfer accepted while in
reset, the first access after it, and memories that keep their contents).
``make check-tile-ports`` runs it, and the tile's sign-off configuration
lists it as an extra bench, so that it counts in coverage and mutants (it
raises the tile's line coverage from 99.6% to 100%). A run under the
release bars leaves extra benches out, so release 1.0's tile sign-off reads
26 of 30 and 16 of 20 mutants and 99.6% of the lines, and its recorded run
28 of 30, 16 of 20 and 100% with the bench. ``make
check-tile-ports-bad`` applies 14 edits to a copy of the RTL, one for each
rule, and each must fail on its own check.

On the gated RTL of release 1.1 the bench compiles the clock gate wrapper
with the kit's cell models, and its four runs pass and all 14 bad cases
fail on their own checks.

The bench reads three rules where the interface description is not
explicit. The request edge of a dump is the edge that captures
``dmp_ready``, so the first beat leaves three cycles after it. After the
release of ``core_rst_n`` the transfers captured at the first two edges
are dropped and the third is taken, as the two-flop synchronizer gives. A
configuration write and a loop update on one channel-band in one cycle
drop the whole update. The bench does not run on netlists, since the
sign-off runs extra benches in coverage and mutants only, and it checks no
answer to channel-band indices 12 to 15, which no rule describes.


6 Comparison with release 1.0
=============================

The sign-off's equivalence checks compare the 1.1 netlist with the 1.1 RTL,
so a gate whose enable misses a clear or a load passes them.
``make check-compare`` therefore simulates the 1.1 RTL beside release 1.0's
RTL, taken from commit d6549df by ``git archive``, on the same inputs from
reset. Release 1.0's copy first takes the mends of the four faults of
section 7 (``tests/cases/compare/mends_1_0.patch``), because they change
the behavior on purpose, so only the clock gating and the later layout
changes are left to compare. Both copies are renamed (``_r10``, ``_r11``) and built into one
Verilator model with the kit's SRAM and clock gate models. A wrapper with
the level's name drives both copies, returns the 1.0 outputs and stops at
the first difference with the signal and cycle. Every run is made from an
all-zeros and an all-ones start, the same in both copies, and twice more
from a random start (``+verilator+rand+reset+2``).

Verilator draws each register's random start value from its instance
path, so the two copies start from different states, as two chips would,
and the comparison asks that 1.1 behaves as 1.0 whatever either started
from. The runs of one bench share their start state for one
``+verilator+seed``, so each random run gets a seed of its own, 1 to 24 in
the locked top bench and 1 to 8 in the other three. From a random start,
registers that release 1.0 resets are still compared in every cycle, and
so are the outputs, but a register that release 1.0 leaves without a reset
is compared only from the edge after release 1.0 first loads it, and data
ports (tile ports included) only while their valid, acknowledge or ready
qualifies them. The SRAM arrays of the 1.1 copy take the 1.0 contents in
the first cycle of the reset, since neither release clears them and the
first edge can write a random row from the unreset enable flops. The
checks also wait for a rising edge, because a random start can put a
falling clock edge at time 0.

The comparison covers every output of the tile and of the top in every
cycle after reset, the registers of every gated group in all 48
channel-bands (the accumulators while a band runs or a slot is in the
pipeline), the code SRAM traffic of each tile, and at the top the four
loop state banks, both queue ports, every port of the four tiles and the
register file's control fields. Other units are compared only through
these signals.

.. table:: Runs of the comparison

   ======================  ===============================================  ==========================
   Bench                   Runs                                             Cycles per run
   ======================  ===============================================  ==========================
   Locked tile bench       cfg, prompt, dump, resets                        1,528 to 6,057
   Locked top bench        The twelve runs of the top configuration         4,191 to 138,713
   Directed tile bench     Seeds 1 to 4                                     about 130,500
   Directed top bench      Seeds 1 to 4                                     about 72,200 to 75,900
   ======================  ===============================================  ==========================

The directed tile bench stops channel-bands in mid-integration and arms
them again, writes frequency, offset, phase and code registers while the
bands run, applies loop updates on the same edge as writes, and resets the
core mid-run. It counts each of its 23 scenarios and fails if one is never
reached. The directed top bench asserts each of the four resets alone and
all together, with a band running and an APB transfer open. The bad case
(``make check-compare-bad``) removes ``load`` from the accumulators' gate
enable and is caught at the tile and the top. A second case, the offset
phase's gate without ``~running_q``, is caught too, but only from the
all-ones start or by the directed stop and re-arm: the locked tile stimulus
alone misses it from an all-zeros start. A third case
(``control_reset.patch``) closes the register file's control gate during
the reset again, and ``make check-compare-bad`` requires a random start of
the locked top bench to stop on ``u_reg_file``. Six of the 24 do.

The random starts found the fault that the tile sign-off's gate-level runs
had met. A flop with an asynchronous reset behind a clock gate whose
enable leaves out the reset is reset in simulation only by a falling edge
of its reset or by a clock edge. When the reset synchronizer starts low,
neither comes, and the flop keeps its power-up value after the reset. The
netlists and the silicon reset on the level, so only RTL simulation shows
it, but the RTL then disagrees with release 1.0. Commit bd07fbb opens the
six top gates of this kind in reset.

.. table:: Results of the comparison

   =====================================  ==========  ====================================================
   RTL                                    Runs pass   First differences of the failing runs
   =====================================  ==========  ====================================================
   Gated top before bd07fbb               70 of 96    ``u_reg_file`` control fields (6 runs), channel-band
                                                      frequency words, phases, indices and counts (20)
   Gated top with bd07fbb                 72 of 96    Channel-band groups only (24 runs)
   Both levels with the reset rule        96 of 96    None
   Release 1.0 against itself             192 of 192  None (eight random seeds of every run)
   =====================================  ==========  ====================================================

Every failing run fails from a random start, and every all-zeros and
all-ones run passes. The gated tile RTL had the same fault: its gates of
the frequency words, phases, chip and secondary indices, LFSR start and
state, and integration count left the reset out, so a tile whose reset
synchronizer started low kept those registers' power-up values, and reads
of ``CARR_FREQ`` after a reset returned them. The tile's own gate-level
runs use the tile netlist and passed. Those six gates now open in reset
too, and ``make check-compare`` on main passes all 96 runs
(11 min 48 s; 96 of 96 again with the fault mends on both sides), while ``make check-compare-bad`` rejects both the
accumulator case and the control reset case. The release 1.1 run gave the
same results. The comparison of release 1.0 against
itself, with the same rules, shows that the random starts add no
difference of their own.

Not covered: ``scan_en`` at 1 in functional operation (every gate opens, by
design), X values (Verilator is two-state), gate timing, and resets in each
cycle of a clock-crossing transfer. From a random start the registers that
release 1.0 never loads in a run are not compared. One millisecond mode is
thin at the tile (12 E1 and 7 E5 dumps a run). With the gated tile and
release 1.0's top RTL (commit 996cf52), and again with the gated top RTL
before its reset fix, the 48 runs from all-zeros and all-ones starts pass
each time.

7 Directed fault runs
=====================

Nine directed runs (``make check-faults``) check one rule each. All but
``tile_answer`` drive ``trk_top`` at its ports with a harness of their own
(``tb/faults``). ``tile_answer`` drives ``trk_tile`` alone. Each
run is built with Verilator and the kit's SRAM and clock gate models, and
ends with ``BENCH PASS`` only when every check held. ``make
check-faults-bad`` applies each run's patch from ``tests/cases/faults`` to
a copy of the RTL and requires the run to fail. The patch takes the rule's
mend out, or plants a scheduler fault for the two runs whose rule has no
earlier mend. For ``job_overrun`` it counts a satellite that falls due
while its previous job is in flight instead of stored, and for
``e5_phase_sweep`` it fetches the four tiles one at a time instead of in
parallel. CI runs ``job_overrun`` and its bad case.

.. table:: Directed fault runs

   ====================  ========================================================  ====================
   Run                   Rule checked                                              Section
   ====================  ========================================================  ====================
   ``e5_late``           E5 dumps that end after the E1 dump of their count join   Specification 5.1
                         its job: all 16 satellites with the E5 streams started
                         35 cycles after E1, each with its own E1 frequency and
                         aid, then one satellite with a lone E5 reset that
                         restarts E5 70 cycles after E1, then all 16 with the
                         E5 ends 171 cycles after the E1 ends, past the half
                         point. Every record after settling carries bands 111,
                         and no dump is overwritten
   ``e5_window_1ms``     In 1 ms mode the job window closes where the E5 bands     Specification 5.1
                         take the next count: three satellites at the nominal
                         code words with the E5 ends 20,389 to 20,433 E1 slots
                         after the E1 ends, then one with integrations of 10,230
                         slots and the E5 ends 5 cycles before the E1 ends. Every
                         count from the second has one record with bands 111,
                         and no dump is overwritten. Last, an E1 band stopped
                         early in an integration while its E5 ends are 35,700
                         cycles away: the record of its last count is shown
                         within 1,000 cycles of the stop
   ``e5_half_close``     An E5 dump that becomes pending with the window's close   Specification 5.1
                         or after it joins the next job of its satellite: two
                         satellites in test mode, the E5 streams restarted by a
                         lone E5 reset so that their pending bits rise 2 cycles
                         before to 10 cycles after ``dmp_half``, with E1 ends of
                         both parities (a lone E1 reset moves the E1 origin by
                         3 cycles). After the count of each restart every record
                         carries bands 111, one per count, and no dump is
                         overwritten
   ``e5_phase_sweep``    With all 16 satellites in test mode and the E5 ends 51,   Specification 5.1
                         75, 95, 111 and 141 cycles after the E1 ends, no dump is
                         overwritten and no job overrun is counted over eight
                         counts per offset (``DUMP_OVERRUNS`` and
                         ``JOB_OVERRUNS`` unchanged, ``STATUS[0]`` clear), every
                         count has one record with bands 111, and each record
                         carries the carrier cycles of the E1 dump of its count.
                         Before the judged counts ``JOB_OVERRUNS`` rises by
                         exactly 5 at 111 and 141 cycles and by 0 otherwise
   ``tile_answer``       A tile answer holds exactly the pending dumps that the    Interface 2.1
                         rule of interface 2.1 admits, and never joins two
                         integrations: requests at every cycle from 10 before
                         to 10 after each dump load of E1, E5a and E5b, and E5
                         ends 141 cycles after the E1 ends, past the half point
   ``core_reset_read``   A read that a core reset meets returns the register's     Interface 3
                         value or ends with PSLVERR: 40 reset times in steps of
                         2.5 ns across reads of ``ID`` and 40 across reads of a
                         state row
   ``absent_band_lock``  A band outside the job is locked exactly when its         Specification 5.5
                         stored lock count reaches the ``LOCK`` count field, for
                         four counts and thresholds, and its rows are unchanged
   ``e1_reset_half``     E5 counts follow the E1 integration in progress when an   Specification 3.5
                         E1 reset interrupts it after 8 to 27 slots, with the
                         slots before the reset counted
   ``job_overrun``       A satellite that falls due while its previous job still   Specification 5.4
                         waits in the answer store is counted once for that job:
                         16 satellites in test mode with the E5 ends 41 cycles
                         before the E1 ends count no overrun in four counts. A
                         lone E5 reset then holds E5 for one integration, so the
                         count without E5 falls due at its window close, where
                         the idle pipeline starts its first job at once, and
                         the next count falls due about 96 cycles later.
                         ``JOB_OVERRUNS`` rises by exactly 5 at that count, and
                         ``STATUS[0]`` is set and clears on a write of 1. The
                         count after it adds no overrun and leaves ``STATUS``
                         at 0. No dump is overwritten, the five counts after
                         that add no overrun, and every count has one record,
                         with bands 001 for the count without E5 and 111
                         otherwise
   ====================  ========================================================  ====================

The first record of a late E5 stream and the records of the counts around
the E5 reset are not judged, because an E5 band is awaited only once one of
its integrations has ended.

The ``e5_phase_sweep`` run passes, and every figure of the table below is
0 on the present RTL. Its bad case fetches the four tiles one at a time, so
the 16 fetches of a count span 135 cycles and some dumps are replaced before
their job reads them. The run then fails with the figures below. That copy
also counts job overruns in the judged counts, so its check of
``JOB_OVERRUNS`` and ``STATUS[0]`` fails too.

.. table:: Run ``e5_phase_sweep`` on its bad case, eight judged counts of 16 satellites per offset

   ========  ========  ============  ==============  ====================  ====================
   Offset    Overruns  Job overruns  Counts without  Records without both  Records with wrong
   (cycles)                          a record        E5 bands              carrier cycles
   ========  ========  ============  ==============  ====================  ====================
   51        14        34            4               12                    0
   75        64        26            24              16                    0
   95        94        10            32              24                    0
   111       120       28            0               48                    0
   141       60        45            0               24                    0
   ========  ========  ============  ==============  ====================  ====================

Each E5 restart of ``e5_phase_sweep`` is followed by two settling counts.
At 111 and 141 cycles the count of the first E1 end after the restart has
no E5 dump and falls due at its window close. The second settling count
then finds 5 of those jobs still stored, as in ``job_overrun``, and the run
requires exactly those 5 before the judged counts. The jobs of the second
settling count leave the store before the first judged count falls due, so
that count is judged with no overrun.

In ``e5_half_close`` each of the two satellites finds its E5 dumps pending
when its E1 dump arrives, at every offset but the one at the close, so a
request that races an E5 pending bit rising after the close is reached
only in ``e5_phase_sweep`` at 111 and 141 cycles. ``tile_answer`` covers
test mode only, slots 0 and 1 and one E5 phase in each part, and checks
the first beat of an emptied band only against the sums of the old or the
new dump. The ``e1_reset_half`` run lands four E5 ends
past the 64th slot of an interrupted E1 integration with a fixed order of
reset points, so a change of the reset length or of the restart delay
needs a new order; it flags a repeated E5 count only where the rule does
not give one, since an interrupted integration can give the same E5 count
twice. The ``core_reset_read`` sweep is fixed, not random. The
``job_overrun`` run requires exactly 5 and then 0 overruns, since the idle
pipeline leaves the grid no free phase. The count that overruns falls due
between two launches 9 cycles apart, and the count after it falls due a
few cycles after the last launch, so a fault that shifts the launches
against the dues by only a few cycles can pass it. Each satellite that it
counts falls due long after the first 12 cycles that follow its previous
fetch, so a count that starts at the fetch passes. With the E5 ends 41
cycles before the E1 ends, the fetches of the stored satellites end long
before a dump could be replaced, so the worst-case margin of specification
5.1 is not approached. It does not show which satellites overran, does
not read ``SAT_BUSY``, and does not reach saturation, 1 ms mode or a fetch
that forms no job. ``e5_phase_sweep`` judges the job overruns of its
settling counts only as a total per offset.

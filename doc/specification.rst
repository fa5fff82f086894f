.. ===========================================================================
.. specification.rst: function, timing and implementation plan
.. ===========================================================================

==============================
Braunite-TRK specification
==============================

1 Design
========

Braunite-TRK tracks 16 Galileo satellites on E1, E5a and E5b at once and
fixes their carrier ambiguities by the three-carrier cascade. It is a hard
block in IHP SG13G2 with a core clock of 122.76 MHz. Four placements of one
channel tile (``trk_tile``, sign-off level ``tile``) each track four
satellites on twelve channel-bands. The top partition (``trk_top``, level
``top``) holds the sample input, the shared loop pipeline, the combiner, the
measurement queue and the APB3 slave. Ports, registers and word layouts are
given in the interface description.

.. table:: Units

   =====  ==================================  ================================================
   Level  Unit                                Function
   =====  ==================================  ================================================
   tile   ``tile_input``                      Registers samples, updates and accesses at the edge
   tile   ``chan_band`` (x12)                 NCOs, wipe-off, TAPS accumulators, dump registers
   tile   ``e5_code_gen`` (x8)                E5a-Q and E5b-Q primary codes from two LFSRs
   tile   ``e1_code_fetch``                   E1-B and E1-C code words ahead of need
   tile   ``code_mem``                        512x64 SRAM wrapper
   tile   ``tile_dump``                       Prompt words on ``pmt_``, full dumps on ``dmp_``
   top    ``smp_port``, ``smp_dist``          Port registers, one transfer into the core domain
   top    ``loop_sched``                      Forms satellite jobs from full dumps
   top    ``loop_disc``, ``loop_filter``      Discriminators and loop filters with aiding
   top    ``loop_state``                      Four 256x64 state banks
   top    ``amb_fix``                         Cascaded integer fixing and code steering
   top    ``meas_queue``                      512 records in two 512x32 two-port SRAMs
   top    ``apb_slave``, ``cfg_bridge``,      APB3 slave, posted writes and reads into
          ``reg_file``                        the core domain, global registers
   top    ``dump_merge``                      Prompt words of four tiles onto the east bus
   =====  ==================================  ================================================

The number of correlator taps per channel-band is the parameter ``TAPS``.
It is 3 (early, prompt and late).

2 Sample path
=============

2.1 Port and crossing
---------------------

Each sample clock domain has port registers for its data and valid bits and
a toggle flop that inverts at every rising edge of the sample clock. The
core domain captures data, valid and toggle once, in the center column, in
registers clocked at the next core edge. These paths are ordinary
synchronous paths. A new slot is marked in the core cycle in which the
captured toggle differs from its previous value. The core domain therefore
takes every slot exactly one core cycle after the sample edge, whatever the
order of the resets.

2.2 Distribution
----------------

``smp_dist`` counts E1 slots modulo 64 and E5 slots modulo 96. The counts
start at 0 with the first slot that holds a sample (E1: ``e1_valid``; E5:
``e5a_valid`` or ``e5b_valid``) after the core reset and after the reset of
the sample domain. That slot is the origin of the band's slot count, and it
carries the ``smp_*_first`` mark. In test mode (``CTRL.TEST_INT`` at 1) the
slot at which a count reaches 63 or 95 carries the ``*_end`` mark.
``smp_e5_time`` counts E5 slots modulo 61,380 from 0 at the origin. All
counts advance on every slot after the origin, whether or not it holds a
sample. Slots before the origin do not reach the channel-bands. A running
band therefore stands still until the origin and then goes on with its
integration in progress.

The receiver time of an E5 measurement is its slot index. It is tied to the
first sample that the front end marks valid, so the front end starts its
sample streams at a known phase of its local oscillators.

3 Channel-band
==============

3.1 Oscillators
---------------

The oscillators of a loaded channel-band advance at every slot of its band.
The carrier oscillator has a 32-bit phase fraction Phi and a 24-bit signed
cycle count, both advanced at every slot of the band by the signed carrier
frequency word. A carry out of the fraction adds 1 to the cycle count and a
borrow subtracts 1. A second 32-bit phase Omega advances at every slot by
the carrier offset word. Omega carries the constant frequency plan of the
channel-band, and it is not part of the measured phase.

The code oscillator has a 32-bit chip fraction and a 14-bit chip index. It
advances at every slot by the unsigned code frequency word. A carry adds 1
to the chip index, which wraps from 4,091 (E1) or 10,229 (E5) to 0. At each
wrap the secondary chip index advances and wraps at 25 (E1) or 100 (E5).

The values that a slot uses are those before the slot's own advance.

3.2 Replica and wipe-off
------------------------

The wipe-off angle of a slot is Phi + Omega. Its top four bits k give the
factors below, which are 7 cos and 7 sin of 2 pi (k + 0.5) / 16, rounded.

.. table:: Wipe-off factors

   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   k    0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
   cos  7   6   4   1   -1  -4  -6  -7  -7  -6  -4  -1  1   4   6   7
   sin  1   4   6   7   7   6   4   1   -1  -4  -6  -7  -7  -6  -4  -1
   ===  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The wiped sample is I' = I cos + Q sin and Q' = Q cos - I sin.

The replica of a tap at code phase x (chips) is the chip at index floor(x)
of the tracked code, as +1 for a chip value of 0 and -1 for 1. On E1 it is
also multiplied by the BOC(1,1) subcarrier: +1 when the chip fraction of x
is below one half, else -1. The prompt tap uses the code phase of the slot.
The early tap uses the phase plus D and the late tap the phase minus D, with
D = 0.25 chip on E1 and 0.5 chip on E5. The tracked code is E1-C on E1,
E5a-Q on E5a and E5b-Q on E5b. An E1 channel-band also correlates E1-B with
the prompt phase into the data prompt, I only.

The E5 primary codes come from two 14-stage registers, r1 and r2, with
stages 1 to 14 in bits 0 to 13. The chip is bit 13 of r1 XOR bit 13 of r2.
To advance by one chip, each register shifts towards bit 13 and takes into
bit 0 the XOR of the stages named below. At chip 0 the registers hold
``LFSR_START``, and software writes the state of the current chip into
``LFSR_STATE``.

.. table:: Feedback stages

   ========  ==========================  ==========================
   Code      r1                          r2
   ========  ==========================  ==========================
   E5a-Q     1, 6, 8, 14                 4, 5, 7, 8, 12, 14
   E5b-Q     4, 11, 13, 14               1, 5, 6, 9, 10, 14
   ========  ==========================  ==========================

3.3 Accumulation
----------------

Each tap has I and Q accumulators of 20 bits. A sample adds its wiped value
times the tap's replica. The sum saturates at -524,288 and 524,287.

3.4 Integration boundaries
--------------------------

In test mode a slot with the band's ``smp_*_end`` mark is the last slot of
an integration. In 1 ms mode the last slot of an integration is the one
whose code advance crosses an epoch: a multiple of 1,023 chips on E1
(a quarter code period), and the code wrap on E5. An integration therefore
ends on the code epoch and holds one secondary chip. At the last slot the
accumulators, including that slot's own sample, move to the dump registers
with the slot's carrier and code phase, secondary index, E5 slot index and
count, and the accumulators restart from 0.

Writing ENABLE from 0 to 1 arms a channel-band, and an E1 channel-band then
fetches the code words around its chip index. The oscillator state
registers are written while the channel-band is not enabled. An armed
channel-band starts at the origin of its band's slot count if it is armed
then, and otherwise at the first slot after the first integration boundary
that comes at least 16 slots after the arming (in 1 ms mode, at the 17th
slot after the arming). From that slot on it advances its oscillators from
the state that software wrote, with the offset phase Omega cleared to 0, and
its first integration starts there and is whole. An E1 channel-band needs
about 25 cycles after arming to fetch its code words, so software arms
channel-bands that must start at the origin well before the front end starts
its sample streams, and reads a register back before it lets them start.

3.5 Integration count
---------------------

An E1 channel-band numbers its integrations from ``COUNT``, adding 1
at each end. An E5 channel-band takes its count from the E1 channel-band of
the same slot, at the integration end nearest in time: the count of the E1
integration in progress if that integration is half done, else that count
minus 1. If the E1 channel-band is not integrating, the count is 0. The E1
integration is half done after 32 slots in test mode, or when the E1 chip
index is at 512 or more within its quarter period in 1 ms mode. The tile
shows on ``dmp_half`` for each slot when its E5 channel-bands take a later
count than its last E1 dump. The slots
of an integration that an E1 reset interrupted count from its start, the
slots before the reset included, so such an integration stays half done
once it has taken 32. A band that is restarted therefore rejoins the
counts of its satellite at once.

3.6 Dumps and prompt words
--------------------------

A dump waits in the channel-band's dump registers until both its prompt word
and its full dump have been taken. If an integration ends while the previous
dump still waits, the new dump replaces it, the overrun is flagged in
``CB_STATUS`` and counted through ``dmp_overrun``, and the replaced dump is
lost. The phase snapshots of a dump enter the dump registers at edge 5 of
the last slot, so the overrun decision is taken there. The sums and the
count enter at edge 7, and the dump's pending bit is 0 from edge 5 to
edge 7.

Each dump's wait count starts at 0 when the dump registers load. It adds 1
in every cycle in which the prompt word waits beyond the uncontended path,
in the channel-band, in ``tile_dump`` and in ``dump_merge``, and it
saturates at 255. ``tile_dump`` offers the waiting prompt words of its
channel-bands round robin.

4 Latency and throughput
========================

The dump latency is counted from the core edge at which the front end
launches the last sample of an integration onto the west pins, to the core
edge at which the east output register launches the prompt word. The front
end launches each sample one sample period (3 core cycles for E1, 2 for E5)
before the west port register captures it. The latency is 14 cycles for
every E1 channel-band and 13 cycles for every E5 channel-band when no other
word competes, and that figure plus the word's wait count otherwise. The
limit of 12 cycles is not met. The offset is constant for each band because
every slot crosses at exactly one core edge after its sample edge.

The uncontended path is listed below. Its core edges are numbered from the
edge at which the west port register captures the last sample.

.. table:: Latency

   =======  ==============================================================
   Edge     Register
   =======  ==============================================================
   -3 (E1)  Front end output on ``e1_clk``, last sample at the west pins
   -2 (E5)  Front end output on ``e5_clk``, last sample at the west pins
   0        West port register on ``e1_clk`` or ``e5_clk``
   1        Core capture register
   2        Distribution register in the center column
   3        Tile input register
   4        Broadcast register to the twelve channel-bands
   5        Carrier wipe-off
   6        Code wipe-off and tap selection
   7        Accumulators and dump registers, last sample in
   8        Prompt word register in ``tile_dump``
   9        Tile ``pmt_`` output register
   10       ``dump_merge`` register
   11       East output register
   =======  ==============================================================

A tile takes an E1 slot every third core cycle and an E5 slot every second
one, without stalls. Each channel-band has its own oscillators and
accumulators, and the E1 code words are fetched at least 64 slots before
they are needed, so the code read is never on the sample path.

5 Loop pipeline
===============

5.1 Jobs
--------

A job takes the dumps of one satellite for one integration count, updates
its E1 carrier and code loops, then its E5a and E5b loops with the aid from
that E1 update, runs the combiner, writes each state row once and writes one
measurement record. Only one job of a satellite is in flight.

``loop_sched`` watches the ``dmp_pending`` bits of all 48 channel-bands and
the ``dmp_half`` flags of all 16 slots. The window of a satellite opens when
its E1 dump becomes pending and closes where its E5 channel-bands go over to
the next count (section 3.5), in both integration modes and for any
integration length. That is the first cycle after the E1 dump shows in
which ``dmp_half`` of the slot is 1: the E1 integration after the dump is
half done, or the E1 channel-band has stopped. An E5 dump that becomes
pending in that cycle carries the next count. After reset no E5 band is
awaited. A band becomes awaited when one of its dumps becomes pending, a
late one included, and is no longer awaited once two jobs of its satellite
in a row have been requested without a dump of that band pending.

A satellite is due when its E1 dump is pending and one of the following
holds:

* its E5a and E5b dumps are pending,
* 8 cycles have passed since its E1 dump became pending, and the dump of
  every awaited E5 band is pending or, in test mode, an E5 integration has
  ended since the window last closed,
* its window has closed.

A due satellite is fetched at once. Each tile answers one request at a
time, and the four tiles are read in parallel, each round robin over its
own due satellites whose entries are free. The answer to a fetch holds the
satellite's dumps that are pending at the request, except E5 dumps that
carry the count of the E1 integration in progress (interface section 2.1).
Those are exactly the E5 dumps that became pending in or after the cycle in
which the window closed, so they stay pending and join the next job of
their satellite. An E5 dump that becomes pending after the fetch and before
the window closes is late for that job. It is fetched in an answer without
an E1 dump as soon as the satellite's entry is free, and discarded. E5
dumps of a satellite whose E1 channel-band does not run are not fetched,
and each one that is replaced is counted in ``DUMP_OVERRUNS``.

The answer is written into the satellite's entry of the answer store. An
entry holds, for each band, the prompt I and Q, early minus late I and Q,
the phase snapshot and the secondary chip index, and for the job the E1
count and data sign and the E5a time and code. The E5 dumps of the answer
join the job if their count equals the E1 count, and are discarded
otherwise.

Jobs launch round robin, one at a time, on a grid of 9 cycles. A launch
takes a fetched job or a due satellite that is not yet fetched, whose tile
then fetches it in the launch cycle, so an idle pipeline starts a job as
soon as it falls due. A due satellite that is not yet fetched launches
only if its tile is not fetching another satellite in that cycle;
otherwise no job launches in that grid slot. A job does not launch while the previous job of its
satellite is in flight. A job forms if its answer holds the E1 dump and the
satellite's ``SAT_ENABLE`` bit is 1 at age 4. Otherwise its dumps are
discarded and it frees its grid slot at age 12. Every event of a job comes
at a fixed age from its launch, so bank accesses never collide and the
state window keeps at least three of every nine cycles of each bank.

.. table:: Job timeline

   ====================================  ========================
   Event                                 Age (cycles)
   ====================================  ========================
   Secondary rows read                   5, 7, 9
   Items E1, E5a, E5b enter loop_disc    8, 11, 14
   Entry free for the next fetch         13
   Phase ready                           item + 15
   delta ready                           item + 32
   Record written                        33
   Updates E1, E5a, E5b                  42, 45, 48
   Job ends                              50 (12 if no job forms)
   ====================================  ========================

A satellite's entry is taken from its fetch until the job has read the
entry's last fields at age 13, or for 12 cycles after the request when the
answer holds no E1 dump. The satellite is not fetched again while its entry
is taken, so its next dumps wait in the tile. ``SAT_BUSY`` is set while the
entry is taken or a job of the satellite is in flight.

With all 48 dumps pending at once each tile answers every 9 cycles, so the
16 answers are stored within 40 cycles, and the jobs launch on the grid as
before the store. The 16th record leaves 169 cycles and the 48th update 184
cycles after the dumps became pending.

Each channel-band holds one dump, so a satellite's E1 dump and the E5
dumps of its count are pending together for 192 cycles less the distance
between the E1 and E5 integration ends. Because an E5 dump takes the count
of the nearest E1 end, that distance is at most 96 cycles, which leaves at
least 96 cycles to fetch the dumps of one count. In steady test-mode
operation a satellite falls due once every 192 cycles, its entry is free
again at most 163 cycles after it fell due, and the fetches of all 16
satellites end within 40 cycles. Every job therefore holds all three bands
at any distance of the E5 ends from the E1 ends, in both integration modes.
The smallest margin comes after a count that falls due only when its window
closes, with no E5 dump, as after a lone E5 reset. The next count then
falls due about 96 cycles later while up to five jobs still wait in the
store, those satellites are fetched as their entries free, and the last
fetch ends about 12 cycles before the next dump would replace one. Those
satellites are counted in ``JOB_OVERRUNS`` (section 5.4), and no dump is
lost.

If ``SAT_ENABLE`` of a satellite is cleared while a job of that satellite is
stored or in flight, the job writes no further update, state or record from
the next cycle on. A stored job of a disabled satellite still launches, and
forms no job if the bit is still 0 at age 4. Software waits for the satellite's ``SAT_BUSY`` bit to
clear before it writes the satellite's new state.

5.2 Discriminators
------------------

The secondary chip of the dump's secondary index is read from the satellite
bank. A chip value of 1 negates every tap of the dump, but not the E1 data
prompt, whose sign goes into the record as it is.

The phase discriminator is a vectoring CORDIC on the prompt (I, Q), after
the secondary wipe-off. If I is negative the vector is negated and the angle
starts at one half cycle. Fourteen iterations i = 0 to 13 follow: if y is
at least 0, x += y >> i, y -= x >> i and z += a_i, else x -= y >> i,
y += x >> i and z -= a_i, where >> is an arithmetic shift of the values
before the iteration and a_i = round(2^16 atan(2^-i) / 2 pi):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The phase
phi is z as a 16-bit signed angle in units of 2^-16 cycle. The vector is
held in 24-bit signed registers.

The code discriminator rotates the vector (E - L) with the same decisions,
giving its component d along the prompt, and forms delta = d / x, the ratio
of that component to the rotated prompt magnitude, as a 16-bit signed
fraction (2^-15 units), truncated toward zero and clamped to +-32,767.
delta is 0 when x is 0. The half-cycle pre-rotation negates (E - L) too. The
secondary chip of index i is bit i mod 64 of its row.

The frequency discriminator is the phase change dphi = phi - phi_prev,
wrapped to 16 bits, where phi_prev is the previous job's phase of the band.
It is 0 when no previous phase is stored, and only the E1 loop uses it.
Every aid and code aid of a job uses the F1 of that job's E1 update.

5.3 Loop filters
----------------

Let P = phi x 2^16 and DP = dphi x 2^16, both as 32-bit signed values, and
let a >>> k be an arithmetic right shift, with k = 31 meaning 0. All sums
wrap at 32 bits unless stated.

.. table:: Loop filter equations

   =========================  =============================================================
   Quantity                   Equation
   =========================  =============================================================
   E1 integrator              F1 = F1 + (P >>> KI1) + (DP >>> KF)
   E1 carrier word            F1 + (P >>> KP1)
   E5a aid                    A_a = (F1 x 8,352,294) >>> 24, using the new F1
   E5b aid                    A_b = (F1 x 8,570,180) >>> 24
   E5 integrator              F5 = F5 + (P >>> KI5)
   E5 carrier word            A + F5 + (P >>> KP5)
   Code integrator            G = G + ((delta x 2^16) >>> KC)
   E1 code aid                (F1 x 10,894) >>> 24
   E5 code aid                (F1 x 72,629) >>> 24
   Code word                  B + code aid + G + steering
   =========================  =============================================================

The aid constants are 2^24 x 115/231, 118/231, 1/1,540 and 1/231: the
carrier ratios 115/154 and 118/154 and the code ratios, scaled by the two
sample rates. B is the nominal code word that software writes into the code
bank. The steering term is 0 until the wide lane is fixed (section 5.5).

The code loop is a carrier-aided frequency loop: its only state is the
integrator G, so it is stable only at a weak gain (KC of 20 or more), and the
steering term supplies the proportional action once the wide lane is fixed.

A band is locked when its lock count reaches the LOCK count field. The count
adds 1, up to 255, for each job in which the absolute phase is below the
LOCK threshold, and halves otherwise.

5.4 Loop state
--------------

Each bank is a 256x64 SRAM with its own address. The row address of a
satellite s is 16 s + r.

.. table:: State rows

   ====  ==========  ===================================================================
   Bank  Rows r      Content
   ====  ==========  ===================================================================
   0     0, 1, 2     Carrier of E1, E5a, E5b: [31:0] F, [47:32] phi_prev,
                     [55:48] lock count, [56] phi_prev stored
   1     0, 1, 2     Code of E1, E5a, E5b: [31:0] B, [63:32] G
   2     0           E1-C secondary code, chips 0 to 24 in bits 0 to 24
   2     2, 3        E5a-Q secondary code, chips 0 to 63 in row 2, 64 to 99 in row 3
   2     4, 5        E5b-Q secondary code, likewise
   3     0, 1, 2     Extra-wide lane, wide lane, narrow lane: [39:0] average A
                     (24.16, two's complement), [47:40] count, [48] fixed,
                     [49] started; row 1 also [63:50] steering error E
                     (2^-13 wide-lane cycle)
   ====  ==========  ===================================================================

A job writes the bits that no field uses as 0.

.. table:: Bank accesses per job with three bands

   ====  =====  ======  =====  ========================
   Bank  Reads  Writes  Total  Share of 16 jobs in 192
   ====  =====  ======  =====  ========================
   0     3      3       6      50%
   1     3      3       6      50%
   2     3      0       3      25%
   3     3      3       6      50%
   ====  =====  ======  =====  ========================

The busiest bank is busy 96 of the 192 cycles of a test integration with
all 16 jobs ready at once, below the 75% bound. A satellite that falls
due while its previous job still waits in the answer store, from 12 cycles
after that job's fetch to its launch, is counted once for that job in
``JOB_OVERRUNS``, which saturates at 0xFFFF, and sets ``STATUS[0]``. Its
new dumps wait in the tile until the entry is free. A fetch that forms no
job leaves no job waiting.

5.5 Cascaded fixing
-------------------

Carrier phases Phi_E1, Phi_E5a, Phi_E5b are the dumps' cycles and fractions
as 24.16 values. The code range rho, in E5 chips, is (T / 6 - p) modulo
10,230, where T is the E5a dump's slot index and p its code phase. Under
the phase convention of this design, Phi_b = N_b - k_b rho with
k = 154, 115 and 118, so the floats below are integers when the phases
are exact. All values are 24.16 and wrap at 2^24 cycles.

.. table:: Combiner floats

   ================  =================================================================
   Step              Float
   ================  =================================================================
   Extra-wide lane   F_EWL = Phi_E5b - Phi_E5a + 3 rho
   Wide lane         F_WL = Phi_E1 - Phi_E5a + 13 (N_EWL - Phi_E5b + Phi_E5a)
   Narrow lane       F_E1 = Phi_E1 + R (N_WL - Phi_E1 + Phi_E5a)
   ================  =================================================================

R(X) is (X x 1,059,975,903) >>> 28, the product with 154/39 in 2^-28
units. Because that constant is rounded, F_E1 lies a few 2^-16 cycle off
an integer even for exact phases, and the FIX threshold allows for it. T/6
is floor(T x 2^15 / 3) in 2^-16 chip, and p is the chip index plus the
fraction. Each step runs only when every earlier step was fixed before the
job, all three bands are in the job and locked, and ``CTRL.FIX_EN`` is 1, so
each step starts one job after the one before it is fixed. At its first run
the average A takes the float and the count is 1. Later,
A += (F - A) >>> M, the difference taken modulo 2^24 as a signed value, and
the count adds 1 up to 255. The step is fixed when its count is at least L
and the distance of A from the nearest integer is at most the FIX threshold.
A is then replaced by N = floor(A + 0.5), with a zero fraction, and no
longer changes. If a band of the
satellite is not locked after the job (a band outside the job by its stored
count), all three steps and E are cleared, whatever ``CTRL.FIX_EN`` is.

Once the wide lane is fixed, the steering error
E = 39 rho - (N_WL - Phi_E1 + Phi_E5a), in wide-lane cycles, is kept in the
ambiguity bank, clamped to -4,096 to 4,096 in 2^-13 units. Every later job
adds (e x 2^3) >>> KS to the E5 code words, where e is the stored E in
2^-13 units (E x 2^16 with E in wide-lane cycles), and that term shifted
right by three more places to the E1 code word. KS = 31 turns both terms
off. A job uses the E that the previous job stored.

A job computes and stores E only when it runs the combiner (all three bands
in the job and locked, ``CTRL.FIX_EN`` at 1) and the wide lane was fixed
before the job. Otherwise E keeps its stored value, which later jobs still
apply, unless an unlocked band clears it as described above.

6 Clocks, resets and modes
==========================

.. table:: Clocks

   ============  ===========  ==========================================  ==============================
   Clock         Period (ns)  Relation                                    Used by
   ============  ===========  ==========================================  ==============================
   ``core_clk``  8.145        Reference                                   Tiles, loops, queue write side
   ``e5_clk``    16.290       Core/2, rising edges aligned at the ports   E5 port registers
   ``e1_clk``    24.435       Core/3, rising edges aligned at the ports   E1 port registers
   ``apb_pclk``  20.000       Asynchronous                                APB slave, queue read side
   ``scan_clk``  40.000       Shift only                                  Every flop in ``shift``
   ============  ===========  ==========================================  ==============================

Each domain has its own asynchronous reset, released through a two-flop
synchronizer in that domain, and in each tile for ``core_rst_n``. Every
reset must be held for at least 200 ns, which covers 24 core cycles and
four APB cycles.

.. table:: Resets

   ===============  ===============================================================================
   Reset            Effect alone
   ===============  ===============================================================================
   ``core_rst_n``   Clears the tiles, loop pipeline, register file, queue write side and the core
                    halves of the bridge and sample capture, except the bridge's read answer.
                    Memories keep their contents. The APB side sees the core in reset,
                    completes core transfers with PSLVERR and empties the queue.
   ``e1_rst_n``     Clears the E1 port register and stops its toggle, which is cleared only while
                    the core domain is in reset too. The core side clears its E1 capture and
                    slot count. No E1 slot reaches the tiles before the new E1 origin.
   ``e5_rst_n``     As ``e1_rst_n`` for E5a, E5b and the E5 slot index.
   ``apb_presetn``  Clears the APB slave, the queue read side and the APB half of the bridge. The
                    core half of the bridge and the queue write side are cleared too, through
                    synchronizers in the core domain, by a synchronous clear.
   ===============  ===============================================================================

A reset of one domain reaches the structures that the domain shares with
another through a synchronizer in that other domain and acts there as a
synchronous clear. The other domain's flops are never cleared
asynchronously by a foreign reset.

A sample toggle is never cleared by its own domain's reset alone. The
core side learns of that reset two or three core cycles after it is
asserted, and a toggle cleared at the assertion would reach it as one
more slot. The toggle stops instead, and the core side keeps taking it
during its clear, so both captures hold the same value when the clear
ends.

The APB side learns of a core reset and of its release through a
synchronizer, so transfers to the core domain still end with PSLVERR for a
few APB cycles after the release. Posted writes that have not reached the
core domain when its reset is asserted are lost, as the reset clears their
targets anyway. The bridge carries one access at a time. At most four
writes are posted, and a transfer waits while the queue is full.

In the mode ``shift``, ``test_mode`` and ``scan_en`` are 1. The four root
clock muxes select ``scan_clk``, every synchronized reset is held inactive,
and the SRAM enables are held low. There is no capture mode.

7 Floorplan
===========

The die is a rectangle of about 2:1 with its long axis west to east. The
four tiles sit in its corners, mirrored so that each tile's interface edge
faces a center column that holds the top's logic and its six SRAMs. Samples
flow from the west pins through the center column into the tiles, and
prompt words flow back through the center to the east pins. The channels
between the two tiles of a side are 37.8 um wide (ten rows, within the
limit of 40 um). Signals route on Metal2 to Metal5.

The SRAMs stand one to a row, centred in the column, as facing pairs. The
upper SRAM of a pair is placed in R0 with its pin edge down and the lower
one in MX with its pin edge up, and the band of 120 um between the two pin
edges holds their access logic. A back edge faces another back edge, the
die edge or the column's logic, never a pin edge. The pairs are listed
below.

.. table:: SRAM pairs

   =====  ================================  ================================  ===============================
   Stack  Upper (R0)                        Lower (MX)                        Place
   =====  ================================  ================================  ===============================
   North  ``u_meas_queue.u_ram1``           ``u_meas_queue.u_ram0``           At the die edge, under the APB
                                                                              pins
   South  ``u_loop_state.u_bank3``          ``u_loop_state.u_bank2``          At the die edge
   South  ``u_loop_state.u_bank1``          ``u_loop_state.u_bank0``          Above the first south pair
   =====  ================================  ================================  ===============================

The loop pipeline fills the middle of the column, level with the channels,
where the sample buses enter from the west and the prompt words leave to
the east. The 128 window read registers of the loop state are placed in
their own pair's band, in the four rows outside each bank's pin edge,
before global placement.

The SRAMs block Metal1 to Metal4 over their whole area and Metal5 runs
west to east, so every net between a stack and the column's middle climbs
a strip beside the stack. The floorplan counts these nets for each strip.
Each SRAM signal net counts once, shared evenly between the two strips,
and each block pin on the stack's die edge counts on its own strip. A
strip may carry at most 70% of its vertical tracks on Metal2 and Metal4
after the route stage's layer adjustments, and the column is sized so that
the nets take 50% (section 10.3), since the strips also hold cells.

A tile's interface pins lie within 480 um of the channel corner of its
interface edge, so that in each of the four placements they face the
column's middle and never an SRAM stack. The APB pins stand over the rows
of the east strip at the north edge. The scan pins stand over the rows of
both strips at the south edge, each on the side of the tiles whose chains
it carries, since one strip could not carry them beside the bank stack's
nets. Each clock trunk from these pins therefore finds rows for its
buffers.

SRAMs keep a halo of 30 um, which leaves room for their pin access and
hold buffers. The tiles have no pins on the edges that face the channels,
so the channels keep eight rows, one row clear of each tile. A soft
blockage keeps the global placer out of them, and only the west clock
trunks' buffers and repair buffers are legalized there. The top is placed
in the placer's routability mode.

Before global routing each level places an ``sg13g2_antennanp`` diode
beside every SRAM and tile input that no tie cell holds, beside every gate
that a level input drives, and, at the top, beside every gate that a tile
output drives. The router's antenna check sees neither the metal nor the
gates inside a macro, and the tile's abstract has no antenna values of its
own, so a net across a macro edge could break the kit's ratio while the
check passes. A diode beside the gate is joined on a low metal whatever
layers the route takes. An SRAM's diodes stand just outside its halo. The
tile's abstract also gives each input 0.06 um2 of gate area, below the
kit's smallest gate, so that the top's antenna repair judges the nets into
the tile. The kit's antenna deck, changed to count a diode or driver only
from the metal that joins it, checks both levels' GDS (``make
check-antennas``).

The top's last ECO round is then streamed to GDS and read by that deck,
which sees the gates and metal inside the tiles. A round of its own
(``5_ant``) gives each flagged gate's net a diode. A gate of the top gets
one beside its cell on each of the cell's inputs, and a gate inside a tile
is traced through the tile's list of the cells on its ports to the tile
pin, which gets a diode just outside the tile's halo. Only the new diodes
move, their nets are routed again, and the top is finished from that round.

8 Verification figures
======================

The testbench prints ``FIGURE dump_latency_cycles``,
``FIGURE dump_latency_spread_cycles``, ``FIGURE e1_cycles_per_sample``,
``FIGURE e5_cycles_per_sample``, ``FIGURE fix_cycles`` (from the write of
``SAT_ENABLE`` that starts tracking to the 16th narrow-lane fix) and
``FIGURE fixed_satellites`` (narrow-lane fixes whose three integers equal
the known integers of the synthetic signals).

9 Tile port budgets
===================

Every tile port is registered on both sides of the tile edge, so a path
across the edge runs from one register to the next within one core period
of 8.145 ns. The period is split into fixed shares, and the tile's timing
views and the top's floorplan are each held to their own share. The two
exceptions are ``pmt_ready`` and ``dmp_ready``, which come from top
registers and select the next content of a tile output register. Their
inside share therefore also holds that selection.

The outside share is 3.3 ns (40% of the period) for every port. It covers
the clock-to-output or setup time of the top's register and the route of
up to about 2 mm between the center column and the tile edge, with its
repeaters. The setup uncertainty takes 0.245 ns, which leaves 4.6 ns inside
the tile. Port delays count from the mean clock arrival at the tile's
registers, so the tile's own insertion delay falls in neither share. The
top's clock tree balances the tile clock pins against its own registers
with the insertion delay that the tile's views state.

The budgets below are written into the tile's constraints.

.. table:: Tile port budgets in the mode ``func``

   ===========================================  =========  ============  ===========
   Ports                                        Direction  Outside (ns)  Inside (ns)
   ===========================================  =========  ============  ===========
   ``smp_*``, ``upd_*``, ``cfg_*``              in         0 to 3.3      4.6
   ``cfg_*``, ``pmt_*``, ``dmp_*``              out        0 to 3.3      4.6
   ``pmt_ready``, ``dmp_ready``, ``dmp_sel``    in         0 to 3.3      4.6
   ``scan_in``, ``scan_out``                    in, out    0 to 3.3      4.6
   ``core_rst_n``                               in         asynchronous  8.145
   ===========================================  =========  ============  ===========

In the mode ``shift``, ``core_clk`` carries ``scan_clk`` (40 ns), and every
port except the clock has 12 ns (30% of the scan period) outside the tile.
At the top, the scan ports are idle in ``func`` but still reach flops and
lockup latches there. They keep the scan budget of 30% of the period,
which in ``func`` is 2.44 ns of the core period.
``test_mode`` and ``scan_en`` have no budget, since case analysis holds
them at 0 in ``func`` and at 1 in ``shift``, so neither mode times them.
``test_mode`` stays constant through a test. ``scan_en`` changes only on
entry to and exit from shift, and the clock check bounds that transition
instead. Its latest arrival at any ``SCE`` pin of a scan flop or clock
gate, counted from a ``scan_clk`` edge with 12 ns (30% of the scan period)
outside the level, plus that pin's setup must be at most the 40 ns scan
period at the slow corner. The capture clock's insertion delay is not
credited. The check runs on the routed tile and on the flat block, where
the path runs through the top's tree into each tile's. Hold on
``scan_en`` is not timed in either level. At both levels the placement
stage buffers ``scan_en`` as a tree with at most eight loads a buffer,
grouped by the placed positions of its pins, so that no repair strings it
into chains of small buffers.

10 Sizes
========

The requirements estimate 16,000 cells in a tile and 13,000 in the top.
The synthesis of the function as specified needs about five times as many
in a tile and four times as many in the top, so the plan is corrected to
80,000 cells in a tile and 50,000 in the top, or 370,000 cells in the
placed block. ``TAPS`` is 3, the smallest accepted
value, because the tile already exceeds its estimate at three taps.

Cells are counted as the size check of the sign-off counts them. Logic
cells are every standard cell but buffers and tie cells, flops included,
and macros are counted apart. The column "With buffers" adds the buffers
and tie cells, and at each level it is the synthesized cell count
(``synth_cells``) of the run table. The sign-off configuration sets its
planned cells to twice the plan (160,000 and 100,000), and its size check
allows 1.5 times that setting. Each module is mapped on its own, so that
its adders keep their prefix carries, which costs about a tenth more cells
than the flat mapping of the first synthesis (70,763 and 41,913 cells). The
top keeps every register of the RTL, equal copies too (155 flops), so that
the final netlist can be compared with the RTL register by register.

The level totals below are derived by unit in sections 10.1 and 10.2.

.. table:: Sizes at synthesis

   =====  ======  ===========  ============  =====  =======
   Level  Flops   Logic cells  With buffers  SRAMs  Plan
   =====  ======  ===========  ============  =====  =======
   tile   10,627  79,114       87,143        1      80,000
   top    6,868   49,080       52,974        6      50,000
   block  49,376  365,536      401,546       10     370,000
   =====  ======  ===========  ============  =====  =======

The block row counts four tiles and the top. Its logic cells lie 1.2%
below the plan, the tile 1.1% and the top 1.8%.

10.1 Tile
---------

Every cell of the synthesized tile is charged to the unit whose module
holds it, as the table below shows. The channel-bands are split by band,
and the eight E5 code generators inside the E5a and E5b channel-bands have
a row of their own. A library wrapper counts in the unit that holds it (the
SRAM wrapper in ``code_mem``). The units add up to the tile's totals, and
the only remainder is the two tie cells that the flatten adds.

.. table:: Cells by unit in ``trk_tile``

   =========================  =========  ======  ===========  ============  =====
   Unit                       Instances  Flops   Logic cells  With buffers  SRAMs
   =========================  =========  ======  ===========  ============  =====
   ``chan_band`` E1           4          4,000   27,895       30,721        0
   ``chan_band`` E5b          4          2,852   21,306       23,444        0
   ``chan_band`` E5a          4          2,852   21,301       23,448        0
   ``tile_dump``              1          304     5,174        5,864         0
   ``e5_code_gen``            8          224     1,708        1,820         0
   ``tile_config``            1          82      1,161        1,265         0
   ``e1_code_fetch``          1          26      263          273           0
   ``tile_input``             1          210     220          220           0
   ``code_mem``               1          75      79           79            1
   ``rst_sync``               1          2       7            7             0
   ``trk_tile`` own logic                0       0            0             0
   Sum of units                          10,627  79,114       87,141        1
   Ties added by the flatten             0       0            2             0
   Level ``trk_tile``                    10,627  79,114       87,143        1
   =========================  =========  ======  ===========  ============  =====

The twelve channel-bands with their code generators take 72,210 logic
cells (91%) and 9,928 flops (93%) of the tile. An E1 channel-band holds
1,000 flops and about 6,970 logic cells. An E5 channel-band with its code
generator holds 741 flops and about 5,540 logic cells, and the difference
in flops is mainly the E1-B and E1-C code words that replace the LFSRs.

10.2 Top
--------

The top's cells are charged in the same way, as the table below shows. The
three ``loop_constant_multiplier`` instances count in ``loop_filter`` (two)
and ``amb_fix`` (one), and the SRAM wrappers in ``loop_state`` and
``meas_queue``. The clock muxes and synchronizers that the top holds
directly have rows of their own. The four tiles are hard blocks and are not
counted here. The units add up to the top's totals, with six cells of the
top's own logic and the two tie cells as the remainder.

.. table:: Cells by unit in ``trk_top``

   =========================  =========  =====  ===========  ============  =====
   Unit                       Instances  Flops  Logic cells  With buffers  SRAMs
   =========================  =========  =====  ===========  ============  =====
   ``amb_fix``                1          1,620  12,973       13,996        0
   ``loop_disc``              1          1,006  12,270       13,427        0
   ``loop_filter``            1          1,292  10,863       11,709        0
   ``loop_sched``             1          837    4,213        4,494         0
   ``loop_state``             1          778    3,068        3,319         4
   ``cfg_bridge``             1          326    1,625        1,745         0
   ``reg_file``               1          236    1,033        1,088         0
   ``meas_queue``             1          339    988          1,024         2
   ``dump_merge``             1          148    969          1,041         0
   ``apb_slave``              1          121    544          580           0
   ``smp_dist``               1          116    449          464           0
   ``smp_port``               2          29     31           31            0
   ``rst_sync``               4          8      28           28            0
   ``bit_sync``               6          12     16           16            0
   ``clk_mux``                4          0      4            4             0
   ``trk_top`` own logic                 0      6            6             0
   Sum of units                          6,868  49,080       52,972        6
   Ties added by the flatten             0      0            2             0
   Level ``trk_top``                     6,868  49,080       52,974        6
   =========================  =========  =====  ===========  ============  =====

The loop pipeline (``loop_sched``, ``loop_disc``, ``loop_filter``,
``loop_state`` and ``amb_fix``) takes 43,387 logic cells (88%) and 5,533
flops (81%) of the top. Its three datapaths in ``loop_disc``,
``loop_filter`` and ``amb_fix`` alone take 36,106 cells (74%), because the
job rate of one job every 9 cycles keeps five CORDIC and divider datapaths
and the 24.16 combiner arithmetic in flight.

The tables of this section are made from the flow's own synthesis by
``LEVEL=tile yosys -q -c scripts/unit_sizes.tcl`` (and ``LEVEL=top``),
which writes ``build/units/<level>/unit_sizes.rst``.

10.3 Outline
------------

The tile outline follows from the synthesized area at 52% utilization and
an aspect ratio of 1.6: a core of 2,102.9 by 1,311.7 um in a die of
2,123.04 by 1,334.34 um (2.833 mm2). The tile's code SRAM stands in the
outer corner of its west edge with its pins toward the logic.

The top's core is two tiles and a channel high (2,706.48 um). The
floorplan sizes the center column at run time by its content and by its
strips, and takes the wider of the two widths below.

.. table:: Center column

   ==============================================================  ==============
   Item                                                            Value
   ==============================================================  ==============
   Top cells at the floorplan (scan flops and tie cells included)  802,036 um2
   Growth to the final database in release 1.1 (1,037,378 um2)     1.293
   Planned final cell area                                         1,037,032 um2
   Free area at the planned density of 50%                         2,074,064 um2
   SRAMs with their 30 um halos                                    1,021,036 um2
   Width by content, over the core height                          1,143.6 um
   Nets on the busier strip of the bank stack                      283 + 19
   Vertical tracks per um after the layer adjustments              2.50
   Strip for 50% of its tracks                                     241.6 um
   Width by strips, with the 784.48 um bank SRAM                   1,267.7 um
   Column, to the site grid                                        1,268.16 um
   ==============================================================  ==============

The die is 5,554.56 by 2,744.28 um (2.02:1, 15.24 mm2), against release
1.1's 6,668 by 2,926 um (19.51 mm2). The planned 50% density applies to
the width by content, so the column's density on its final area comes to
about 43%, above the floorplan check's 40%. Measured from the floorplan's
netlist, the growth to the final database is 29.3%, not the 10% of the
plan's estimate.

The RTL is frozen at commit 676a986, the last change that the runs called
for (the channel-bands' registered read words). The sign-off holds the
tile's die to a goal of 2,960,000 um2 and the top's to 20,200,000 um2
from the freeze, and to 15,500,000 um2 from release 1.2.

11 Clock trees and hold buffers
===============================

The skew of a domain is the spread of the clock arrivals at its flops, and
the insertion delay is the latest arrival at any of its sinks, counted from
the clock port. An arrival is the mean of the early and late latency of the
pin's active edge, so that the derates cancel. SRAM clock pins lead the
flops around them by 0.7 ns at the slow corner, which covers the macros'
input hold and adds to their read paths. The lockup latches before
``scan_out`` launch on the falling edge into a budget that counts from the
mean, so they lead too: by 0.4 ns in the top, and by 0.2 to 0.42 ns in the
tile, where port registers must stay within 0.5 ns of the mean. The tile's
tree stage hangs them 0.3 ns ahead on placement estimates, and its ECO
moves any latch that the routed tree puts outside that window to the tree
net nearest 0.33 ns ahead. The leads are planned at the slow corner and
shrink with the tree at the typical and fast corners. These pins count in
the insertion delay and are left out of the skew. Before the tree is
built, placement times the top's SRAM clock pins at their lead.

.. table:: Clock tree limits

   ================  ==========  ==================
   Scope             Skew (ns)   Insertion (ns)
   ================  ==========  ==================
   Within a tile     0.6         2.7
   Across the block  0.8         5.1 from the ports
   ================  ==========  ==================

At the top, each clock port reaches its root mux through a trunk of equal
buffers 300 um apart. The west trunks run through the channel between the
west tiles on its rows, so their first buffer stands at the channel's
mouth.
A root buffer stands beside each mux. The tree builder balances the core
tree's registers against the tiles' clock pins, allowing for the tiles'
insertion delay from their slow view. Each tile pin then gets a chain of
buffers of its own from the tree, and the register branch gives up as many
of the builder's delay buffers as the tiles gained. The ``e1_clk``,
``e5_clk`` and ``apb_pclk`` branches are padded after their muxes until
their registers' mean arrival is the core tree's. The clock stage pads on
placement estimates, and the ECO on the routed database pads again on the
extracted arrivals, since in ``shift`` all four trees carry ``scan_clk``
and any gap between them adds to the block's skew.

The die is 1.65 times as wide as planned (section 10), so the trees from
the west ports are longer than the limit of 5.1 ns allowed for. The placed
top's tree reaches its registers at a mean of 5.42 ns and the tiles' pins
at 3.71 ns at the slow corner on placement estimates, of which 2.1 ns lie
between the ports and the root buffers. Routed and extracted, the fifth
top pass reached its latest flop at 4.924 ns (``core_clk``) and 5.051 ns
(``e5_clk``) at the slow corner, 0.049 ns inside the limit, with the west
trunks unbuffered for 2 mm. With buffers in the channel rows, the sixth
pass, which release 1.0 ships, reaches 4.988 ns (``core_clk``, a window
read register beside the north bank) and 4.792 ns (``e5_clk``).

Hold buffers are the cells that the hold repair inserts. Each is charged
to the worst hold path through it at the fast corner, in the mode ``func``
with the test controls left free, as the repair saw the design. The first
class that matches the path is taken, in the order of the table below. The
area must stay under 8% of the standard-cell area at each level, and as
placed, where the top's own buffers and cells add to four times the
tile's.

.. table:: Hold-buffer causes

   ======================  ==========================================================  ==================================
   Cause                   Why the path is short                                       Bound
   ======================  ==========================================================  ==================================
   SRAM input              The macros need 0.37 to 0.41 ns of input hold at the fast   One cell per SRAM input pin driven
                           corner, and the clock-pin lead of 0.7 ns at the slow        straight from a register
                           corner shrinks to 0.05 to 0.22 ns there.
   Scan                    A scan input is fed straight from the previous flop, so     One cell per chain link
                           the skew between two leaves is the whole margin.
   Input port              A tile input has a minimum input delay of 0 at the mean     One cell per clocked input bit
                           register arrival, and a register on a later leaf misses
                           hold by the leaf's lateness and the uncertainty. The top's
                           APB inputs do the same on ``apb_pclk``.
   Crossing                The sample trees start at their own ports, so no common     Two cells per sample bit
                           path is credited and the whole difference between the
                           trees counts against hold.
   Tile boundary           A path from or into a tile at the top.                      One cell per tile port bit
   Synchronizer            A synchronizer's output into a capture enable.              The synchronizers' fanout
   Reset pin               A path into a flop's reset pin.                             One cell per reset branch
   Output port             A path to an output port with its minimum output delay.     One cell per output bit
   Clock-gate enable       The gate's latch samples the enable while the clock is      None expected, at most one cell
                           low and closes on the rising edge at the gate's own clock   per gate and clone
                           pin. That pin leads the gate's flops by the subtree under
                           it, so an enable launched on the same tree gains the lead
                           and is short only from a leaf earlier than the gate.
   Register to register    A short path on one clock across the tree's skew.           Paths without logic between
                                                                                       distant leaves
   ======================  ==========================================================  ==================================

``make check-hold`` reports the cells and area of each cause at each level
and as placed. A class that holds nothing is left out of its table, except
the clock-gate enables, whose row is always shown. Paths across the tile
boundary are timed only in the flat timing check, since each level sees
the other through its budgets.

12 Clock gating
===============

Register groups that load in few cycles take their clock through a gate.
Each gate is one ``clk_gate``, which holds the kit's latch-based gate
``sg13g2_slgcp_1`` with the group's enable on ``GATE`` and ``scan_en`` on
``SCE``. The gate's latch samples the enable while the clock is low, so a
register behind it loads at the edge that ends the cycle in which the
enable is 1, as it did through its hold multiplexer in release 1.0. Each
enable is therefore exactly the group's 1.0 load condition in the same
cycle, with every clear and load of every register in the group. Where the
registers of one group load under different conditions, their own
multiplexers stay and the gate takes the OR. A group with an asynchronous
reset also takes the reset into its enable, so that its gate passes the
clock while the reset is asserted. The hardware does not need it, but a
simulation that starts with the reset already low sees no falling edge,
and those registers would keep their power-up values through the reset.
In ``shift`` ``scan_en`` is 1 and opens every gate, and in ``func`` it is
held at 0.

The gates of a channel-band are listed below. The rate is the fraction of
core cycles in which the enable is 1 over the tracking window of the
workload run (109,000 to 126,000 ns), measured on release 1.0's RTL.

.. table:: Gated groups of a channel-band

   ===================  ==========================================  ==========  ==============================================  ==========================
   Gate                 Registers                                   Flops       Enable                                          Rate E1 / E5
                                                                    E1 / E5
   ===================  ==========================================  ==========  ==============================================  ==========================
   ``u_gate_phase``     ``carr_phase_q``, ``code_phase_q``          64 / 64     ``advance``, or a write of either phase          0.321 / 0.481
   ``u_gate_index``     ``carr_cycles_q``, ``chip_q``, ``sec_q``    45 / 45     ``advance`` with a carrier wrap or code carry,   at most 0.021 / 0.096
                                                                                or a write of any of the three
   ``u_gate_offset``    ``offset_phase_q``                          32 / 32     ``advance | ~running_q``                         0.336 / 0.497
   ``u_gate_freq``      ``carr_freq_q``, ``carr_offset_q``,         96 / 96     A write of any of the three, or a loop update    0.005 / 0.005
                        ``code_freq_q``
   ``u_gate_read``      ``access_rdata``                            32 / 32     ``access_select``                                under 0.001
   ``u_gate_total``     ``total_q``                                 140 / 120   ``code_slot_q | load``                           0.321 / 0.482
   ``u_gate_count``     ``count_q`` (E1)                            16 / --     A write of the count, or ``close``               0.005 / --
   ``u_gate_finish``    Dump phases, cycles, chip and index, E5     77 / 93     ``finish``                                       0.005 / 0.005
                        slot time
   ``u_gate_close``     ``dump_total_q``, ``dump_count_q``          156 / 136   ``close``                                        0.005 / 0.005
   Four word gates      E1 pilot and data code words, current and   257 / --    A crossing or a fill of that word                0.001 / --
                        next, and the previous pilot chip
   ``u_gate_start``     ``lfsr_start_q`` (E5)                       -- / 28     A write of the start state                       -- / 0
   ``u_gate_lfsr``      E5 code registers ``r1_q``, ``r2_q``        -- / 28     A write of the state, or a chip step             -- / 0.080
   ===================  ==========================================  ==========  ==============================================  ==========================

An E1 channel-band holds 915 gated flops and an E5 band 674, so 9,052 of a
tile's 10,643 flops are gated. The rate of ``u_gate_index`` is bounded by
the sum of the carrier-wrap and code-carry rates. The slot pipeline, the
arming and dump flags and the angle register load in nearly every cycle and
stay on the free clock, as do the synchronizers and the tile's port
registers.

12.1 Trees through the gates
----------------------------

A group's flops spread over up to 1.5 mm of the tile, because each band's
dump registers stand near the tile's dump multiplexer and its oscillators
near the broadcast. One gate driving such a group took up to 1.2 ns to its
flops, so the clock stage clones each gate for every cluster of up to four
leaves within 150 um. A clone has the gate's enable and ``scan_en`` and
stands where a middle buffer of the tree would, so it drives leaf buffers
only. Each leaf drives at most eight flops within a 60 um square and is an
``sg13g2_buf_2``. The sign-off's equivalence checks prove every clone as an
enable of its flops.

The clock port's net is split into a branch to the gates and a branch to
the free flops, and each gets a tree of its own. The earlier branch is
padded at its root until the two branches' flops have the same mean
arrival, and leaves whose flops come 0.15 ns or more early are padded
toward a target 0.1 ns after the mean. A pad below a gate runs only when
the gate opens.

12.2 Gates of the top
---------------------

The top gates its loop pipeline stages, the ambiguity fixer's step
registers and the register file, in 52 gates over 3,167 of its flops. They
are listed by unit below, with rates measured over the same window as the
tile's. The loop state's window read registers, which arrived within
0.2 ns of the insertion limit in release 1.0, the synchronizers, the
crossings and every port register stay on free branches.

.. table:: Gated groups of the top

   ============================  =====  ===================================  ======  ==========================================  ============
   Unit                          Gates  Groups                               Flops   Enable                                      Rate
   ============================  =====  ===================================  ======  ==========================================  ============
   ``loop_sched``                1      Slot flags                           36      Grid wrap, or a formed first answer         0.190
   ``loop_sched``                6      Prompt and phase words by band,      429     Beat half and band                          0.075 each
                                        first and second half of a beat
   ``loop_disc``                 2      Stage and divider tags               80      An item or a step of the stage or divider   0.244, 0.242
   ``loop_disc``                 2      Sign stage, delta                    41      Divider done, sign valid                    0.221, 0.220
   ``loop_filter``               2      First and second stage               255     Phase valid, first valid                    0.223
   ``loop_filter``               6      Partial sums by parity and band      192     First of the second stage, parity, band     0.037 each
   ``loop_filter``               4      Aid operand, base, term, word        302     Aid start, base valid, delta and term       0.074 to
                                                                                     valid                                       0.220
   ``loop_constant_multiplier``  3      Operands                             104     Start                                       0.074, 0.075
   ``loop_constant_multiplier``  5      Partial and final results            168     Sum valid at the result's step              0.073 to
                                                                                                                                 0.075
   ``amb_fix``                   1      Job summary                          190     Job valid                                   0.075
   ``amb_fix``                   11     Step registers                       698     The step's tick, or its ticks               0.074 to
                                                                                                                                 0.224
   ``amb_fix``                   3      Lane outputs                         153     Ticks 12 to 14 of the lane                  0.074
   ``amb_fix``                   2      Hold and record                      294     Ticks 17 and 22                             0.074
   ``reg_file``                  4      Access, control, counters, read      225     Access valid, a control write, a counter    0
                                                                                     step, a read
   ============================  =====  ===================================  ======  ==========================================  ============

The slot flags, both tags, the control fields, the counters and the read
word have an asynchronous reset, and their gates take the reset into the
enable. The delta stage's flags keep their reset on the free clock, and its
gate serves only the 16 unreset delta flops, so that a reset does not load
them where release 1.0 held them.

12.3 Top tree
-------------

The top builds its gates' subtrees as the tile does, and splits the core
root net into a gated and a free branch. The four tile clock pins stay on
the root net, and each gets a chain of ``sg13g2_buf_16`` at a 600 um pitch
from the root buffer. The four root muxes stand at the centre of the tile
clock pins, 1.8 mm from each, because the tiles' insertion (2.06 ns in the
slow view, release 1.0's 1.65 ns) makes the tile chains the block's
longest clock paths. The tiles are padded to the latest of them, and the
registers, ahead of both split buffers, until their latest meets the
tiles' latest flop. A register pad that takes the registers more than
0.05 ns past the tiles' latest flop is taken out again and ends the
padding, because the tiles would then be padded after the registers and
the top's latest register would pass 4.988 ns. Release 1.0 met the two
levels by their means, which left the top's latest register after the
tiles' latest flop.

The registers and gates in the band of each SRAM pair form a branch of
their own, because the SRAMs block Metal1 to Metal4 and a tree net from
outside the stack would run round an SRAM. The branch is split in the
strip beside its band, at the band's end nearer the root, and a chain of
``sg13g2_buf_16`` along the strip feeds the bands of a stack one after the
other. Every branch is padded ahead of its split until its flops' mean is
within 0.05 ns of the latest branch's mean. The clock pins of the SRAMs
that face a band take one ``sg13g2_buf_8`` of their own, which stands
beside a driver of that band's branch (a pad or chain buffer in the strip,
the split, or a buffer of the band's tree) and drives them along the band.
The driver is the one whose arrival plus 0.15 ns is nearest the mean less
the lead, with 0.3 ns counted for each millimetre between it and the pins.
Every other early pin hangs on the tree net nearest its target in the same
way.

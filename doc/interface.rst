.. ===========================================================================
.. interface.rst: ports, registers and records of Braunite-TRK
.. ===========================================================================

==================================
Braunite-TRK interface description
==================================

1 Top ports
===========

The block ``trk_top`` has the ports below. Every port belongs to one
interface, and each interface has one edge of the die. Bus bit 0 is the
least significant bit.

.. table:: Top ports

   ====================  ====  =====  ==========  ==========================================
   Port                  Dir   Width  Clock       Function
   ====================  ====  =====  ==========  ==========================================
   ``core_clk``          in    1                  Core clock, 122.76 MHz
   ``e1_clk``            in    1                  E1 sample clock, core/3, rising edges aligned
   ``e5_clk``            in    1                  E5 sample clock, core/2, rising edges aligned
   ``core_rst_n``        in    1      async       Core domain reset, active low
   ``e1_rst_n``          in    1      async       E1 sample domain reset, active low
   ``e5_rst_n``          in    1      async       E5 sample domain reset, active low
   ``e1_data``           in    8      ``e1_clk``  E1 sample, I in bits 7:4, Q in bits 3:0
   ``e1_valid``          in    1      ``e1_clk``  ``e1_data`` holds a sample
   ``e5a_data``          in    8      ``e5_clk``  E5a sample
   ``e5a_valid``         in    1      ``e5_clk``  ``e5a_data`` holds a sample
   ``e5b_data``          in    8      ``e5_clk``  E5b sample
   ``e5b_valid``         in    1      ``e5_clk``  ``e5b_data`` holds a sample
   ``dump_data``         out   64     core_clk    Prompt word (section 4)
   ``dump_valid``        out   1      core_clk    ``dump_data`` and ``dump_tag`` hold a word
   ``dump_tag``          out   6      core_clk    {tile, slot, band}, two bits each
   ``apb_pclk``          in    1                  APB clock, 50 MHz, asynchronous
   ``apb_presetn``       in    1      async       APB domain reset, active low
   ``apb_paddr``         in    16     apb_pclk    Byte address
   ``apb_psel``          in    1      apb_pclk    APB3 select
   ``apb_penable``       in    1      apb_pclk    APB3 enable
   ``apb_pwrite``        in    1      apb_pclk    1 for a write
   ``apb_pwdata``        in    32     apb_pclk    Write data
   ``apb_prdata``        out   32     apb_pclk    Read data
   ``apb_pready``        out   1      apb_pclk    Transfer completes
   ``apb_pslverr``       out   1      apb_pclk    Transfer error
   ``scan_clk``          in    1                  Scan shift clock, 25 MHz
   ``scan_en``           in    1      scan_clk    Shift enable
   ``test_mode``         in    1      static      Selects ``scan_clk`` for every flop
   ``scan_in``           in    16     scan_clk    Chain inputs
   ``scan_out``          out   16     scan_clk    Chain outputs
   ====================  ====  =====  ==========  ==========================================

Samples are two's complement, 4 bits each for I and Q. A sample is taken at
every rising edge of its sample clock at which its valid is 1. Every edge of
a sample clock is a sample slot, whether or not it carries a sample, and the
numerically controlled oscillators advance once per slot.

The scan ports have no function in the RTL: ``scan_out`` is driven low there,
and the chains are stitched by the flow. In functional use ``test_mode`` and
``scan_en`` are held at 0. Each ``scan_out`` then shows the last flop of its
chain, which can be a data register without a reset, so its value is
undefined in the functional mode and it is not a control output.

2 Tile ports
============

The tile ``trk_tile`` has one clock, ``core_clk``, and one reset,
``core_rst_n``, which it synchronizes itself. Every tile output comes from a
register. Every tile input goes into a register before any logic, with one
exception: ``pmt_ready`` and ``dmp_ready`` select the next content of a tile
output register directly, and they come from registers in the top.

A slot is one of the four satellites of the tile (0 to 3). A band is E1 (0),
E5a (1) or E5b (2). The channel-band index is 3 x slot + band (0 to 11), and
the tag of a channel-band is {slot, band}.

.. table:: Tile ports

   =====================  ====  =====  =============================================================
   Port                   Dir   Width  Function
   =====================  ====  =====  =============================================================
   ``core_clk``           in    1      Core clock
   ``core_rst_n``         in    1      Core reset, asynchronous, active low
   ``smp_mode``           in    1      1: test-length integrations, ended by the ``*_end`` marks
   ``smp_e1_strobe``      in    1      One cycle per E1 slot
   ``smp_e1_first``       in    1      The slot is the origin of the E1 slot count
   ``smp_e1_valid``       in    1      The slot holds a sample
   ``smp_e1_end``         in    1      The slot ends a test-length E1 integration
   ``smp_e1_data``        in    8      E1 sample
   ``smp_e5_strobe``      in    1      One cycle per E5 slot
   ``smp_e5_first``       in    1      The slot is the origin of the E5 slot count
   ``smp_e5a_valid``      in    1      The slot holds an E5a sample
   ``smp_e5b_valid``      in    1      The slot holds an E5b sample
   ``smp_e5_end``         in    1      The slot ends a test-length E5 integration
   ``smp_e5_time``        in    16     E5 slot index modulo 61,380
   ``smp_e5a_data``       in    8      E5a sample
   ``smp_e5b_data``       in    8      E5b sample
   ``upd_valid``          in    1      One loop update
   ``upd_tag``            in    4      Channel-band tag {slot, band}
   ``upd_carr_freq``      in    32     New carrier frequency word
   ``upd_code_freq``      in    32     New code frequency word
   ``cfg_valid``          in    1      One register or code-memory access
   ``cfg_write``          in    1      1 for a write
   ``cfg_addr``           in    11     Word address in the tile's 8 KB window (byte address 12:2)
   ``cfg_wdata``          in    32     Write data
   ``cfg_ack``            out   1      The access is done; one pulse per access
   ``cfg_rdata``          out   32     Read data, valid with ``cfg_ack``
   ``pmt_valid``          out   1      A prompt word is offered
   ``pmt_data``           out   64     Prompt word (section 4)
   ``pmt_tag``            out   4      Tag of the word
   ``pmt_ready``          in    1      The offered word was taken at the last edge
   ``dmp_pending``        out   12     Per channel-band: a full dump waits
   ``dmp_half``           out   4      Per slot: its E5 channel-bands take a later count than its last E1 dump
   ``dmp_ready``          in    1      Request the full dumps of slot ``dmp_sel``
   ``dmp_sel``            in    2      Slot of the request
   ``dmp_valid``          out   1      A dump beat
   ``dmp_data``           out   128    Beat data (section 5)
   ``dmp_tag``            out   4      Tag of the beat; band 3 marks an empty answer or an empty second beat
   ``dmp_last``           out   1      Last beat of the answer to a request
   ``dmp_overrun``        out   1      One cycle each time a dump was overwritten before it was read
   ``scan_en``            in    1      Scan shift enable
   ``test_mode``          in    1      Test mode
   ``scan_in``            in    4      Chain inputs
   ``scan_out``           out   4      Chain outputs
   =====================  ====  =====  =============================================================

2.1 Handshakes
--------------

``pmt_``: the tile holds a word on ``pmt_data`` and ``pmt_tag`` with
``pmt_valid`` at 1 until it sees ``pmt_ready`` at 1. ``pmt_ready`` is a
one-cycle pulse from a top register, asserted in the cycle after the edge at
which the top took the word. The tile then offers its next word, or drops
``pmt_valid``, at the following edge. The top never takes a tile's word in
the cycle in which it asserts that tile's ``pmt_ready``. A tile therefore
delivers at most one word every two cycles.

``dmp_``: the top asserts ``dmp_ready`` for one cycle with ``dmp_sel``. The
tile answers with the dumps of that slot whose ``dmp_pending`` bit is set at
the request edge, E1 first, then E5a, then E5b, two beats each, on
consecutive cycles. An E5 dump whose count equals the count of the slot's E1
integration in progress is left out while that E1 channel-band is
integrating, because it belongs to the E1 dump still to come, and it stays
pending. That count moves on at the edge at which the E1 dump becomes
pending. The first beat leaves at the second edge after the request edge.
``dmp_last`` marks the last beat. If no dump of the slot is in the answer,
the answer is one beat with band 3 and ``dmp_last`` at 1. A dump's pending
bit clears when its second beat leaves. The top makes no new request before
the last beat of the previous answer.

A channel-band's dump registers load at two edges at the end of an
integration (section 3.6 of the specification), and its pending bit is 0 in
the two cycles between. If the pending bit of a band in the answer is 0 in
any cycle after the request edge, up to the edge at which its second beat
leaves, the second beat is sent with band 3 in the tag and zero data, and
the new dump stays pending for the next request. The top ignores the first
beat of such a band, and an answer whose E1 band is emptied forms no job.
An answer therefore never joins fields of two integrations.

``dmp_half`` of a slot is 1 while its E5 channel-bands take a later count
than the slot's last E1 dump: from the edge at which the E1 integration after
that dump is half done, or at which the E1 channel-band stops integrating,
to the edge after the next E1 integration end. It is 1 in reset. The flag
and the pending bits are registered at the same edge after the channel-band
event, so an E5 pending bit that rises with the flag carries the later
count.

``cfg_``: the top issues one access and waits for ``cfg_ack`` before the
next one to the same tile. Code-memory accesses wait for free SRAM cycles,
since the E1 code fetch has priority. A register access is answered in the
third cycle: the channel-band registers its read word at the first edge, and
the tile's band mux at the second.

``upd_``: an update is applied at the next edge to the channel-band that
``upd_tag`` names, if that channel-band is enabled. An update to a disabled
channel-band is dropped.

3 Registers
===========

The APB3 slave decodes byte addresses. Reads and writes are 32 bits wide and
``apb_paddr[1:0]`` is ignored. An access to an address outside the map below
completes with PSLVERR at 1, a read then returns 0, and a write changes
nothing.

.. table:: Address map

   =================  =====================================================
   Range              Target
   =================  =====================================================
   0x0000 - 0x00FF    Global registers (section 3.1)
   0x2000 - 0x3FFF    Loop state window (section 3.2)
   0x4000 - 0x5FFF    Tile 0 window (section 3.3)
   0x6000 - 0x7FFF    Tile 1 window
   0x8000 - 0x9FFF    Tile 2 window
   0xA000 - 0xBFFF    Tile 3 window
   0xC000 - 0xDFFF    All tiles, writes only; a read completes with PSLVERR
   =================  =====================================================

Every other address is outside the map, including the unlisted offsets of
the global registers, channel-band register numbers 13 to 15 and
channel-band register addresses with byte address bits 11:10 set. Register
bits that no field uses read as 0 and ignore writes.

Every write is posted: the APB transfer completes in its access phase while
the posted-write queue has room, and the write takes effect in the core
domain in order. Reads of the core domain add wait states until the answer
returns. Reads of ``QUEUE_LO`` and ``QUEUE_HI`` never wait. Every read of
the core domain returns after all earlier posted writes have taken effect.
A transfer that begins within four ``apb_pclk`` cycles of the end of an APB
reset can wait until the slave's reset synchronizers have settled (three
wait states for the first write).

A posted write to a register takes effect at most 9 core cycles after the
end of its APB transfer, or at most 27 core cycles after the write posted
before it took effect, whichever is later. A write to the loop state window
or to a code memory can take two cycles more, and it also waits for a free
SRAM cycle.

While the core domain is in reset, every transfer to the core domain
completes with PSLVERR at 1 and is not posted. A read of the core domain
that a core reset meets returns the register's value with PSLVERR at 0 if
the core domain answered before the reset, and otherwise completes with
PSLVERR at 1 and data 0. ``QUEUE_LO`` and
``QUEUE_HI`` then read as an empty queue.

3.1 Global registers
--------------------

.. table:: Global registers

   ======  ==================  ====  ====================================================================
   Offset  Name                Type  Fields
   ======  ==================  ====  ====================================================================
   0x00    ``ID``              RO    0x4252_4E54
   0x04    ``CTRL``            RW    [0] TEST_INT: test-length integrations; [1] FIX_EN: combiner on
   0x08    ``SAT_ENABLE``      RW    [15:0] loop enable per satellite
   0x0C    ``SAT_BUSY``        RO    [15:0] a fetch or a job of the satellite is in progress
   0x10    ``STATUS``          W1C   [0] job overrun, [1] queue drop, [2] dump overrun (sticky)
   0x14    ``QUEUE_DROPS``     RO    [15:0] records dropped on a full queue, saturating
   0x18    ``DUMP_OVERRUNS``   RO    [15:0] dumps overwritten before they were read, saturating
   0x1C    ``JOB_OVERRUNS``    RO    [15:0] jobs that found their satellite's previous job still stored
   0x20    ``GAIN_E1``         RW    [4:0] KP, [12:8] KI, [20:16] KF (E1 carrier loop shifts)
   0x24    ``GAIN_E5``         RW    [4:0] KP, [12:8] KI (E5a and E5b carrier loop shifts)
   0x28    ``GAIN_CODE``       RW    [4:0] KC (code loop shift), [12:8] KS (steering shift)
   0x2C    ``LOCK``            RW    [15:0] phase threshold (2^-16 cycle), [23:16] lock count
   0x30    ``FIX``             RW    [4:0] M (average shift), [15:8] L (settle count),
                                     [31:16] fraction threshold (2^-16 cycle)
   0x40    ``QUEUE_LO``        RO    Bits 31:0 of the head record; the read removes the record
   0x44    ``QUEUE_HI``        RO    Bits 63:32 of the record that the last ``QUEUE_LO`` read removed
   0x48    ``QUEUE_LEVEL``     RO    [9:0] records in the queue
   ======  ==================  ====  ====================================================================

All RW registers reset to 0, except that a shift field of 0 is used as
written. A shift field of 31 turns its term off. A write to a read-only
register completes without PSLVERR and changes nothing.

A read of ``QUEUE_LO`` on an empty queue returns 0 with PSLVERR at 1 and
leaves ``QUEUE_HI`` unchanged. ``QUEUE_HI`` holds its value until the next
read of ``QUEUE_LO`` removes a record, so a reset of the core domain between
the two reads cannot join two records. An APB reset clears ``QUEUE_HI``
to 0.

3.2 Loop state window
---------------------

The four 256x64 state banks are readable and writable through the window.
Byte address bits 12:11 select the bank, bits 10:3 the row and bit 2 the
half (0 for bits 31:0). Software writes the initial state of a satellite and
its secondary codes here before setting its ``SAT_ENABLE`` bit. A window
access waits for a cycle in which the loop pipeline does not use the bank.
The two halves of a row are separate accesses, so a row read while its
satellite's jobs run can hold halves written by two jobs. The row layout is
given in the specification, section 5.4.

3.3 Tile window
---------------

In a tile window, byte address bit 12 selects the code memory (0) or the
channel-band registers (1).

Code memory: byte address bits 11:3 select the row, and bit 2 the half.
Row {slot, code, word} holds chips 64 x word to 64 x word + 63 of code 0
(E1-B) or 1 (E1-C) of the slot, chip 64 x word + j in bit j. Chip value 0
stands for +1 and 1 for -1. Chips 4,092 to 4,095 of each code are unused.

Channel-band registers: byte address bits 9:6 give the channel-band index
(0 to 11) and bits 5:2 the register. An index of 12 to 15 is outside the
map.

.. table:: Channel-band registers

   ===  ===================  ====  ==================================================================
   No.  Name                 Type  Fields
   ===  ===================  ====  ==================================================================
   0    ``CB_CTRL``          RW    [0] ENABLE
   1    ``CARR_FREQ``        RW    Carrier frequency word, signed, 2^-32 cycle per slot
   2    ``CARR_OFFSET``      RW    Carrier offset word, signed, 2^-32 cycle per slot
   3    ``CARR_PHASE``       RW    Carrier phase fraction, 2^-32 cycle
   4    ``CARR_CYCLES``      RW    [23:0] carrier cycle count
   5    ``CODE_FREQ``        RW    Code frequency word, unsigned, 2^-32 chip per slot
   6    ``CODE_PHASE``       RW    Code phase fraction, 2^-32 chip
   7    ``CODE_CHIP``        RW    [13:0] chip index
   8    ``LFSR_STATE``       RW    E5 bands: [13:0] register 1, [29:16] register 2 at the current chip
   9    ``LFSR_START``       RW    E5 bands: [13:0] register 1, [29:16] register 2 at chip 0
   10   ``COUNT``            RW    E1 bands: [15:0] count of the next integration. While the
                                   channel-band runs, a read returns the count of the
                                   integration in progress.
   11   ``SEC_INDEX``        RW    [6:0] secondary chip index of the current code period
   12   ``CB_STATUS``        RO    [0] integrating, [1] dump pending, [2] overrun since enable,
                                   [31:16] count of the integration in progress
   ===  ===================  ====  ==================================================================

Registers 3, 4, 6 to 8, 10 and 11 hold the oscillator state itself. Software
writes them while ENABLE is 0, and a write while ENABLE is 1 is ignored. A
read returns the current state. ``LFSR_STATE`` must equal ``LFSR_START``
advanced to ``CODE_CHIP``. On E1 channel-bands registers 8 and 9, and on E5
channel-bands register 10, read 0 and ignore writes.

``CARR_FREQ`` and ``CODE_FREQ`` are also written by loop updates. When a
register write and a loop update reach the same channel-band at the same
edge, the register write takes effect and the whole update is dropped. A
read returns the word in use. Writes to ``CARR_FREQ``, ``CARR_OFFSET`` and
``CODE_FREQ`` take effect at the next slot.

Writing ENABLE from 0 to 1 arms the channel-band, which starts from its
state registers as the specification describes (section 3.4). Writing
ENABLE to 0 stops the channel-band at once, and a pending dump stays
readable. Arming the channel-band again leaves the dump pending until it is
taken or replaced. A register access is acknowledged in the third cycle
after it enters the tile. A code-memory access waits for a cycle in which
the E1 code fetch leaves the SRAM free.

4 Prompt words
==============

The east dump bus carries one prompt word for each integration of each
enabled channel-band.

.. table:: Prompt word on ``dump_data``

   =======  =====  =======================================================================
   Bits     Width  Content
   =======  =====  =======================================================================
   63:44    20     Prompt I (E1: pilot E1-C prompt), signed
   43:24    20     Prompt Q, signed
   23:8     16     Integration count
   7:0      8      Wait: core cycles by which the word left later than it would have
                   without contention, saturating
   =======  =====  =======================================================================

``dump_tag`` is {tile, slot, band}. The satellite number is 4 x tile + slot.

5 Full dumps
============

A full dump is two beats of 128 bits on ``dmp_data``.

.. table:: Beat 0

   =======  =====  ==============================
   Bits     Width  Content
   =======  =====  ==============================
   127:108  20     Prompt I
   107:88   20     Prompt Q
   87:68    20     Early I
   67:48    20     Early Q
   47:28    20     Late I
   27:8     20     Late Q
   7:0      8      0
   =======  =====  ==============================

.. table:: Beat 1

   =======  =====  ==============================================================
   Bits     Width  Content
   =======  =====  ==============================================================
   127:112  16     Integration count
   111:88   24     Carrier cycles at the last sample
   87:72    16     Carrier phase fraction at the last sample, bits 31:16
   71:58    14     Code chip index at the last sample
   57:42    16     Code phase fraction at the last sample, bits 31:16
   41:35    7      Secondary chip index at the last sample
   34:15    20     E1: data prompt I (E1-B); E5a and E5b: bits 34:19 hold the E5
                   slot index of the last sample, bits 18:15 are 0
   14:0     15     0
   =======  =====  ==============================================================

6 Measurement records
=====================

Each completed satellite job writes one 64-bit record into the measurement
queue. A record is dropped and counted when the queue holds 512 records.

.. table:: Measurement record

   =====  =====  ======================================================================
   Bits   Width  Content
   =====  =====  ======================================================================
   63:60  4      Satellite
   59:44  16     Integration count of the job
   43:41  3      Bands in the job (bit 41 E1, 42 E5a, 43 E5b)
   40:38  3      Bands locked after the job (bit 38 E1, 39 E5a, 40 E5b)
   37:35  3      Fixed: bit 35 extra-wide lane, 36 wide lane, 37 narrow lane
   34     1      Sign of the E1 data prompt (1 for negative)
   33:32  2      Kind: 0 none fixed, 1 extra-wide lane, 2 wide lane, 3 narrow lane
   31:0   32     Kind 0: E1 carrier cycles; kind 1: N_EWL; kind 2: N_WL; kind 3: N_E1;
                 each a 24-bit two's complement value, sign-extended
   =====  =====  ======================================================================

#!/usr/bin/env python3
# ===========================================================================
# trk_model.py: bit-exact reference model of Braunite-TRK
# ===========================================================================

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

E1, E5A, E5B = 0, 1, 2
BANDS = (E1, E5A, E5B)
BAND_NAMES = ("E1", "E5a", "E5b")

CORE_PER_SLOT = {E1: 3, E5A: 2, E5B: 2}
TEST_SLOTS = {E1: 64, E5A: 96, E5B: 96}
WINDOW_CORE = 192
CODE_CHIPS = {E1: 4092, E5A: 10230, E5B: 10230}
EPOCH_CHIPS = {E1: 1023, E5A: 10230, E5B: 10230}
SEC_CHIPS = {E1: 25, E5A: 100, E5B: 100}
TAP_SPACING = {E1: 1 << 30, E5A: 1 << 31, E5B: 1 << 31}
E5_TIME_MODULO = 61380
CARRIER_RATIO = {E1: 154, E5A: 115, E5B: 118}

MASK32 = (1 << 32) - 1
ACC_MAX = (1 << 19) - 1
ACC_MIN = -(1 << 19)

WIPE_COS = np.array([7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1, 1, 4, 6, 7], dtype=np.int64)
WIPE_SIN = np.array([1, 4, 6, 7, 7, 6, 4, 1, -1, -4, -6, -7, -7, -6, -4, -1], dtype=np.int64)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

FEEDBACK = {
    E5A: ((1, 6, 8, 14), (4, 5, 7, 8, 12, 14)),
    E5B: ((4, 11, 13, 14), (1, 5, 6, 9, 10, 14)),
}

AID_E5A = 8352294
AID_E5B = 8570180
AID_CODE_E1 = 10894
AID_CODE_E5 = 72629
NARROW_RATIO = 1059975903

# Tap rows of an accumulator block
PROMPT_I, PROMPT_Q, EARLY_I, EARLY_Q, LATE_I, LATE_Q, DATA_I = range(7)


# ---------------------------------------------------------------------------
# Fixed-point helpers
# ---------------------------------------------------------------------------

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sar(value, shift):
    return 0 if shift == 31 else value >> shift


def saturate(value, low, high):
    return low if value < low else high if value > high else value


# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------

def lfsr_step(state, stages):
    feedback = 0
    for stage in stages:
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) | feedback) & 0x3FFF


def lfsr_after(band, start, steps):
    r1, r2 = start
    taps1, taps2 = FEEDBACK[band]
    for _ in range(steps):
        r1 = lfsr_step(r1, taps1)
        r2 = lfsr_step(r2, taps2)
    return r1, r2


def e5_code(band, start):
    r1, r2 = start
    taps1, taps2 = FEEDBACK[band]
    chips = np.zeros(CODE_CHIPS[band], dtype=np.int64)
    for index in range(CODE_CHIPS[band]):
        chips[index] = ((r1 >> 13) ^ (r2 >> 13)) & 1
        r1 = lfsr_step(r1, taps1)
        r2 = lfsr_step(r2, taps2)
    return chips


def code_rows(data_chips, pilot_chips):
    """Return the 128 rows {code, word} of one slot as 64-bit integers."""
    rows = []
    for chips in (data_chips, pilot_chips):
        padded = np.zeros(4096, dtype=np.int64)
        padded[:4092] = chips
        for word in range(64):
            value = 0
            for bit in range(64):
                value |= int(padded[64 * word + bit]) << bit
            rows.append(value)
    return rows


def memory_code(rows, slot, code):
    base = 128 * slot + 64 * code
    chips = np.zeros(4092, dtype=np.int64)
    for word in range(64):
        value = rows[base + word]
        for bit in range(64):
            chip = 64 * word + bit
            if chip < 4092:
                chips[chip] = (value >> bit) & 1
    return chips


# ---------------------------------------------------------------------------
# Channel-band configuration
# ---------------------------------------------------------------------------

class BandConfig:
    """Register values of one channel-band, as software writes them."""

    def __init__(self, tile, slot, band, **registers):
        self.tile = tile
        self.slot = slot
        self.band = band
        self.carr_freq = 0
        self.carr_offset = 0
        self.carr_phase = 0
        self.carr_cycles = 0
        self.code_freq = 0
        self.code_phase = 0
        self.code_chip = 0
        self.lfsr_state = (0, 0)
        self.lfsr_start = (0, 0)
        self.count = 0
        self.sec_index = 0
        self.arm_slot = None
        for name, value in registers.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)

    @property
    def index(self):
        return 3 * self.slot + self.band

    @property
    def tag(self):
        return (self.tile << 4) | (self.slot << 2) | self.band

    @property
    def satellite(self):
        return 4 * self.tile + self.slot

    def register_writes(self):
        """Channel-band register writes as (register number, data), ENABLE last."""
        writes = [
            (1, self.carr_freq & MASK32),
            (2, self.carr_offset & MASK32),
            (3, self.carr_phase & MASK32),
            (4, self.carr_cycles & 0xFFFFFF),
            (5, self.code_freq & MASK32),
            (6, self.code_phase & MASK32),
            (7, self.code_chip & 0x3FFF),
        ]
        if self.band == E1:
            writes.append((10, self.count & 0xFFFF))
        else:
            writes.append((8, self.lfsr_state[0] | (self.lfsr_state[1] << 16)))
            writes.append((9, self.lfsr_start[0] | (self.lfsr_start[1] << 16)))
        writes.append((11, self.sec_index & 0x7F))
        writes.append((0, 1))
        return writes


# ---------------------------------------------------------------------------
# Sample streams
# ---------------------------------------------------------------------------

class Stream:
    """One sample stream: I and Q as signed 4-bit values and a valid flag."""

    def __init__(self, i_values, q_values, valid):
        self.i = np.asarray(i_values, dtype=np.int64)
        self.q = np.asarray(q_values, dtype=np.int64)
        self.valid = np.asarray(valid, dtype=np.int64)

    def __len__(self):
        return len(self.valid)

    def window(self, first, count):
        """Samples of slots first to first + count - 1, zero beyond the end."""
        i_values = np.zeros(count, dtype=np.int64)
        q_values = np.zeros(count, dtype=np.int64)
        valid = np.zeros(count, dtype=np.int64)
        last = min(first + count, len(self))
        if last > first:
            i_values[:last - first] = self.i[first:last]
            q_values[:last - first] = self.q[first:last]
            valid[:last - first] = self.valid[first:last]
        return i_values, q_values, valid

    def hex_lines(self):
        lines = []
        for i_value, q_value, valid in zip(self.i, self.q, self.valid):
            word = (int(valid) << 8) | ((int(i_value) & 15) << 4) | (int(q_value) & 15)
            lines.append("%03X" % word)
        return lines


def empty_stream():
    return Stream([0], [0], [0])


# ---------------------------------------------------------------------------
# Dumps
# ---------------------------------------------------------------------------

class Dump:
    """Dump registers of one integration: taps and phase snapshots."""

    __slots__ = ("config", "taps", "count", "cycles", "phase16", "chip",
                 "code16", "secondary", "e5_time", "last_slot")

    def prompt_word(self):
        return ((self.config.tag << 56)
                | ((self.taps[PROMPT_I] & 0xFFFFF) << 36)
                | ((self.taps[PROMPT_Q] & 0xFFFFF) << 16)
                | (self.count & 0xFFFF))

    def carrier_phase(self):
        """Carrier phase as a 24.16 value."""
        return wrap((self.cycles << 16) | self.phase16, 40)

    def code_phase(self):
        """Code phase as a 24.16 value in chips."""
        return (self.chip << 16) | self.code16


# ---------------------------------------------------------------------------
# Tile datapath
# ---------------------------------------------------------------------------

class BandGroup:
    """All loaded channel-bands of one band kind, advanced together."""

    def __init__(self, band, configs, memories, test_mode):
        self.band = band
        self.configs = configs
        count = len(configs)
        length = CODE_CHIPS[band]
        self.length = length
        self.span = length << 32
        self.pilot = np.zeros((count, length), dtype=np.int64)
        self.data = np.zeros((count, length), dtype=np.int64)
        for member, config in enumerate(configs):
            if band == E1:
                rows = memories[config.tile]
                self.data[member] = memory_code(rows, config.slot, 0)
                self.pilot[member] = memory_code(rows, config.slot, 1)
            else:
                expected = lfsr_after(band, config.lfsr_start, config.code_chip)
                if expected != tuple(config.lfsr_state):
                    raise ValueError("LFSR_STATE is not LFSR_START advanced to CODE_CHIP")
                self.pilot[member] = e5_code(band, config.lfsr_start)

        self.phase = np.array([c.carr_phase & MASK32 for c in configs], dtype=np.int64)
        self.cycles = np.array([wrap(c.carr_cycles, 24) for c in configs], dtype=np.int64)
        self.omega = np.zeros(count, dtype=np.int64)
        self.carr_freq = np.array([wrap(c.carr_freq, 32) for c in configs], dtype=np.int64)
        self.offset = np.array([wrap(c.carr_offset, 32) for c in configs], dtype=np.int64)
        self.code_pos = np.array([(c.code_chip << 32) | (c.code_phase & MASK32)
                                  for c in configs], dtype=np.int64)
        self.code_freq = np.array([c.code_freq & MASK32 for c in configs], dtype=np.int64)
        self.secondary = np.array([c.sec_index for c in configs], dtype=np.int64)
        self.count = np.array([c.count & 0xFFFF for c in configs], dtype=np.int64)
        self.acc = np.zeros((count, 7), dtype=np.int64)
        self.loaded = np.zeros(count, dtype=bool)
        self.load_slot = np.zeros(count, dtype=np.int64)
        for member, config in enumerate(configs):
            if config.arm_slot is None:
                self.load_slot[member] = 0
            elif not test_mode:
                self.load_slot[member] = config.arm_slot + 17
            else:
                slots = TEST_SLOTS[band]
                boundary = config.arm_slot + 16
                boundary += (slots - 1 - boundary) % slots
                self.load_slot[member] = boundary + 1
        if any(c.code_chip >= length for c in configs):
            raise ValueError("CODE_CHIP out of range")


class Datapath:
    """Channel-bands of all four tiles, advanced one 192-cycle window at a time."""

    def __init__(self, configs, memories, streams, test_mode=True):
        self.test_mode = test_mode
        self.streams = streams
        self.configs = list(configs)
        self.groups = {}
        for band in BANDS:
            members = [c for c in configs if c.band == band]
            if members:
                self.groups[band] = BandGroup(band, members, memories, test_mode)
        e1_valid = streams[E1].valid
        e5_valid = np.zeros(max(len(streams[E5A]), len(streams[E5B])), dtype=np.int64)
        e5_valid[:len(streams[E5A])] |= streams[E5A].valid
        e5_valid[:len(streams[E5B])] |= streams[E5B].valid
        for band, valid in ((E1, e1_valid), (E5A, e5_valid)):
            if band in self.groups or (band == E5A and E5B in self.groups):
                if not valid[0]:
                    raise ValueError("the model takes slot 0 of every used stream as its origin")
        self.window_index = 0
        # In-progress count history of E1 channel-bands, keyed by (tile, slot)
        self.e1_history = {}
        if E1 in self.groups:
            group = self.groups[E1]
            for member, config in enumerate(group.configs):
                self.e1_history[(config.tile, config.slot)] = {
                    "ends": [], "load": int(group.load_slot[member]),
                    "count": config.count & 0xFFFF, "chips": [],
                }

    # -- word changes from the loop -------------------------------------------------

    def run_window(self, changes=None):
        """Advance every band by one window and return the dumps it completed.

        changes maps a band to a list of (slot, member, carrier word, code word),
        applied from that slot on.
        """
        changes = changes or {}
        window = self.window_index
        dumps = []
        for band in BANDS:
            if band not in self.groups:
                continue
            group = self.groups[band]
            slots = TEST_SLOTS[band]
            first = window * slots
            band_changes = sorted(changes.get(band, []), key=lambda item: item[0])
            cuts = sorted({slot for slot, _, _, _ in band_changes if first < slot < first + slots})
            edges = [first] + cuts + [first + slots]
            pending = list(band_changes)
            for start, stop in zip(edges[:-1], edges[1:]):
                still = []
                for slot, member, carrier_word, code_word in pending:
                    if slot <= start:
                        group.carr_freq[member] = wrap(carrier_word, 32)
                        group.code_freq[member] = code_word & MASK32
                    else:
                        still.append((slot, member, carrier_word, code_word))
                pending = still
                dumps.extend(self._segment(group, start, stop))
        self.window_index += 1
        return dumps

    # -- one segment of constant words ------------------------------------------------

    def _segment(self, group, start, stop):
        band = group.band
        slots = stop - start
        step = np.arange(slots + 1, dtype=np.int64)
        stream = self.streams[band]
        i_values, q_values, valid = stream.window(start, slots)

        # Start members whose first slot is here
        for member in np.nonzero(~group.loaded)[0]:
            if start <= group.load_slot[member] < stop and group.load_slot[member] != start:
                raise NotImplementedError("a start must fall on a window start")
            if group.load_slot[member] == start:
                group.loaded[member] = True
        live = group.loaded

        # Carrier and offset phases
        phase_total = group.phase[:, None] + group.carr_freq[:, None] * step
        phase = phase_total & MASK32
        carry = phase_total >> 32
        omega = (group.omega[:, None] + group.offset[:, None] * step) & MASK32
        angle = ((phase[:, :slots] + omega[:, :slots]) & MASK32) >> 28
        cos = WIPE_COS[angle]
        sin = WIPE_SIN[angle]
        wiped_i = (i_values * cos + q_values * sin) * valid
        wiped_q = (q_values * cos - i_values * sin) * valid

        # Code phase and taps
        code_total = group.code_pos[:, None] + group.code_freq[:, None] * step
        spacing = TAP_SPACING[band]
        members = np.arange(len(group.configs))[:, None]
        contributions = np.zeros((len(group.configs), slots, 7), dtype=np.int64)
        for offset, row in ((0, PROMPT_I), (spacing, EARLY_I), (-spacing, LATE_I)):
            tap = (code_total[:, :slots] + offset) % group.span
            index = tap >> 32
            replica = 1 - 2 * group.pilot[members, index]
            if band == E1:
                subcarrier = 1 - 2 * ((tap >> 31) & 1)
                replica = replica * subcarrier
            contributions[:, :, row] = wiped_i * replica
            contributions[:, :, row + 1] = wiped_q * replica
            if band == E1 and offset == 0:
                data_replica = (1 - 2 * group.data[members, index]) * subcarrier
                contributions[:, :, DATA_I] = wiped_i * data_replica

        # Integration ends
        if self.test_mode:
            slot_index = start + step[:slots]
            ends = np.broadcast_to((slot_index % TEST_SLOTS[band]) == TEST_SLOTS[band] - 1,
                                   (len(group.configs), slots))
        else:
            epoch = EPOCH_CHIPS[band] << 32
            ends = (code_total[:, 1:] // epoch) > (code_total[:, :slots] // epoch)

        dumps = []
        for member in np.nonzero(live)[0]:
            config = group.configs[member]
            end_steps = np.nonzero(ends[member])[0]
            piece_start = 0
            for end in end_steps:
                taps = self._accumulate(group.acc[member], contributions[member, piece_start:end + 1])
                group.acc[member] = 0
                dump = Dump()
                dump.config = config
                dump.taps = [int(v) for v in taps]
                dump.cycles = wrap(int(group.cycles[member] + carry[member, end]), 24)
                dump.phase16 = int(phase[member, end]) >> 16
                position = int(code_total[member, end])
                dump.chip = (position >> 32) % group.length
                dump.code16 = (position & MASK32) >> 16
                dump.secondary = int((group.secondary[member] + position // group.span) % SEC_CHIPS[band])
                dump.last_slot = start + int(end)
                dump.e5_time = dump.last_slot % E5_TIME_MODULO
                if band == E1:
                    dump.count = int(group.count[member])
                    group.count[member] = (group.count[member] + 1) & 0xFFFF
                    self.e1_history[(config.tile, config.slot)]["ends"].append(dump.last_slot)
                else:
                    dump.count = self._e5_count(config, dump.last_slot)
                dumps.append(dump)
                piece_start = end + 1
            group.acc[member] = self._accumulate(group.acc[member], contributions[member, piece_start:])

            if band == E1 and not self.test_mode:
                history = self.e1_history[(config.tile, config.slot)]
                history["chips"].append(((code_total[member, 1:] >> 32) % EPOCH_CHIPS[E1]).copy())

        # Advance state of loaded members
        group.phase = np.where(live, phase[:, slots], group.phase)
        group.cycles = np.where(live, ((group.cycles + carry[:, slots] + (1 << 23)) & 0xFFFFFF) - (1 << 23),
                                group.cycles)
        group.omega = np.where(live, omega[:, slots], group.omega)
        wraps = code_total[:, slots] // group.span
        group.secondary = np.where(live, (group.secondary + wraps) % SEC_CHIPS[band], group.secondary)
        group.code_pos = np.where(live, code_total[:, slots] % group.span, group.code_pos)
        return dumps

    @staticmethod
    def _accumulate(acc, contributions):
        totals = acc + np.cumsum(contributions, axis=0) if len(contributions) else acc[None, :]
        if totals.size and (totals.max() <= ACC_MAX and totals.min() >= ACC_MIN):
            return totals[-1].copy() if len(contributions) else acc.copy()
        result = [int(v) for v in acc]
        for row in contributions:
            for tap in range(7):
                result[tap] = saturate(result[tap] + int(row[tap]), ACC_MIN, ACC_MAX)
        return np.array(result, dtype=np.int64)

    # -- integration count of an E5 channel-band --------------------------------------

    def _e5_count(self, config, e5_slot):
        history = self.e1_history.get((config.tile, config.slot))
        if history is None:
            return 0
        # E1 slots whose core edge comes strictly before this E5 slot's edge
        e1_slot = (2 * e5_slot - 1) // 3
        if e1_slot < history["load"]:
            return 0
        ends = history["ends"]
        done_ends = sum(1 for slot in ends if slot <= e1_slot)
        in_progress = (history["count"] + done_ends) & 0xFFFF
        if self.test_mode:
            half = ((e1_slot + 1 - history["load"]) % TEST_SLOTS[E1]) >= TEST_SLOTS[E1] // 2
        else:
            chips = np.concatenate(history["chips"]) if history["chips"] else np.zeros(0, dtype=np.int64)
            offset = e1_slot - history["load"]
            half = chips[offset] >= 512
        return in_progress if half else (in_progress - 1) & 0xFFFF


# ---------------------------------------------------------------------------
# Discriminators
# ---------------------------------------------------------------------------

def cordic(prompt_i, prompt_q, diff_i, diff_q):
    """Return (phi, x, d): prompt phase, rotated prompt magnitude, E-L along prompt."""
    x, y, u, v = prompt_i, prompt_q, diff_i, diff_q
    z = 0
    if x < 0:
        x, y, u, v = -x, -y, -u, -v
        z = 1 << 15
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            u, v = u + (v >> i), v - (u >> i)
            z += angle
        else:
            x, y = x - (y >> i), y + (x >> i)
            u, v = u - (v >> i), v + (u >> i)
            z -= angle
        x, y, u, v = wrap(x, 24), wrap(y, 24), wrap(u, 24), wrap(v, 24)
    return wrap(z, 16), x, u


def code_ratio(d, x):
    if x == 0:
        return 0
    magnitude = (abs(d) << 15) // abs(x)
    value = magnitude if (d >= 0) == (x >= 0) else -magnitude
    return saturate(value, -32767, 32767)


# ---------------------------------------------------------------------------
# Loop state and registers
# ---------------------------------------------------------------------------

class LoopRegisters:
    """Global registers that the loop pipeline and the combiner use."""

    def __init__(self, kp1=31, ki1=31, kf=31, kp5=31, ki5=31, kc=31, ks=31,
                 lock_threshold=0, lock_count=0, fix_shift=0, fix_count=0,
                 fix_threshold=0, fix_enable=False):
        self.kp1, self.ki1, self.kf = kp1, ki1, kf
        self.kp5, self.ki5 = kp5, ki5
        self.kc, self.ks = kc, ks
        self.lock_threshold, self.lock_count = lock_threshold, lock_count
        self.fix_shift, self.fix_count, self.fix_threshold = fix_shift, fix_count, fix_threshold
        self.fix_enable = fix_enable

    def writes(self, test_mode):
        return [
            (0x04, (1 if test_mode else 0) | (2 if self.fix_enable else 0)),
            (0x20, self.kp1 | (self.ki1 << 8) | (self.kf << 16)),
            (0x24, self.kp5 | (self.ki5 << 8)),
            (0x28, self.kc | (self.ks << 8)),
            (0x2C, (self.lock_threshold & 0xFFFF) | (self.lock_count << 16)),
            (0x30, self.fix_shift | (self.fix_count << 8) | (self.fix_threshold << 16)),
        ]


class SatelliteState:
    """State rows of one satellite in the four loop banks."""

    def __init__(self, carrier_words, code_words, secondary_codes):
        # Bank 0: carrier rows
        self.freq = [wrap(w, 32) for w in carrier_words]
        self.phi_prev = [0, 0, 0]
        self.lock = [0, 0, 0]
        self.stored = [False, False, False]
        # Bank 1: code rows
        self.nominal = [w & MASK32 for w in code_words]
        self.code_int = [0, 0, 0]
        # Bank 2: secondary codes per band as chip lists
        self.secondary = secondary_codes
        # Bank 3: ambiguity rows
        self.average = [0, 0, 0]
        self.counts = [0, 0, 0]
        self.fixed = [False, False, False]
        self.started = [False, False, False]
        self.steer = 0

    def rows(self, satellite):
        """Initial state as (bank, row, 64-bit value)."""
        rows = []
        for band in BANDS:
            value = ((self.freq[band] & MASK32)
                     | ((self.phi_prev[band] & 0xFFFF) << 32)
                     | (self.lock[band] << 48)
                     | (int(self.stored[band]) << 56))
            rows.append((0, 16 * satellite + band, value))
        for band in BANDS:
            value = self.nominal[band] | ((self.code_int[band] & MASK32) << 32)
            rows.append((1, 16 * satellite + band, value))
        e1_bits = sum(chip << i for i, chip in enumerate(self.secondary[E1]))
        rows.append((2, 16 * satellite + 0, e1_bits))
        for band, row in ((E5A, 2), (E5B, 4)):
            bits = sum(chip << i for i, chip in enumerate(self.secondary[band]))
            rows.append((2, 16 * satellite + row, bits & ((1 << 64) - 1)))
            rows.append((2, 16 * satellite + row + 1, bits >> 64))
        for step in range(3):
            value = ((self.average[step] & ((1 << 40) - 1))
                     | (self.counts[step] << 40)
                     | (int(self.fixed[step]) << 48)
                     | (int(self.started[step]) << 49))
            if step == 1:
                value |= (self.steer & 0x3FFF) << 50
            rows.append((3, 16 * satellite + step, value))
        return rows


# ---------------------------------------------------------------------------
# Satellite job
# ---------------------------------------------------------------------------

def rho_of(dump):
    """Code range in E5 chips as a 24.16 value, from an E5a dump."""
    time = (dump.e5_time << 15) // 3
    return (time - dump.code_phase()) % (10230 << 16)


def round_average(value):
    """Nearest integer (24 bits) and signed fraction of a 24.16 value."""
    integer = wrap((value + (1 << 15)) >> 16, 24)
    fraction = wrap(value, 16)
    return integer, fraction


def combiner_step(state, step, value, registers):
    """Average one float and return the average that the fix test saw."""
    if not state.started[step]:
        state.average[step] = value
        state.counts[step] = 1
        state.started[step] = True
    else:
        difference = wrap(value - state.average[step], 40)
        state.average[step] = wrap(state.average[step] + sar(difference, registers.fix_shift), 40)
        state.counts[step] = min(state.counts[step] + 1, 255)
    average = state.average[step]
    integer, fraction = round_average(average)
    if state.counts[step] >= registers.fix_count and abs(fraction) <= registers.fix_threshold:
        # The row keeps N as A with a zero fraction, so the fixed average is N itself
        state.fixed[step] = True
        state.average[step] = integer << 16
    return average


def clear_steps(state):
    state.average = [0, 0, 0]
    state.counts = [0, 0, 0]
    state.fixed = [False, False, False]
    state.started = [False, False, False]
    state.steer = 0


def run_job(satellite, state, dumps, registers):
    """Run one satellite job on its E1, E5a and E5b dumps.

    Returns (updates, record, detail): updates as {band: (carrier word, code word)},
    the 64-bit measurement record and a dictionary of intermediate values.
    """
    detail = {"floats": [None, None, None], "phi": [None, None, None],
              "fix_averages": [None, None, None]}
    updates = {}
    e1 = dumps[E1]
    in_job = [band for band in BANDS if dumps.get(band) is not None]
    fixed_before = list(state.fixed)

    # Steering from the error that the previous job stored
    if fixed_before[1] and registers.ks != 31:
        steer_e5 = sar(state.steer * 8, registers.ks)
        steer_e1 = steer_e5 >> 3
    else:
        steer_e5 = steer_e1 = 0

    for band in in_job:
        dump = dumps[band]
        taps = list(dump.taps)
        if state.secondary[band][dump.secondary]:
            for tap in range(6):
                taps[tap] = -taps[tap]
        phi, magnitude, along = cordic(taps[PROMPT_I], taps[PROMPT_Q],
                                       taps[EARLY_I] - taps[LATE_I], taps[EARLY_Q] - taps[LATE_Q])
        delta = code_ratio(along, magnitude)
        dphi = wrap(phi - state.phi_prev[band], 16) if state.stored[band] else 0
        state.phi_prev[band] = phi
        state.stored[band] = True
        detail["phi"][band] = phi

        error = wrap(phi << 16, 32)
        if band == E1:
            error_rate = wrap(dphi << 16, 32)
            state.freq[E1] = wrap(state.freq[E1] + sar(error, registers.ki1) + sar(error_rate, registers.kf), 32)
            carrier_word = wrap(state.freq[E1] + sar(error, registers.kp1), 32)
            code_aid = (state.freq[E1] * AID_CODE_E1) >> 24
            steering = steer_e1
        else:
            aid = (state.freq[E1] * (AID_E5A if band == E5A else AID_E5B)) >> 24
            state.freq[band] = wrap(state.freq[band] + sar(error, registers.ki5), 32)
            carrier_word = wrap(aid + state.freq[band] + sar(error, registers.kp5), 32)
            code_aid = (state.freq[E1] * AID_CODE_E5) >> 24
            steering = steer_e5
        state.code_int[band] = wrap(state.code_int[band] + sar(wrap(delta << 16, 32), registers.kc), 32)
        code_word = (state.nominal[band] + code_aid + state.code_int[band] + steering) & MASK32
        updates[band] = (carrier_word, code_word)

        if abs(phi) < registers.lock_threshold:
            state.lock[band] = min(state.lock[band] + 1, 255)
        else:
            state.lock[band] >>= 1

    # A band outside the job counts by its stored lock count
    locked = [state.lock[band] >= registers.lock_count for band in BANDS]
    all_in = len(in_job) == 3

    # Combiner
    if not all(locked):
        clear_steps(state)
    elif all_in and registers.fix_enable:
        phase_e1 = dumps[E1].carrier_phase()
        phase_a = dumps[E5A].carrier_phase()
        phase_b = dumps[E5B].carrier_phase()
        rho = rho_of(dumps[E5A])
        detail["phases"] = (phase_e1, phase_a, phase_b, rho)
        if not fixed_before[0]:
            extra_wide = wrap(phase_b - phase_a + 3 * rho, 40)
            detail["floats"][0] = extra_wide
            detail["fix_averages"][0] = combiner_step(state, 0, extra_wide, registers)
        elif not fixed_before[1]:
            n_extra, _ = round_average(state.average[0])
            wide = wrap(phase_e1 - phase_a + 13 * wrap((n_extra << 16) - phase_b + phase_a, 40), 40)
            detail["floats"][1] = wide
            detail["fix_averages"][1] = combiner_step(state, 1, wide, registers)
        if fixed_before[1]:
            n_wide, _ = round_average(state.average[1])
            lane = wrap((n_wide << 16) - phase_e1 + phase_a, 40)
            if not fixed_before[2]:
                narrow = wrap(phase_e1 + ((lane * NARROW_RATIO) >> 28), 40)
                detail["floats"][2] = narrow
                detail["fix_averages"][2] = combiner_step(state, 2, narrow, registers)
            error = wrap(39 * rho - lane, 40)
            state.steer = saturate(error >> 3, -4096, 4096)

    # Record
    kind = 3 if state.fixed[2] else 2 if state.fixed[1] else 1 if state.fixed[0] else 0
    if kind == 0:
        value = e1.cycles
    else:
        value, _ = round_average(state.average[kind - 1])
    record = ((satellite << 60)
              | ((e1.count & 0xFFFF) << 44)
              | (sum(1 << (41 + band) for band in in_job))
              | (sum(int(locked[band]) << (38 + band) for band in BANDS))
              | (sum(int(state.fixed[step]) << (35 + step) for step in range(3)))
              | (int(e1.taps[DATA_I] < 0) << 34)
              | (kind << 32)
              | (value & MASK32))
    detail["kind"] = kind
    detail["averages"] = list(state.average)
    detail["locked"] = locked
    detail["integers"] = [round_average(state.average[step])[0] if state.fixed[step] else None
                          for step in range(3)]
    return updates, record, detail


# ---------------------------------------------------------------------------
# Closed loop
# ---------------------------------------------------------------------------

def apply_slot(band, window, delay):
    """First slot at least delay core cycles after the E1 end of a window."""
    e1_end = WINDOW_CORE * window + 3 * (TEST_SLOTS[E1] - 1)
    time = e1_end + delay
    per_slot = CORE_PER_SLOT[band]
    return -(-time // per_slot)


def run_closed_loop(datapath, states, registers, windows, delay=100, enabled=0xFFFF):
    """Run the loops over whole test-mode windows.

    Updates of the job of window n apply from the first slot at least delay core
    cycles after the E1 integration end, which stands in for the pipeline latency.
    """
    if not 3 <= delay <= WINDOW_CORE:
        raise ValueError("delay out of the modelled range")
    records = []
    history = []
    pending = {}
    for window in range(windows):
        changes = pending
        pending = {}
        dumps = datapath.run_window(changes)
        by_satellite = {}
        for dump in dumps:
            by_satellite.setdefault(dump.config.satellite, {})[dump.config.band] = dump
        for satellite in sorted(by_satellite):
            if not (enabled >> satellite) & 1:
                continue
            satellite_dumps = by_satellite[satellite]
            if E1 not in satellite_dumps:
                continue
            count = satellite_dumps[E1].count
            job_dumps = {E1: satellite_dumps[E1]}
            for band in (E5A, E5B):
                dump = satellite_dumps.get(band)
                job_dumps[band] = dump if dump is not None and dump.count == count else None
            updates, record, detail = run_job(satellite, states[satellite], job_dumps, registers)
            records.append(record)
            detail.update(window=window, satellite=satellite)
            history.append(detail)
            for band, (carrier_word, code_word) in updates.items():
                config = job_dumps[band].config
                group = datapath.groups[band]
                member = group.configs.index(config)
                pending.setdefault(band, []).append(
                    (apply_slot(band, window, delay), member, carrier_word, code_word))
    return records, history

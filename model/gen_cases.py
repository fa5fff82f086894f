#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py: synthetic test cases from the reference model
# ===========================================================================
"""Writes tests/cases/<case>/ for the cases datapath, fixing, fullscale and loops.
The case epoch_drift goes to the folder given by --out, since its streams
are too large to commit.

Each case folder holds these files, one hex word per line:

apb.hex      APB writes in order, 12 digits: [47:32] byte address, [31:0]
             data. The line FFFF00000000 marks the start of the sample streams.
e1.hex       E1 slots from the stream start, 3 digits: [8] valid, [7:4] I,
e5a.hex      [3:0] Q. Slot 0 of the three streams starts at one instant.
e5b.hex
prompts.hex  Expected prompt words, 16 digits: [63:56] dump tag, [55:36]
             prompt I, [35:16] prompt Q, [15:0] integration count (datapath
             and fullscale).
dumps.hex    Expected prompt words, 24 digits: [95:32] as in prompts.hex,
             [31:4] last slot of the integration, [3:2] 0, [1] first
             integration of the channel-band, [0] its secondary chip differs
             from that of the integration before (epoch_drift).
expect.hex   Known integers per satellite, 18 digits: [71:48] N_EWL,
             [47:24] N_WL, [23:0] N_E1 (fixing), or 19 digits with the
             satellite number in [75:72] (epoch_drift).
params.hex   Core cycles to run after the stream start, 8 digits.
records.hex  Expected measurement records in queue order, 16 digits (loops),
             or per satellite in job order with the last slot of the job's
             E1 integration in 8 more digits (epoch_drift).
readback.hex Expected APB reads once the jobs are done, 12 digits: [47:32]
             byte address, [31:0] data (loops and epoch_drift).
"""

import argparse
import math
import os
import shutil
import sys
import tempfile
from types import SimpleNamespace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trk_model as tm
from trk_model import E1, E5A, E5B, BANDS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("datapath", "fixing", "fullscale", "loops")

# Cases too large to commit, which make generates into the build folder
BUILD_CASES = ("epoch_drift",)
output_root = CASES

MARKER = (0xFFFF, 0)
SAT_ENABLE = 0x0008
SPEED_OF_LIGHT = 299792458.0
E5_CHIP_RATE = 10.23e6
E5_SLOT_RATE = 61.38e6
NOMINAL_CODE = {E1: round(2 ** 32 / 40), E5A: round(2 ** 32 / 6), E5B: round(2 ** 32 / 6)}


# ---------------------------------------------------------------------------
# Addresses
# ---------------------------------------------------------------------------

def band_register(tile, index, register):
    return 0x4000 + 0x2000 * tile + 0x1000 + (index << 6) + (register << 2)


def code_address(window, row, half):
    return window + (row << 3) + (half << 2)


def state_address(bank, row, half):
    return 0x2000 + (bank << 11) + (row << 3) + (half << 2)


def state_writes(rows):
    writes = []
    for bank, row, value in rows:
        writes.append((state_address(bank, row, 0), value & tm.MASK32))
        writes.append((state_address(bank, row, 1), (value >> 32) & tm.MASK32))
    return writes


def memory_writes(window, rows, first_row=0):
    writes = []
    for offset, value in enumerate(rows):
        writes.append((code_address(window, first_row + offset, 0), value & tm.MASK32))
        writes.append((code_address(window, first_row + offset, 1), value >> 32))
    return writes


# ---------------------------------------------------------------------------
# File output
# ---------------------------------------------------------------------------

def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_case(name, writes, streams, cycles, prompts=None, expect=None, records=None, readback=None):
    folder = os.path.join(output_root, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(folder, "apb.hex", ["%04X%08X" % (address, data & tm.MASK32) for address, data in writes])
    write_lines(folder, "e1.hex", streams[E1].hex_lines())
    write_lines(folder, "e5a.hex", streams[E5A].hex_lines())
    write_lines(folder, "e5b.hex", streams[E5B].hex_lines())
    write_lines(folder, "params.hex", ["%08X" % cycles])
    if prompts is not None:
        write_lines(folder, "prompts.hex", ["%016X" % word for word in prompts])
    if expect is not None:
        write_lines(folder, "expect.hex", ["%06X%06X%06X" % tuple(n & 0xFFFFFF for n in row) for row in expect])
    if records is not None:
        write_lines(folder, "records.hex", ["%016X" % record for record in records])
    if readback is not None:
        write_lines(folder, "readback.hex", ["%04X%08X" % (address, data & tm.MASK32) for address, data in readback])


def quantize(values):
    return np.clip(np.rint(values), -8, 7).astype(np.int64)


# ---------------------------------------------------------------------------
# Fixing case
# ---------------------------------------------------------------------------

# The code loop is kept weak because early and late taps are not orthogonal
# between the satellites of this scenario, and carrier aiding holds the code.
# KS is 0 because even then the steering term moves the code by only about
# 6% of the range error per integration.
FIXING_REGISTERS = dict(
    kp1=8, ki1=13, kf=12,
    kp5=8, ki5=15,
    kc=24, ks=0,
    lock_threshold=6554, lock_count=8,
    fix_shift=5, fix_count=40, fix_threshold=16384,
    fix_enable=True,
)

FIXING_WINDOWS = 271
FIX_BUDGET = 40000
WRAP_WINDOW = 60
E1_AMPLITUDE = 0.7
E5_AMPLITUDE = 0.9

# E1-B times E1-C changes sign inside a 1.6-chip window, so each satellite's
# data leaks into the others' pilot prompts. The data is sent at a quarter of
# the pilot amplitude to keep that leak small.
DATA_RATIO = 0.25


def fixing_scenario(seed=20251):
    rng = np.random.default_rng(seed)
    e1_data = rng.integers(0, 2, 4092)
    e1_pilot = rng.integers(0, 2, 4092)
    starts = {E5A: (0x3FFF, int(rng.integers(1, 0x4000))), E5B: (0x3FFF, int(rng.integers(1, 0x4000)))}

    # Every code wraps between windows WRAP_WINDOW - 1 and WRAP_WINDOW
    rho0 = 16 * WRAP_WINDOW - 1 / 12

    # Every satellite carries the same codes at the same code phase and is set
    # apart by a multiple of 639.375 kHz, so the 16 are orthogonal over every
    # test window
    satellites = []
    for number in range(16):
        sat = SimpleNamespace()
        sat.number = number
        sat.multiple = number - 8
        speed = rng.uniform(150.0, 800.0) * rng.choice((-1.0, 1.0))
        sat.speed = speed
        sat.rate = speed / SPEED_OF_LIGHT * E5_CHIP_RATE / E5_SLOT_RATE
        sat.rho0 = rho0
        sat.integers = {band: int(rng.integers(-2000000, 2000000)) for band in BANDS}
        sat.secondary = {E1: [int(b) for b in rng.integers(0, 2, 25)],
                         E5A: [int(b) for b in rng.integers(0, 2, 100)],
                         E5B: [int(b) for b in rng.integers(0, 2, 100)]}
        sat.sec_start = {E1: int(rng.integers(0, 24)), E5A: int(rng.integers(0, 99)),
                         E5B: int(rng.integers(0, 99))}
        # Initial carrier errors: some E1 carriers between 90 and 180 degrees off
        sat.carrier_error = {}
        if number % 3 == 0:
            sat.carrier_error[E1] = rng.uniform(0.27, 0.45) * rng.choice((-1.0, 1.0))
        else:
            sat.carrier_error[E1] = rng.uniform(-0.15, 0.15)
        for band in (E5A, E5B):
            sat.carrier_error[band] = rng.uniform(-0.12, 0.12)
        sat.offset = {E1: (sat.multiple << 26) & tm.MASK32,
                      E5A: round(sat.multiple * 2 ** 32 / 96) & tm.MASK32,
                      E5B: round(sat.multiple * 2 ** 32 / 96) & tm.MASK32}
        satellites.append(sat)
    return dict(e1_data=e1_data, e1_pilot=e1_pilot, starts=starts, satellites=satellites)


def carrier_rate(sat, band):
    """Carrier phase change per slot of the band, in cycles."""
    per_e5_slot = -tm.CARRIER_RATIO[band] * sat.rate
    return per_e5_slot * 1.5 if band == E1 else per_e5_slot


def code_rate(sat, band):
    return (1 / 40 - 0.15 * sat.rate) if band == E1 else (1 / 6 - sat.rate)


def initial_code(sat, band):
    if band == E1:
        return (4092 - sat.rho0 / 10) % 4092
    return (10230 - sat.rho0) % 10230


def initial_carrier(sat, band):
    """True carrier phase at slot 0, split into an integer and a fraction."""
    ratio = tm.CARRIER_RATIO[band]
    whole = sat.integers[band] - ratio * math.floor(sat.rho0)
    part = -ratio * (sat.rho0 - math.floor(sat.rho0))
    return whole + math.floor(part), part - math.floor(part)


def split_fraction(value):
    whole = math.floor(value)
    fraction = round((value - whole) * 2 ** 32)
    if fraction == 2 ** 32:
        whole, fraction = whole + 1, 0
    return whole, fraction


def fixing_signal(scenario, band, slots):
    slot = np.arange(slots, dtype=np.int64)
    total = np.zeros(slots, dtype=complex)
    for sat in scenario["satellites"]:
        length = tm.CODE_CHIPS[band]
        code = initial_code(sat, band) + code_rate(sat, band) * slot
        wraps = np.floor(code / length).astype(np.int64)
        chip = np.floor(code - wraps * length).astype(np.int64)
        secondary = np.array(sat.secondary[band])[(sat.sec_start[band] + wraps) % tm.SEC_CHIPS[band]]
        _, fraction = initial_carrier(sat, band)
        carrier = fraction + carrier_rate(sat, band) * slot
        omega = ((sat.offset[band] * slot) & tm.MASK32) / 2 ** 32
        rotation = np.exp(2j * np.pi * (carrier + omega))
        if band == E1:
            subcarrier = 1 - 2 * (np.floor(2 * (code - np.floor(code))).astype(np.int64))
            pilot = (1 - 2 * scenario["e1_pilot"][chip]) * (1 - 2 * secondary)
            data = 1 - 2 * scenario["e1_data"][chip]
            total += E1_AMPLITUDE * (pilot + DATA_RATIO * data) * subcarrier * rotation
        else:
            codes = scenario["codes"][band]
            pilot = (1 - 2 * codes[chip]) * (1 - 2 * secondary)
            total += E5_AMPLITUDE * pilot * rotation
    i_values = quantize(total.real)
    q_values = quantize(total.imag)
    clipped = np.mean((np.abs(total.real) > 7.5) | (np.abs(total.imag) > 7.5))
    return tm.Stream(i_values, q_values, np.ones(slots, dtype=np.int64)), clipped


def fixing_configs(scenario):
    configs = []
    for sat in scenario["satellites"]:
        tile, slot = divmod(sat.number, 4)
        for band in BANDS:
            cycles, phase = split_fraction(sum(initial_carrier(sat, band)) + sat.carrier_error[band])
            chip, code_phase = split_fraction(initial_code(sat, band))
            registers = dict(
                carr_freq=round(carrier_rate(sat, band) * 2 ** 32),
                carr_offset=sat.offset[band],
                carr_phase=phase,
                carr_cycles=cycles & 0xFFFFFF,
                code_freq=round(code_rate(sat, band) * 2 ** 32),
                code_phase=code_phase,
                code_chip=chip,
                sec_index=sat.sec_start[band],
            )
            if band == E1:
                registers["count"] = 0
            else:
                start = scenario["starts"][band]
                registers["lfsr_start"] = start
                registers["lfsr_state"] = tm.lfsr_after(band, start, chip)
            configs.append(tm.BandConfig(tile, slot, band, **registers))
    return configs


def fixing_states(scenario, configs):
    states = []
    for sat in scenario["satellites"]:
        words = {c.band: tm.wrap(c.carr_freq, 32) for c in configs if c.satellite == sat.number}
        carrier = [words[E1]]
        for band, aid in ((E5A, tm.AID_E5A), (E5B, tm.AID_E5B)):
            carrier.append(tm.wrap(words[band] - ((words[E1] * aid) >> 24), 32))
        code = [NOMINAL_CODE[band] for band in BANDS]
        states.append(tm.SatelliteState(carrier, code, sat.secondary))
    return states


def expected_integers(scenario):
    rows = []
    for sat in scenario["satellites"]:
        n_e1, n_a, n_b = (sat.integers[band] for band in BANDS)
        rows.append((tm.wrap(n_b - n_a, 24), tm.wrap(n_e1 - n_a, 24), tm.wrap(n_e1, 24)))
    return rows


def build_fixing(seed=20251):
    scenario = fixing_scenario(seed)
    scenario["codes"] = {band: tm.e5_code(band, scenario["starts"][band]) for band in (E5A, E5B)}
    streams = {}
    clipping = {}
    streams[E1], clipping[E1] = fixing_signal(scenario, E1, 64 * FIXING_WINDOWS)
    for band in (E5A, E5B):
        streams[band], clipping[band] = fixing_signal(scenario, band, 96 * FIXING_WINDOWS)
    rows = tm.code_rows(scenario["e1_data"], scenario["e1_pilot"])
    memories = [rows * 4] * 4
    configs = fixing_configs(scenario)
    return scenario, streams, clipping, memories, configs


def analyse_fixing(history, expect, delay):
    """Narrow-lane fixes per satellite as (core cycle, integers), the wrong ones and the last time."""
    fixes = {}
    for detail in history:
        satellite = detail["satellite"]
        if detail["kind"] == 3 and satellite not in fixes:
            end = tm.WINDOW_CORE * detail["window"] + 3 * (tm.TEST_SLOTS[E1] - 1)
            fixes[satellite] = (end + delay, detail["integers"])
    wrong = [s for s, (_, integers) in fixes.items() if tuple(integers) != tuple(expect[s])]
    last = max((time for time, _ in fixes.values()), default=None)
    return fixes, wrong, last


def run_fixing(built, delay=100, registers=None, windows=FIXING_WINDOWS):
    scenario, streams, _, memories, configs = built
    registers = tm.LoopRegisters(**(registers or FIXING_REGISTERS))
    datapath = tm.Datapath(configs, memories, streams, test_mode=True)
    states = fixing_states(scenario, configs)
    return tm.run_closed_loop(datapath, states, registers, windows, delay=delay)


def fixing_case(check_delays=(40, 160)):
    built = build_fixing()
    scenario, streams, clipping, memories, configs = built
    expect = expected_integers(scenario)
    for delay in (100,) + tuple(check_delays):
        _, history = run_fixing(built, delay=delay)
        fixes, wrong, last = analyse_fixing(history, expect, delay)
        residuals = fix_residuals(history, expect)
        print("fixing: delay %3d cycles, %2d of 16 fixed, %d wrong, 16th fix at cycle %s, "
              "worst residual at fix %.4f / %.4f / %.4f"
              % ((delay, len(fixes), len(wrong), last) + tuple(residuals)))
        if len(fixes) != 16 or wrong or last is None or last > FIX_BUDGET:
            raise SystemExit("fixing case does not converge in the model")
    print("fixing: clipped samples E1 %.4f%%, E5a %.4f%%, E5b %.4f%%"
          % tuple(100 * clipping[band] for band in BANDS))

    loop = tm.LoopRegisters(**FIXING_REGISTERS)
    writes = loop.writes(test_mode=True)
    writes += memory_writes(0xC000, tm.code_rows(scenario["e1_data"], scenario["e1_pilot"]) * 4)
    for config in configs:
        for register, data in config.register_writes():
            writes.append((band_register(config.tile, config.index, register), data))
    states = fixing_states(scenario, configs)
    for number, state in enumerate(states):
        writes += state_writes(state.rows(number))
    writes.append((SAT_ENABLE, 0xFFFF))
    writes.append(MARKER)
    write_case("fixing", writes, streams, tm.WINDOW_CORE * FIXING_WINDOWS, expect=expect)


def fix_residuals(history, expect):
    """Worst distance of each lane's average from its known integer when it fixed."""
    worst = [0.0, 0.0, 0.0]
    done = set()
    for detail in history:
        satellite = detail["satellite"]
        for step in range(3):
            integer = detail["integers"][step]
            if integer is None or (satellite, step) in done:
                continue
            done.add((satellite, step))
            average = detail["fix_averages"][step] / 65536.0
            worst[step] = max(worst[step], abs(average - expect[satellite][step]))
    return worst


# ---------------------------------------------------------------------------
# Datapath case
# ---------------------------------------------------------------------------

DATAPATH_WINDOWS = 16


def build_datapath(seed=7011):
    rng = np.random.default_rng(seed)
    e1_slots = 64 * DATAPATH_WINDOWS
    e5_slots = 96 * DATAPATH_WINDOWS

    # Channel-bands: tile, slot, band, chip index (None for random)
    layout = [
        (0, 0, E1, None), (0, 0, E5A, None), (0, 0, E5B, 10229),
        (0, 1, E5B, None),
        (0, 3, E1, 4091),
        (2, 2, E1, None), (2, 2, E5A, 10228),
        (2, 0, E5A, None),
    ]
    memories = [[0] * 512 for _ in range(4)]
    writes = tm.LoopRegisters().writes(test_mode=True)
    for tile in (0, 2):
        for slot in range(4):
            if any(t == tile and s == slot and b == E1 for t, s, b, _ in layout):
                rows = tm.code_rows(rng.integers(0, 2, 4092), rng.integers(0, 2, 4092))
                memories[tile][128 * slot:128 * slot + 128] = rows
                writes += memory_writes(0x4000 + 0x2000 * tile, rows, 128 * slot)

    configs = []
    for tile, slot, band, chip in layout:
        length = tm.CODE_CHIPS[band]
        chip = int(rng.integers(0, length)) if chip is None else chip
        registers = dict(
            carr_freq=int(rng.integers(-2 ** 27, 2 ** 27)),
            carr_offset=int(rng.integers(-2 ** 31, 2 ** 31)),
            carr_phase=int(rng.integers(0, 2 ** 32)),
            carr_cycles=int(rng.integers(0, 2 ** 24)),
            code_freq=NOMINAL_CODE[band] + int(rng.integers(-2 ** 16, 2 ** 16)),
            code_phase=int(rng.integers(0, 2 ** 32)),
            code_chip=chip,
            sec_index=int(rng.integers(0, tm.SEC_CHIPS[band])),
        )
        if band == E1:
            registers["count"] = 0xFFFD if (tile, slot) == (0, 3) else int(rng.integers(0, 0x10000))
        else:
            start = (int(rng.integers(1, 0x4000)), int(rng.integers(1, 0x4000)))
            registers["lfsr_start"] = start
            registers["lfsr_state"] = tm.lfsr_after(band, start, chip)
        configs.append(tm.BandConfig(tile, slot, band, **registers))

    # Noise with one matched signal per band kind so that some prompts are large
    streams = {}
    for band, slots in ((E1, e1_slots), (E5A, e5_slots), (E5B, e5_slots)):
        values = rng.normal(0.0, 2.0, (2, slots))
        matched = configs[band]
        values += 5.0 * matched_signal(matched, memories, slots)
        valid = (rng.random(slots) > 0.04).astype(np.int64)
        valid[0] = 1
        streams[band] = tm.Stream(quantize(values[0]), quantize(values[1]), valid)

    return configs, memories, streams, writes


def datapath_case():
    configs, memories, streams, writes = build_datapath()
    datapath = tm.Datapath(configs, memories, streams, test_mode=True)
    prompts = []
    for _ in range(DATAPATH_WINDOWS):
        prompts += [dump.prompt_word() for dump in datapath.run_window()]

    for config in configs:
        for register, data in config.register_writes():
            writes.append((band_register(config.tile, config.index, register), data))
    writes.append(MARKER)
    cycles = tm.WINDOW_CORE * DATAPATH_WINDOWS + 100
    write_case("datapath", writes, streams, cycles, prompts=prompts)
    print("datapath: %d channel-bands, %d prompt words, largest |prompt| %d"
          % (len(configs), len(prompts), max(max(abs(tm.wrap(w >> 36, 20)), abs(tm.wrap(w >> 16, 20)))
                                             for w in prompts)))


def matched_signal(config, memories, slots):
    """Noise-free signal that the channel-band's own prompt tap matches exactly."""
    slot = np.arange(slots, dtype=np.int64)
    length = tm.CODE_CHIPS[config.band]
    position = ((config.code_chip << 32) + config.code_phase + config.code_freq * slot) % (length << 32)
    chip = position >> 32
    if config.band == E1:
        code = tm.memory_code(memories[config.tile], config.slot, 1)
        replica = (1 - 2 * code[chip]) * (1 - 2 * ((position >> 31) & 1))
    else:
        code = tm.e5_code(config.band, config.lfsr_start)
        replica = 1 - 2 * code[chip]
    phase = (config.carr_phase + tm.wrap(config.carr_freq, 32) * slot
             + tm.wrap(config.carr_offset, 32) * slot) & tm.MASK32
    angle = 2 * np.pi * phase / 2 ** 32
    return np.vstack((replica * np.cos(angle), replica * np.sin(angle)))


# ---------------------------------------------------------------------------
# Full-scale case
# ---------------------------------------------------------------------------

FULLSCALE_SLOTS = 61380 + 20
FULLSCALE_E1_SLOTS = (2 * FULLSCALE_SLOTS) // 3 + 1

# E1 channel-bands cross their quarter periods at a quarter chip per slot, and
# each E5 channel-band of the same satellite ends its first integration with
# the E1 chip index a few chips inside one half of the third quarter
COUNT_E1_START = 2050
COUNT_TARGETS = {(0, 0): {E5A: 2554, E5B: 2300}, (2, 1): {E5A: 2562, E5B: 3064}}


def build_fullscale():
    tile, slot = 1, 2
    start = (0x3FFF, 0x1A5B)
    config = tm.BandConfig(
        tile, slot, E5A,
        carr_freq=round(1500.0 / E5_SLOT_RATE * 2 ** 32),
        carr_offset=round(3 * 2 ** 32 / 96),
        carr_phase=0x2000_0000,
        carr_cycles=0,
        code_freq=NOMINAL_CODE[E5A],
        code_phase=0,
        code_chip=0,
        lfsr_start=start,
        lfsr_state=start,
        sec_index=0,
    )

    # Hard-limited tone 45 degrees behind the oscillator, so I and Q both saturate
    slots = np.arange(FULLSCALE_SLOTS, dtype=np.int64)
    code = tm.e5_code(E5A, start)
    chip = ((config.code_freq * slots) >> 32) % 10230
    replica = 1 - 2 * code[chip]
    phase = (config.carr_phase + (config.carr_freq + config.carr_offset) * slots - (1 << 29)) & tm.MASK32
    angle = 2 * np.pi * phase / 2 ** 32
    i_values = np.where(replica * np.cos(angle) >= 0, 7, -8)
    q_values = np.where(replica * np.sin(angle) >= 0, 7, -8)

    rng = np.random.default_rng(5150)
    streams = {E1: tm.Stream(*quantize(rng.normal(0.0, 2.0, (2, FULLSCALE_E1_SLOTS))),
                             np.ones(FULLSCALE_E1_SLOTS, dtype=np.int64)),
               E5A: tm.Stream(i_values, q_values, np.ones(FULLSCALE_SLOTS, dtype=np.int64)),
               E5B: tm.Stream(*quantize(rng.normal(0.0, 2.0, (2, FULLSCALE_SLOTS))),
                              np.ones(FULLSCALE_SLOTS, dtype=np.int64))}
    count_configs, memories = count_bands(rng)
    return config, count_configs, memories, streams


def count_bands(rng):
    """E1 and E5 channel-bands whose E5 integrations end in chosen E1 chips."""
    configs = []
    memories = [[0] * 512 for _ in range(4)]
    e5_freq = NOMINAL_CODE[E5A]
    for (tile, slot), targets in sorted(COUNT_TARGETS.items()):
        rows = tm.code_rows(rng.integers(0, 2, 4092), rng.integers(0, 2, 4092))
        memories[tile][128 * slot:128 * slot + 128] = rows
        configs.append(tm.BandConfig(
            tile, slot, E1,
            carr_freq=int(rng.integers(-2 ** 27, 2 ** 27)), carr_phase=int(rng.integers(0, 2 ** 32)),
            code_freq=1 << 30, code_chip=COUNT_E1_START, count=int(rng.integers(1, 0x10000)),
            sec_index=int(rng.integers(0, 25))))
        for band in (E5A, E5B):
            # E1 slot j sits at chip 2050 + j / 4, and E5 slot 3 j / 2 comes at the same time
            e5_slot = 6 * (targets[band] - COUNT_E1_START)
            position = ((10230 << 32) - (2 * e5_slot + 1) * e5_freq // 2) % (10230 << 32)
            lfsr = (int(rng.integers(1, 0x4000)), int(rng.integers(1, 0x4000)))
            configs.append(tm.BandConfig(
                tile, slot, band,
                carr_freq=int(rng.integers(-2 ** 27, 2 ** 27)), carr_phase=int(rng.integers(0, 2 ** 32)),
                code_freq=e5_freq, code_chip=position >> 32, code_phase=position & tm.MASK32,
                lfsr_start=lfsr, lfsr_state=tm.lfsr_after(band, lfsr, position >> 32),
                sec_index=int(rng.integers(0, 100))))
    return configs, memories


def fullscale_case():
    config, count_configs, memories, streams = build_fullscale()
    datapath = tm.Datapath([config] + count_configs, memories, streams, test_mode=False)
    dumps = []
    while datapath.window_index * 96 < FULLSCALE_SLOTS:
        dumps += datapath.run_window()
    tones = [dump for dump in dumps if dump.config is config]
    if len(tones) != 1 or tones[0].last_slot != 61379:
        raise SystemExit("full-scale case: expected one dump at slot 61379")
    dump = tones[0]

    # Counts of the first E5 integrations against their E1 channel-band
    for e5_config in count_configs:
        if e5_config.band == E1:
            continue
        e1_config = next(c for c in count_configs if c.band == E1 and c.slot == e5_config.slot)
        first = min((d for d in dumps if d.config is e5_config), key=lambda d: d.last_slot)
        chip = COUNT_E1_START + (2 * first.last_slot // 3) / 4
        expected = e1_config.count - (0 if (chip - 2046) % 1023 >= 512 else 1)
        if first.count != expected:
            raise SystemExit("full-scale case: E5 count %d at E1 chip %.1f, expected %d" % (first.count, chip, expected))
        print("fullscale: %s of satellite %d ends at E1 chip %.1f with count %d (E1 count %d)"
              % (tm.BAND_NAMES[e5_config.band], e5_config.satellite, chip, first.count, e1_config.count))

    writes = tm.LoopRegisters().writes(test_mode=False)
    for (count_tile, slot) in sorted(COUNT_TARGETS):
        writes += memory_writes(0x4000 + 0x2000 * count_tile, memories[count_tile][128 * slot:128 * slot + 128], 128 * slot)
    for band_config in [config] + count_configs:
        for register, data in band_config.register_writes():
            writes.append((band_register(band_config.tile, band_config.index, register), data))
    writes.append(MARKER)
    cycles = 2 * 61379 + 11 + 200
    write_case("fullscale", writes, streams, cycles, prompts=[d.prompt_word() for d in dumps])
    print("fullscale: prompt I %d, Q %d, early I %d, late I %d, count %d, last slot %d, %d prompt words"
          % (dump.taps[tm.PROMPT_I], dump.taps[tm.PROMPT_Q], dump.taps[tm.EARLY_I],
             dump.taps[tm.LATE_I], dump.count, dump.last_slot, len(dumps)))


# ---------------------------------------------------------------------------
# Loops case
# ---------------------------------------------------------------------------

# One test window on all 48 channel-bands, then one job per satellite. The
# bench stops the sample streams after the window, so every job starts from
# the state written here and the state rows it leaves can be read back.
LOOPS_REGISTERS = dict(
    kp1=6, ki1=9, kf=7,
    kp5=5, ki5=8,
    kc=4, ks=2,
    lock_threshold=0x3000, lock_count=3,
    fix_shift=2, fix_count=4, fix_threshold=0x2000,
    fix_enable=True,
)

# Combiner state before the job: fresh, extra-wide lane averaging, extra-wide
# lane fixed, wide lane fixed, all fixed, and fixed but about to lose lock
LOOPS_STAGES = ("fresh", "averaging", "extra", "wide", "narrow", "unlock",
                "wide", "fresh", "averaging", "fresh", "extra", "wide",
                "narrow", "unlock", "extra", "fresh")

E1_LAST_SLOT = 63
E5_LAST_SLOT = 95


def set_phase(registers, desired, slots):
    """Carrier registers whose phase after the given slots is desired (24.32 cycles)."""
    start = (desired - slots * tm.wrap(registers["carr_freq"], 32)) % (1 << 56)
    registers["carr_cycles"] = start >> 32
    registers["carr_phase"] = start & tm.MASK32


def loops_scenario(seed=3307):
    rng = np.random.default_rng(seed)
    satellites = []
    for number in range(16):
        sat = SimpleNamespace(number=number, stage=LOOPS_STAGES[number])
        sat.integers = {band: int(rng.integers(-2 ** 22, 2 ** 22)) for band in BANDS}
        sat.errors = {band: float(rng.uniform(-0.06, 0.06)) for band in BANDS}
        sat.code_e5a = int(rng.integers(0, 10230 << 32))
        sat.secondary = {E1: [int(b) for b in rng.integers(0, 2, 25)],
                         E5A: [int(b) for b in rng.integers(0, 2, 100)],
                         E5B: [int(b) for b in rng.integers(0, 2, 100)]}
        satellites.append(sat)
    return rng, satellites


def loops_configs(rng, satellites):
    """Registers of all 48 channel-bands, with carrier phases at the last slot of
    the window that follow the known integers and the code range."""
    configs = []
    time = (E5_LAST_SLOT << 15) // 3
    for sat in satellites:
        tile, slot = divmod(sat.number, 4)
        rho = (time - (sat.code_e5a >> 16)) % (10230 << 16)
        for band in BANDS:
            length = tm.CODE_CHIPS[band]
            last = E1_LAST_SLOT if band == E1 else E5_LAST_SLOT
            registers = dict(
                carr_freq=int(rng.integers(-2 ** 27, 2 ** 27)),
                carr_offset=int(rng.integers(-2 ** 31, 2 ** 31)),
                sec_index=int(rng.integers(0, tm.SEC_CHIPS[band])),
            )
            if band == E1:
                registers["code_freq"] = int(rng.integers(2 ** 27, 2 ** 31))
            else:
                registers["code_freq"] = int(rng.integers(2 ** 29, 2 ** 32 - 2 ** 29))
            if band == E5A:
                start = (sat.code_e5a - last * registers["code_freq"]) % (length << 32)
            else:
                start = int(rng.integers(0, length << 32))
            registers["code_chip"] = start >> 32
            registers["code_phase"] = start & tm.MASK32
            ratio = tm.CARRIER_RATIO[band]
            phase = ((sat.integers[band] << 16) - ratio * rho + round(sat.errors[band] * 2 ** 16)) << 16
            set_phase(registers, phase + int(rng.integers(0, 1 << 16)), last)
            if band == E1:
                registers["count"] = int(rng.integers(0, 0x10000))
            else:
                lfsr = (int(rng.integers(1, 0x4000)), int(rng.integers(1, 0x4000)))
                registers["lfsr_start"] = lfsr
                registers["lfsr_state"] = tm.lfsr_after(band, lfsr, registers["code_chip"])
            configs.append(tm.BandConfig(tile, slot, band, **registers))
    return configs


def loops_state(rng, sat):
    carrier = [int(rng.integers(-2 ** 28, 2 ** 28)) for _ in BANDS]
    code = [NOMINAL_CODE[band] + int(rng.integers(-2 ** 20, 2 ** 20)) for band in BANDS]
    state = tm.SatelliteState(carrier, code, sat.secondary)
    for band in BANDS:
        state.phi_prev[band] = int(rng.integers(-2 ** 15, 2 ** 15))
        state.stored[band] = bool(rng.integers(0, 2))
        state.lock[band] = int(rng.integers(100, 256))
        state.code_int[band] = int(rng.integers(-2 ** 24, 2 ** 24))
    n_e1, n_a, n_b = (sat.integers[band] for band in BANDS)
    fixed_integers = (n_b - n_a, n_e1 - n_a, n_e1)
    stages = {"fresh": 0, "averaging": 0, "extra": 1, "wide": 2, "narrow": 3, "unlock": 3}
    for step in range(stages[sat.stage]):
        state.average[step] = tm.wrap(fixed_integers[step], 24) << 16
        state.counts[step] = int(rng.integers(4, 256))
        state.fixed[step] = True
        state.started[step] = True
    if sat.stage == "averaging":
        state.average[0] = tm.wrap((fixed_integers[0] << 16) + int(rng.integers(-2 ** 15, 2 ** 15)), 40)
        state.counts[0] = 2
        state.started[0] = True
    if stages[sat.stage] >= 2:
        state.steer = int(rng.integers(-4096, 4097))
    if sat.stage == "unlock":
        state.lock[E5B] = 4
    return state


def loops_case():
    rng, satellites = loops_scenario()
    registers = tm.LoopRegisters(**LOOPS_REGISTERS)
    writes = registers.writes(test_mode=True)

    # Code words around the chips that each E1 channel-band reaches
    configs = loops_configs(rng, satellites)
    memories = [[0] * 512 for _ in range(4)]
    for config in configs:
        if config.band != E1:
            continue
        rows = tm.code_rows(rng.integers(0, 2, 4092), rng.integers(0, 2, 4092))
        first = config.code_chip // 64
        for code in range(2):
            for word in range(first - 1, first + 3):
                row = 128 * config.slot + 64 * code + word % 64
                memories[config.tile][row] = rows[64 * code + word % 64]
                writes += memory_writes(0x4000 + 0x2000 * config.tile, [memories[config.tile][row]], row)

    # Noise, and matched signals for satellite 0 and the E5b of satellite 4,
    # which keep their code discriminators inside the clamp
    streams = {}
    matched = {E1: (0,), E5A: (1,), E5B: (2, 14)}
    for band, slots in ((E1, 64), (E5A, 96), (E5B, 96)):
        values = rng.normal(0.0, 2.0, (2, slots))
        for member in matched[band]:
            values += 3.0 * matched_signal(configs[member], memories, slots)
        valid = (rng.random(slots) > 0.05).astype(np.int64)
        valid[0] = 1
        streams[band] = tm.Stream(quantize(values[0]), quantize(values[1]), valid)

    states = [loops_state(rng, sat) for sat in satellites]
    for config in configs:
        for register, data in config.register_writes():
            writes.append((band_register(config.tile, config.index, register), data))
    for number, state in enumerate(states):
        writes += state_writes(state.rows(number))
    writes.append((SAT_ENABLE, 0xFFFF))
    writes.append(MARKER)

    # One window, then the jobs in satellite order
    datapath = tm.Datapath(configs, memories, streams, test_mode=True)
    dumps = datapath.run_window()
    prompts = [dump.prompt_word() for dump in dumps]
    by_satellite = {}
    for dump in dumps:
        by_satellite.setdefault(dump.config.satellite, {})[dump.config.band] = dump
    records = []
    readback = []
    kinds = []
    for number, state in enumerate(states):
        job_dumps = dict(by_satellite[number])
        for band in (E5A, E5B):
            if job_dumps[band].count != job_dumps[E1].count:
                raise SystemExit("loops case: an E5 dump does not join its job")
        updates, record, detail = tm.run_job(number, state, job_dumps, registers)
        records.append(record)
        kinds.append(detail["kind"])
        tile, slot = divmod(number, 4)
        for band, (carrier_word, code_word) in sorted(updates.items()):
            readback.append((band_register(tile, 3 * slot + band, 1), carrier_word))
            readback.append((band_register(tile, 3 * slot + band, 5), code_word))
        for bank, row, value in state.rows(number):
            if bank != 2:
                readback.append((state_address(bank, row, 0), value & tm.MASK32))
                readback.append((state_address(bank, row, 1), value >> 32))
    write_case("loops", writes, streams, 2000, prompts=prompts, records=records, readback=readback)
    print("loops: %d prompt words, %d records of kinds %s, %d reads back"
          % (len(prompts), len(records), "".join(str(kind) for kind in kinds), len(readback)))


# ---------------------------------------------------------------------------
# Epoch drift case
# ---------------------------------------------------------------------------

# Four satellites at line-of-sight speeds up to 900 m/s, whose fixed
# integers must hold over one E5 secondary period of 1 ms integrations.
# Every loop shift is 31 and the code rows hold B minus the code aid, so
# each update writes back the words that software wrote. The channel-bands
# then run open loop, bit for bit as in the model.
DRIFT_SPEEDS = {0: 900.0, 5: -900.0, 10: 470.0, 15: -230.0}
DRIFT_EPOCHS = 100
DRIFT_REGISTERS = dict(
    lock_threshold=0x1000, lock_count=8,
    fix_shift=5, fix_count=40, fix_threshold=16384,
    fix_enable=True,
)
DRIFT_AMPLITUDE = 0.5
DRIFT_NOISE = 2.0
DRIFT_LOCK = 200
DRIFT_CHUNK = 64
EPOCH_SLOTS = 61380

# The first integration ends about DRIFT_RHO chips after the origin. The
# streams end half an epoch after the last whole one, so the bench can stop
# the jobs before the next epoch.
DRIFT_TAIL = 30000
DRIFT_RHO = 959.5

E1_CARRIER_HZ = 1575.42e6
E5A_CARRIER_HZ = 1176.45e6


def drift_scenario(seed=4401):
    rng = np.random.default_rng(seed)
    satellites = []
    for number, speed in sorted(DRIFT_SPEEDS.items()):
        sat = SimpleNamespace(number=number, speed=speed)
        sat.rate = speed / SPEED_OF_LIGHT * E5_CHIP_RATE / E5_SLOT_RATE
        sat.rho0 = DRIFT_RHO + rng.uniform(0.0, 0.5)
        sat.integers = {band: int(rng.integers(-2000000, 2000000)) for band in BANDS}
        sat.secondary = {E1: [int(b) for b in rng.integers(0, 2, 25)],
                         E5A: [int(b) for b in rng.integers(0, 2, 100)],
                         E5B: [int(b) for b in rng.integers(0, 2, 100)]}
        sat.sec_start = {band: int(rng.integers(0, tm.SEC_CHIPS[band])) for band in BANDS}
        sat.e1_data = rng.integers(0, 2, 4092)
        sat.e1_pilot = rng.integers(0, 2, 4092)
        sat.symbols = rng.integers(0, 2, DRIFT_EPOCHS // 4 + 4)
        sat.lfsr = {band: (int(rng.integers(1, 0x4000)), int(rng.integers(1, 0x4000))) for band in (E5A, E5B)}
        sat.count = int(rng.integers(0, 0x10000))
        satellites.append(sat)
    return rng, satellites


def drift_signal(rng, satellites, band, slots):
    slot = np.arange(slots, dtype=np.int64)
    total = rng.normal(0.0, DRIFT_NOISE, slots) + 1j * rng.normal(0.0, DRIFT_NOISE, slots)
    for sat in satellites:
        length = tm.CODE_CHIPS[band]
        code = initial_code(sat, band) + code_rate(sat, band) * slot
        wraps = np.floor(code / length).astype(np.int64)
        chip = np.floor(code - wraps * length).astype(np.int64)
        secondary = np.array(sat.secondary[band])[(sat.sec_start[band] + wraps) % tm.SEC_CHIPS[band]]
        _, fraction = initial_carrier(sat, band)
        rotation = np.exp(2j * np.pi * (fraction + carrier_rate(sat, band) * slot))
        if band == E1:
            subcarrier = 1 - 2 * (np.floor(2 * (code - np.floor(code))).astype(np.int64))
            pilot = (1 - 2 * sat.e1_pilot[chip]) * (1 - 2 * secondary)
            data = (1 - 2 * sat.e1_data[chip]) * (1 - 2 * sat.symbols[wraps])
            total += DRIFT_AMPLITUDE * (pilot + data) * subcarrier * rotation
        else:
            pilot = (1 - 2 * sat.codes[band][chip]) * (1 - 2 * secondary)
            total += DRIFT_AMPLITUDE * pilot * rotation
    return tm.Stream(quantize(total.real), quantize(total.imag), np.ones(slots, dtype=np.int64))


def drift_configs(satellites):
    configs = []
    for sat in satellites:
        tile, slot = divmod(sat.number, 4)
        for band in BANDS:
            cycles, phase = split_fraction(sum(initial_carrier(sat, band)))
            chip, code_phase = split_fraction(initial_code(sat, band))
            registers = dict(
                carr_freq=round(carrier_rate(sat, band) * 2 ** 32),
                carr_phase=phase,
                carr_cycles=cycles & 0xFFFFFF,
                code_freq=round(code_rate(sat, band) * 2 ** 32),
                code_phase=code_phase,
                code_chip=chip,
                sec_index=sat.sec_start[band],
            )
            if band == E1:
                registers["count"] = sat.count
            else:
                registers["lfsr_start"] = sat.lfsr[band]
                registers["lfsr_state"] = tm.lfsr_after(band, sat.lfsr[band], chip)
            configs.append(tm.BandConfig(tile, slot, band, **registers))
    return configs


def drift_state(sat, configs):
    """Loop state whose updates give back the written words, with every lane fixed."""
    words = {c.band: c for c in configs if c.satellite == sat.number}
    e1_word = tm.wrap(words[E1].carr_freq, 32)
    carrier = [e1_word]
    for band, aid in ((E5A, tm.AID_E5A), (E5B, tm.AID_E5B)):
        carrier.append(tm.wrap(words[band].carr_freq - ((e1_word * aid) >> 24), 32))
    code = [words[E1].code_freq - ((e1_word * tm.AID_CODE_E1) >> 24)]
    for band in (E5A, E5B):
        code.append(words[band].code_freq - ((e1_word * tm.AID_CODE_E5) >> 24))
    state = tm.SatelliteState(carrier, code, sat.secondary)
    n_e1, n_a, n_b = (sat.integers[band] for band in BANDS)
    for step, integer in enumerate((n_b - n_a, n_e1 - n_a, n_e1)):
        state.average[step] = tm.wrap(integer, 24) << 16
        state.counts[step] = 255
        state.fixed[step] = True
        state.started[step] = True
    state.lock = [DRIFT_LOCK] * 3
    return state


def run_drift_datapath(datapath, e5_slots):
    """Dumps of the streams in segments of DRIFT_CHUNK test windows."""
    dumps = []
    for window in range(0, -(-e5_slots // 96), DRIFT_CHUNK):
        for band in BANDS:
            slots = tm.TEST_SLOTS[band]
            dumps.extend(datapath._segment(datapath.groups[band], window * slots, (window + DRIFT_CHUNK) * slots))
    return dumps


def drift_jobs(satellites, states, dumps, registers):
    """Records of the satellite jobs in E1 order, with the last slot of each job's E1 dump."""
    records = []
    for sat, state in zip(satellites, states):
        own = [d for d in dumps if d.config.satellite == sat.number]
        e1_dumps = sorted((d for d in own if d.config.band == E1), key=lambda d: d.last_slot)
        for e1 in e1_dumps:
            job = {E1: e1}
            for band in (E5A, E5B):
                match = [d for d in own if d.config.band == band and d.count == e1.count]
                job[band] = match[0] if len(match) == 1 else None
            updates, record, detail = tm.run_job(sat.number, state, job, registers)
            for band, (carrier_word, code_word) in updates.items():
                config = job[band].config
                if (carrier_word, code_word) != (tm.wrap(config.carr_freq, 32), config.code_freq):
                    raise SystemExit("epoch drift case: an update changes the words of %s" % tm.BAND_NAMES[band])
            if detail["kind"] != 3:
                raise SystemExit("epoch drift case: satellite %d lost its fix in the model" % sat.number)
            records.append((record, e1.last_slot))
    return records


def drift_lines(satellites, dumps):
    """Expected prompt words with their last slot and flags, and the run's figures."""
    secondary = {sat.number: sat.secondary for sat in satellites}
    lines = []
    previous = {}
    lengths = {}
    changes = 0
    for dump in sorted(dumps, key=lambda d: (d.config.tag, d.last_slot)):
        tag = dump.config.tag
        chip = secondary[dump.config.satellite][dump.config.band][dump.secondary]
        first = tag not in previous
        changed = not first and chip != previous[tag][0]
        if not first and dump.config.band != E1:
            lengths.setdefault(tag, []).append(dump.last_slot - previous[tag][1])
            changes += int(changed)
        previous[tag] = (chip, dump.last_slot)
        flags = int(changed) | (int(first) << 1)
        lines.append("%016X%07X%X" % (dump.prompt_word(), dump.last_slot, flags))
    crossings = sum(abs(length - EPOCH_SLOTS) for band_lengths in lengths.values() for length in band_lengths)
    return lines, crossings, changes


def epoch_drift_case():
    rng, satellites = drift_scenario()
    for sat in satellites:
        sat.codes = {band: tm.e5_code(band, sat.lfsr[band]) for band in (E5A, E5B)}
    e5_slots = math.ceil(6 * DRIFT_RHO) + DRIFT_EPOCHS * EPOCH_SLOTS + DRIFT_TAIL
    e1_slots = (2 * e5_slots) // 3
    streams = {E1: drift_signal(rng, satellites, E1, e1_slots),
               E5A: drift_signal(rng, satellites, E5A, e5_slots),
               E5B: drift_signal(rng, satellites, E5B, e5_slots)}

    configs = drift_configs(satellites)
    memories = [[0] * 512 for _ in range(4)]
    for sat in satellites:
        tile, slot = divmod(sat.number, 4)
        memories[tile][128 * slot:128 * slot + 128] = tm.code_rows(sat.e1_data, sat.e1_pilot)
    datapath = tm.Datapath(configs, memories, streams, test_mode=False)
    dumps = [d for d in run_drift_datapath(datapath, e5_slots)
             if d.last_slot < (e1_slots if d.config.band == E1 else e5_slots)]
    late = [d for d in dumps if d.config.band != E1 and d.last_slot > e5_slots - DRIFT_TAIL // 2]
    if late:
        raise SystemExit("epoch drift case: an E5 integration ends in the tail of the streams")

    registers = tm.LoopRegisters(**DRIFT_REGISTERS)
    states = [drift_state(sat, configs) for sat in satellites]
    writes = registers.writes(test_mode=False)
    for sat in satellites:
        tile, slot = divmod(sat.number, 4)
        writes += memory_writes(0x4000 + 0x2000 * tile, memories[tile][128 * slot:128 * slot + 128], 128 * slot)
    for config in configs:
        for register, data in config.register_writes():
            writes.append((band_register(config.tile, config.index, register), data))
    for sat, state in zip(satellites, states):
        writes += state_writes(state.rows(sat.number))
    writes.append((SAT_ENABLE, sum(1 << sat.number for sat in satellites)))
    writes.append(MARKER)

    records = drift_jobs(satellites, states, dumps, registers)
    readback = []
    for sat, state in zip(satellites, states):
        for bank, row, value in state.rows(sat.number):
            if bank != 2:
                readback.append((state_address(bank, row, 0), value & tm.MASK32))
                readback.append((state_address(bank, row, 1), value >> 32))
    lines, crossings, changes = drift_lines(satellites, dumps)

    folder = os.path.join(output_root, "epoch_drift")
    os.makedirs(folder, exist_ok=True)
    write_lines(folder, "apb.hex", ["%04X%08X" % (address, data & tm.MASK32) for address, data in writes])
    write_lines(folder, "e1.hex", streams[E1].hex_lines())
    write_lines(folder, "e5a.hex", streams[E5A].hex_lines())
    write_lines(folder, "e5b.hex", streams[E5B].hex_lines())
    write_lines(folder, "params.hex", ["%08X" % (2 * e5_slots)])
    write_lines(folder, "dumps.hex", lines)
    write_lines(folder, "records.hex", ["%016X%08X" % pair for pair in records])
    write_lines(folder, "readback.hex", ["%04X%08X" % (address, data & tm.MASK32) for address, data in readback])
    integers = expected_integers(dict(satellites=satellites))
    write_lines(folder, "expect.hex", ["%X%06X%06X%06X" % ((sat.number,) + tuple(n & 0xFFFFFF for n in row))
                                       for sat, row in zip(satellites, integers)])
    for sat in satellites:
        print("epoch_drift: satellite %2d at %+6.0f m/s, Doppler %+6.0f Hz on E1, %+6.0f Hz on E5a"
              % (sat.number, sat.speed, -sat.speed / SPEED_OF_LIGHT * E1_CARRIER_HZ,
                 -sat.speed / SPEED_OF_LIGHT * E5A_CARRIER_HZ))
    print("epoch_drift: %d epochs, %d prompt words, %d records, %d sample-boundary crossings, "
          "%d E5 secondary sign changes" % (DRIFT_EPOCHS, len(lines), len(records), crossings, changes))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def compare_cases(fresh_root, committed_root, names):
    """Committed files that differ from fresh ones, are missing or are extra."""
    differences = []
    for name in names:
        fresh = os.path.join(fresh_root, name)
        committed = os.path.join(committed_root, name)
        files = set(os.listdir(fresh))
        if os.path.isdir(committed):
            files |= set(os.listdir(committed))
        for file_name in sorted(files):
            path = os.path.join(committed, file_name)
            if not os.path.isfile(path):
                differences.append((path, "missing"))
            elif not os.path.isfile(os.path.join(fresh, file_name)):
                differences.append((path, "not generated"))
            else:
                with open(path, "rb") as old, open(os.path.join(fresh, file_name), "rb") as new:
                    old_lines = old.read().splitlines()
                    new_lines = new.read().splitlines()
                if old_lines != new_lines:
                    first = next((n for n, (a, b) in enumerate(zip(old_lines, new_lines)) if a != b),
                                 min(len(old_lines), len(new_lines)))
                    differences.append((path, "differs from line %d" % (first + 1)))
    return differences


def main():
    global output_root
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASE_NAMES),
                        help="cases to generate, from %s" % ", ".join(CASE_NAMES + BUILD_CASES))
    parser.add_argument("--check", action="store_true",
                        help="compare the case files with freshly generated ones instead of writing them")
    parser.add_argument("--cases-dir", default=CASES,
                        help="folder of the case files that --check compares (default tests/cases)")
    parser.add_argument("--out",
                        help="folder that receives the case folders (default tests/cases), needed by %s"
                        % ", ".join(BUILD_CASES))
    arguments = parser.parse_args()
    unknown = [case for case in arguments.cases if case not in CASE_NAMES + BUILD_CASES]
    if unknown:
        parser.error("unknown case %s" % ", ".join(unknown))
    built = [case for case in arguments.cases if case in BUILD_CASES]
    if built and arguments.check:
        parser.error("%s has no committed files to check" % ", ".join(built))
    if built and not arguments.out:
        parser.error("%s is generated at build time and needs --out" % ", ".join(built))
    if arguments.out:
        output_root = arguments.out
    if arguments.check:
        output_root = tempfile.mkdtemp(prefix="cases_")
    try:
        for case in arguments.cases:
            {"datapath": datapath_case, "fixing": fixing_case, "fullscale": fullscale_case,
             "loops": loops_case, "epoch_drift": epoch_drift_case}[case]()
        if arguments.check:
            differences = compare_cases(output_root, arguments.cases_dir, arguments.cases)
            for path, reason in differences:
                print("check: %s %s" % (path, reason))
            if differences:
                raise SystemExit("check: %d case files are out of date" % len(differences))
            print("check: %d cases match the committed files" % len(arguments.cases))
    finally:
        if arguments.check:
            shutil.rmtree(output_root)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# load_rates.py: register group load rates from a workload VCD
# ===========================================================================
# Usage: scripts/load_rates.py VCD FROM_NS TO_NS [SCOPE]
import re
import sys

# ---------------------------------------------------------------------------
# Register groups
# ---------------------------------------------------------------------------
# Each row: level, unit, instances below SCOPE, group, registers, flops per
# instance, load condition in RTL terms, and the condition that is evaluated
# where the RTL one is written as a shorthand.
BAND = "u_tile0.g_slot[{slot}].g_band[{band}].u_band"
E1_BANDS = [BAND.format(slot=slot, band=0) for slot in range(4)]
E5_BANDS = [BAND.format(slot=slot, band=band) for slot in range(4) for band in (1, 2)]

GROUPS = [
    ("tile", "chan_band E1", E1_BANDS, "Oscillator phases", "carr_phase_q, code_phase_q", 64,
     "advance | write_carr_phase | write_code_phase", None),
    ("tile", "chan_band E5", E5_BANDS, "Oscillator phases", "carr_phase_q, code_phase_q", 64,
     "advance | write_carr_phase | write_code_phase", None),
    ("tile", "chan_band E1", E1_BANDS, "Carrier cycles", "carr_cycles_q", 24,
     "advance & carr_wrap | write_carr_cycles", None),
    ("tile", "chan_band E5", E5_BANDS, "Carrier cycles", "carr_cycles_q", 24,
     "advance & carr_wrap | write_carr_cycles", None),
    ("tile", "chan_band E1", E1_BANDS, "Chip and secondary index", "chip_q, sec_q", 21,
     "advance & code_carry | write_code_chip | write_sec_index", None),
    ("tile", "chan_band E5", E5_BANDS, "Chip and secondary index", "chip_q, sec_q", 21,
     "advance & code_carry | write_code_chip | write_sec_index", None),
    ("tile", "chan_band E5", E5_BANDS, "Code LFSRs", "u_code.r1_q, r2_q", 28,
     "advance & code_carry | g_e5_code.write_lfsr_state", None),
    ("tile", "chan_band E1", E1_BANDS, "Carrier offset phase", "offset_phase_q", 32,
     "advance | ~running_q", None),
    ("tile", "chan_band E5", E5_BANDS, "Carrier offset phase", "offset_phase_q", 32,
     "advance | ~running_q", None),
    ("tile", "chan_band E1", E1_BANDS, "Accumulators", "total_q", 140,
     "code_slot_q | load", None),
    ("tile", "chan_band E5", E5_BANDS, "Accumulators", "total_q", 120,
     "code_slot_q | load", None),
    ("tile", "chan_band E1", E1_BANDS, "Dump phases", "dump_cycles_q .. dump_sec_q", 77,
     "finish", None),
    ("tile", "chan_band E5", E5_BANDS, "Dump phases", "dump_cycles_q .. dump_sec_q, dump_time_q", 93,
     "finish", None),
    ("tile", "chan_band E1", E1_BANDS, "Dump totals and count", "dump_total_q, dump_count_q", 156,
     "close", None),
    ("tile", "chan_band E5", E5_BANDS, "Dump totals and count", "dump_total_q, dump_count_q", 136,
     "close", None),
    ("tile", "chan_band E1", E1_BANDS, "Integration count", "count_q", 16,
     "close | g_e1_count.write_count", None),
    ("tile", "chan_band E1", E1_BANDS, "Frequency words and offset", "carr_freq_q, code_freq_q, carr_offset_q", 96,
     "write_carr_freq | write_code_freq | write_carr_offset | update_apply", None),
    ("tile", "chan_band E5", E5_BANDS, "Frequency words and offset", "carr_freq_q, code_freq_q, carr_offset_q", 96,
     "write_carr_freq | write_code_freq | write_carr_offset | update_apply", None),
    ("tile", "chan_band E5", E5_BANDS, "LFSR start", "lfsr_start_q", 28,
     "g_e5_code.write_lfsr_start", None),
    ("tile", "chan_band E1", E1_BANDS, "E1 code words", "pilot_*_q, data_*_q", 257,
     "g_e1_code.crossing | fetch_fill", None),
    ("tile", "chan_band E1", E1_BANDS, "Read data", "access_rdata", 32,
     "access_select", None),
    ("tile", "chan_band E5", E5_BANDS, "Read data", "access_rdata", 32,
     "access_select", None),
    ("tile", "tile_dump", ["u_tile0.u_dump"], "Prompt word", "prompt_word_q, prompt_tag_q", 60,
     "pick_any", None),
    ("tile", "tile_dump", ["u_tile0.u_dump"], "Prompt output", "pmt_data[63:8], pmt_tag", 60,
     "(~pmt_valid | pmt_ready) & prompt_valid_q", None),
    ("tile", "tile_dump", ["u_tile0.u_dump"], "Dump beat output", "dmp_data, dmp_tag", 132,
     "sequence_q", None),
    ("tile", "tile_config", ["u_tile0.u_config"], "Code memory access", "memory_wdata, memory_row, memory_write, memory_upper", 43,
     "access_valid & ~access_addr[10]", None),
    ("tile", "tile_config", ["u_tile0.u_config"], "Read answer", "cfg_rdata", 32,
     "register_read_q | memory_done", None),

    ("top", "loop_sched", ["u_loop_sched"], "Dump waits", "wait_q", 64,
     "any s: ~pending_q[3s] | ~wait_q[s][3]",
     " | ".join(f"~pending_q[{3 * s}] | ~wait_q[{s}][3]" for s in range(16))),
    ("top", "loop_sched", ["u_loop_sched"], "Slot grid", "slot_valid_q, slot_formed_q, slot_sat_q", 36,
     "grid_wrap | answer_first & answer_formed", None),
    ("top", "loop_sched", ["u_loop_sched"], "First-beat fields", "prompt_i_q, prompt_q_q, early_late_*_q", 246,
     "beat_first_half", None),
    ("top", "loop_sched", ["u_loop_sched"], "Second-beat fields", "phase_band_q, count_q, time_e5a_q, code_e5a_q", 183,
     "beat_second_half", None),
    ("top", "loop_sched", ["u_loop_sched"], "Busy flags", "busy_q", 16,
     "launch | release_short & ~slot_formed_q[1] | release_long", None),
    ("top", "loop_sched", ["u_loop_sched"], "Cancel flags", "cancel_q", 16,
     "launch | |(busy_q & ~cfg_sat_enable)", None),
    ("top", "loop_sched", ["u_loop_sched"], "Active flags", "active_q", 16,
     "release_short & slot_formed_q[1] | release_long", None),
    ("top", "loop_sched", ["u_loop_sched"], "Overrun flags", "noted_q", 16,
     "~&active_q | |overrun_new", None),
] + [
    ("top", "loop_disc", ["u_loop_disc"], f"CORDIC stage {k}", f"stage_q[{k}]", 106,
     f"stage_cycle_q[{k - 1}][2] | stage_cycle_q[{k}][0] | stage_cycle_q[{k}][1]" if k else
     "item_valid | stage_cycle_q[0][0] | stage_cycle_q[0][1]", None)
    for k in range(5)
] + [
    ("top", "loop_disc", ["u_loop_disc"], f"Divider stage {k}", f"divider_q[{k}]", 60,
     f"divider_cycle_q[{k - 1}][2] | divider_cycle_q[{k}][0] | divider_cycle_q[{k}][1]" if k else
     "stage_cycle_q[4][2] | divider_cycle_q[0][0] | divider_cycle_q[0][1]", None)
    for k in range(5)
] + [
    ("top", "loop_disc", ["u_loop_disc"], "Sign stage", "sign_*_q", 25,
     "divider_cycle_q[4][2]", None),
    ("top", "loop_disc", ["u_loop_disc"], "Code discriminator", "delta_q", 16,
     "sign_valid_q", None),
    ("top", "loop_filter", ["u_loop_filter"], "First stage", "first_*_q", 159,
     "phase_valid", None),
    ("top", "loop_filter", ["u_loop_filter"], "Second stage", "second_*_q", 96,
     "first_valid_q", None),
    ("top", "loop_filter", ["u_loop_filter"], "Carrier partial sums", "carrier_partial_q", 192,
     "second_first_q", None),
    ("top", "loop_filter", ["u_loop_filter"], "Aid operand", "aid_operand_q", 32,
     "second_first_q & second_band_q == 2'd0", None),
    ("top", "loop_filter", ["u_loop_filter"], "Code base", "base_partial_q, base_nominal_q, base_integral_q", 96,
     "base_valid_q[2]", None),
    ("top", "loop_filter", ["u_loop_filter"], "Code term", "term_*_q", 39,
     "delta_valid", None),
    ("top", "loop_filter", ["u_loop_filter"], "Update words", "word_*_q", 135,
     "term_valid_q", None),
] + [
    ("top", "loop_constant_multiplier", [f"{unit}.{name}"], f"{name}: {group}", registers, flops, condition, None)
    for unit, name, steps in (("u_loop_filter", "u_carrier_aid", "sum_step_q == 3'd2 | sum_step_q == 3'd6"),
                              ("u_loop_filter", "u_code_aid", "sum_step_q == 4'd3 | sum_step_q == 4'd7"),
                              ("u_amb_fix", "u_wide_to_narrow", "sum_step_q == 3'd4"))
    for group, registers, flops, condition in (
        ("operand", "operand_q", 40 if name == "u_wide_to_narrow" else 32, "start"),
        ("terms", "term_a_q, term_b_q, carry_q, first_q", 99 if name == "u_wide_to_narrow" else 83, "prepare"),
        ("accumulator", "accumulator_q", 48 if name == "u_wide_to_narrow" else 40, "sum_valid_q"),
        ("products", "result_q", 40 if name == "u_wide_to_narrow" else 64, f"sum_valid_q & ({steps})"))
] + [
    ("top", "loop_state", ["u_loop_state"], "Window request", "window_write_q .. window_wdata_q", 44,
     "lsw_valid & ~window_pending_q", None),
] + [
    ("top", "loop_state", ["u_loop_state"], f"Bank {bank} inputs", f"memory_row_q[{bank}], memory_wdata_q[{bank}], memory_half_q[{bank}]", 74,
     f"request_valid[{bank}] | window_bank_grant[{bank}]", None)
    for bank in range(4)
] + [
    ("top", "loop_state", ["u_loop_state"], f"Bank {bank} read data", f"rdata_q[{bank}]", 64,
     f"pipeline_return_q[{bank}]", None)
    for bank in range(4)
] + [
    ("top", "loop_state", ["u_loop_state"], f"Bank {bank} window word", f"window_word_q[{bank}]", 32,
     f"window_return_q & window_return_bank_q == 2'd{bank}", None)
    for bank in range(4)
] + [
    ("top", "loop_state", ["u_loop_state"], "Window read data", "window_rdata_q", 32,
     "window_capture_q", None),
    ("top", "amb_fix", ["u_amb_fix"], "Job capture", "sat_q .. code_q", 190, "job_valid", None),
    ("top", "amb_fix", ["u_amb_fix"], "Time in chips", "time_chips_q", 30, "tick_q[2]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Range", "range_q", 30, "tick_q[3]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Wide-lane inputs", "wide_residual_q, lane_old_q[1], error_old_q, extra_float_q, range_39_q", 184,
     "tick_q[4]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Extra-wide inputs", "extra_residual_q, lane_old_q[0]", 90, "tick_q[5]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Wide float", "wide_float_q, lane_old_q[2]", 90, "tick_q[6]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Record fields", "record_*_q", 64, "tick_q[9]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Narrow float", "narrow_float_q", 40, "tick_q[11]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Lane difference", "lane_difference_q", 40,
     "tick_q[10] | tick_q[11] | tick_q[12]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Lane mean", "lane_mean_q, lane_fixed_old_q", 51,
     "tick_q[11] | tick_q[12] | tick_q[13]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Lane results", "lane_out_q, lane_fixed_before_q", 153,
     "tick_q[12] | tick_q[13] | tick_q[14]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Raw error", "error_raw_q", 40, "tick_q[12]", None),
    ("top", "amb_fix", ["u_amb_fix"], "New error and steering", "error_new_q, steer_enable_q, steer_error_q", 29,
     "tick_q[13]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Hold stage", "hold_*_q", 230, "tick_q[17]", None),
    ("top", "amb_fix", ["u_amb_fix"], "Record word", "record_q", 64, "tick_q[22]", None),
    ("top", "reg_file", ["u_reg_file"], "Access", "access_write_q, access_offset_q, access_wdata_q", 39,
     "access_valid", None),
    ("top", "reg_file", ["u_reg_file"], "Satellite enables", "sat_enable", 16,
     "write & access_offset_q == 6'h02", None),
    ("top", "reg_file", ["u_reg_file"], "Loop gains", "kp1, ki1, kf, kp5, ki5, kc, ks", 35,
     "write & (access_offset_q == 6'h08 | access_offset_q == 6'h09 | access_offset_q == 6'h0A)", None),
    ("top", "reg_file", ["u_reg_file"], "Lock settings", "lock_thr, lock_cnt", 24,
     "write & access_offset_q == 6'h0B", None),
    ("top", "reg_file", ["u_reg_file"], "Fix settings", "fix_m, fix_l, fix_thr", 29,
     "write & access_offset_q == 6'h0C", None),
    ("top", "reg_file", ["u_reg_file"], "Queue drop count", "queue_drops_q", 16,
     "queue_drop_q & queue_drops_q != 16'hFFFF", None),
    ("top", "reg_file", ["u_reg_file"], "Job overrun count", "job_overruns_q", 16,
     "job_overrun_q & job_overruns_q != 16'hFFFF", None),
    ("top", "reg_file", ["u_reg_file"], "Read answer", "access_rdata", 32,
     "access_valid_q & ~access_write_q", None),
    ("top", "meas_queue", ["u_meas_queue"], "Record input", "rec_data_q", 64, "rec_valid", None),
    ("top", "dump_merge", ["u_dump_merge"], "Merge register", "merge_data_q, merge_tag_q, last_q", 72, "take", None),
    ("top", "dump_merge", ["u_dump_merge"], "Dump output", "dump_data, dump_tag", 70, "merge_valid_q", None),
    ("top", "cfg_bridge", ["u_cfg_bridge"], "Command", "cmd_write_q, cmd_addr_q, cmd_wdata_q", 47,
     "state_q == IDLE & req_sync & apb_ready", "state_q == 2'd0 & req_sync & apb_ready"),
    ("top", "cfg_bridge", ["u_cfg_bridge"], "Response", "resp_q", 32,
     "state_q == WAIT & |taken", "state_q == 2'd2 & |taken"),
    ("top", "smp_dist", ["u_smp_dist"], "E5 slot count and time", "e5_started_q, e5_count_q, e5_time_q", 24,
     "~e5_ready | e5_origin | e5_counted", None),
    ("top", "smp_dist", ["u_smp_dist"], "E5 sample output", "smp_e5a_data, smp_e5b_data, smp_e5_time", 32,
     "e5_slot", None),
]


# ---------------------------------------------------------------------------
# Conditions
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\s*(?:(\d+'[bdh][0-9a-fA-F_]+|\d+)|([A-Za-z_][\w.]*(?:\[\d+(?::\d+)?\])*)|(==|!=|[&|~!()]))")


def fail(message):
    print(f"LOAD_RATES FAIL: {message}")
    sys.exit(1)


def number(text):
    if "'" not in text:
        return int(text), 32
    width, value = text.split("'")
    base = {"b": 2, "d": 10, "h": 16}[value[0]]
    return int(value[1:].replace("_", ""), base), int(width)


class Condition:
    """One load condition compiled to Python over a list of traced values."""

    def __init__(self, text, scope, variables):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                fail(f"cannot read condition '{text}' at '{text[position:]}'")
            self.tokens.append(match.groups())
            position = match.end()
        self.scope = scope
        self.variables = variables
        self.slots = []
        self.position = 0
        source, _ = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"trailing text in condition '{text}'")
        self.function = eval(f"lambda v: 1 if ({source}) else 0")

    def peek(self):
        return self.tokens[self.position][2] if self.position < len(self.tokens) else None

    def take(self):
        if self.position == len(self.tokens):
            fail("a condition ends in an operator")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def parse_or(self):
        left, width = self.parse_and()
        while self.peek() == "|":
            self.take()
            right, right_width = self.parse_and()
            left, width = f"({left} | {right})", max(width, right_width)
        return left, width

    def parse_and(self):
        left, width = self.parse_compare()
        while self.peek() == "&":
            self.take()
            right, right_width = self.parse_compare()
            left, width = f"({left} & {right})", max(width, right_width)
        return left, width

    def parse_compare(self):
        left, width = self.parse_unary()
        if self.peek() in ("==", "!="):
            operator = self.take()[2]
            right, _ = self.parse_unary()
            return f"int({left} {operator} {right})", 1
        return left, width

    def parse_unary(self):
        operator = self.peek()
        if operator in ("~", "!", "|", "&"):
            self.take()
            operand, width = self.parse_unary()
            mask = (1 << width) - 1
            if operator == "~":
                return f"({operand} ^ {mask})", width
            if operator == "!":
                return f"int({operand} == 0)", 1
            if operator == "|":
                return f"int({operand} != 0)", 1
            return f"int({operand} == {mask})", 1
        if operator == "(":
            self.take()
            inner, width = self.parse_or()
            if self.peek() != ")":
                fail("unbalanced parenthesis in a condition")
            self.take()
            return inner, width
        literal, name, symbol = self.take()
        if literal:
            value, width = number(literal)
            return str(value), width
        if symbol:
            fail(f"unexpected '{symbol}' in a condition")
        return self.signal(name)

    def signal(self, name):
        # A packed array is traced as one vector per element, so the last
        # select is a bit of the traced vector named by the ones before it
        base = re.match(r"[\w.]+", name).group(0)
        selects = re.findall(r"\[([^]]+)\]", name)
        path = f"{self.scope}.{name}"
        high = low = None
        if path not in self.variables and selects:
            path = f"{self.scope}.{base}" + "".join(f"[{item}]" for item in selects[:-1])
            bounds = selects[-1].split(":")
            high, low = int(bounds[0]), int(bounds[-1])
        if path not in self.variables:
            fail(f"{self.scope}.{name} is not in the VCD")
        code, width, lsb = self.variables[path]
        if code not in self.slots:
            self.slots.append(code)
        value = f"v[{self.slots.index(code)}]"
        if high is None:
            return value, width
        high -= lsb
        low -= lsb
        if low < 0 or high >= width:
            fail(f"{name} lies outside {path}")
        return f"(({value} >> {low}) & {(1 << (high - low + 1)) - 1})", high - low + 1


# ---------------------------------------------------------------------------
# VCD
# ---------------------------------------------------------------------------
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(handle):
    scopes, variables, scale = [], {}, None
    words = []
    for line in handle:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(words[1:-1]))
            if not match or match.group(2) not in UNITS:
                fail(f"cannot read the timescale '{' '.join(words)}'")
            scale = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                lsb = min(int(bound) for bound in words[5].strip("[]").split(":"))
            variables[".".join(scopes + [name])] = (code, width, lsb)
        elif words[0] == "$enddefinitions":
            if scale is None:
                fail("the VCD has no $timescale")
            return variables, scale
        words = []
    fail("the VCD ends before $enddefinitions")


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: scripts/load_rates.py VCD FROM_NS TO_NS [SCOPE]")
    path, start, end = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    scope = sys.argv[4] if len(sys.argv) == 5 else "TOP.trk_tb.dut"
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    variables, scale = read_header(handle)

    clock_path = f"{scope}.core_clk"
    if clock_path not in variables:
        fail(f"{clock_path} is not in the VCD")
    clock = variables[clock_path][0]

    # Conditions of every copy
    rows = []
    watched = {clock}
    for level, unit, instances, group, registers, flops, condition, traced in GROUPS:
        compiled = [Condition(traced or condition, f"{scope}.{instance}", variables) for instance in instances]
        for item in compiled:
            watched.update(item.slots)
        rows.append((level, unit, group, flops, condition, compiled, [0] * len(compiled)))

    # Values before each rising edge, since the VCD holds them after it
    state = {}
    edges = 0
    first_time = None
    changes = {}
    time = 0.0

    def settle():
        nonlocal edges
        if state.get(clock) == 0 and changes.get(clock) == 1 and start < time <= end:
            edges += 1
            for row in rows:
                for index, item in enumerate(row[5]):
                    row[6][index] += item.function([state[code] for code in item.slots])
        state.update(changes)

    for line in handle:
        kind = line[:1]
        if kind == "#":
            settle()
            changes = {}
            time = int(line[1:]) * scale
            if first_time is None:
                first_time = time
        elif kind in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].strip()
            if code in watched:
                changes[code] = 1 if kind == "1" else 0
        elif kind == "b":
            value, code = line[1:].split()
            if code in watched:
                changes[code] = int(re.sub("[xzXZ]", "0", value), 2)
        elif kind in ("r", "$") or not line.strip():
            continue
        else:
            fail(f"cannot read VCD line '{line.strip()}'")
    settle()

    if first_time is None or first_time > start or time < end:
        fail(f"the VCD covers {first_time} to {time} ns, not the window {start:.0f} to {end:.0f} ns")
    missing = [code for code in watched if code not in state]
    if missing:
        fail(f"{len(missing)} traced signals never got a value")
    if edges == 0:
        fail("no core_clk edge in the window")

    # Table
    print(f"Window {start:.0f} to {end:.0f} ns, {edges} core_clk cycles")
    print(f"{'Level':5}  {'Unit':24}  {'Group':32}  {'Flops':>5}  {'Copies':>6}  {'Rate':>7}  {'Min':>7}  {'Max':>7}  Condition")
    for level, unit, group, flops, condition, compiled, counts in rows:
        rates = [count / edges for count in counts]
        mean = sum(rates) / len(rates)
        print(f"{level:5}  {unit:24}  {group:32}  {flops:5d}  {len(rates):6d}  {mean:7.4f}  {min(rates):7.4f}  {max(rates):7.4f}  {condition}")
    print("LOAD_RATES DONE")


main()

#!/usr/bin/env python3
"""Test case generator"""

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erg  # noqa: E402
import radar  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
TRACE_DIR = os.path.join(ROOT, "build", "model", "trace")

# Loop settings every case writes
TUNED = {
    "DET_THRESHOLD": 0x040000,
    "CHECK_THRESHOLD": 16,
    "LOCK_THRESHOLD": 0x020000,
    "LOOP_GAINS": 0xC0A5,
    "PULLIN_DUMPS": 8,
    "LOSS_DUMPS": 4,
}

REGISTER_ADDRESS = {name: address for address, (name, _, _) in erg.TOP_REGISTERS.items()}


def step_of(hertz):
    """Carrier or Doppler step per sample in 2^-24 turn."""
    return int(round(hertz / radar.SAMPLE_RATE * (1 << 24)))


def chip_step_of(chips_per_second):
    return int(round(chips_per_second / radar.SAMPLE_RATE * (1 << 24)))


@dataclass
class Target:
    delay: float          # chips
    doppler_hz: float
    gain: int

    def entry(self):
        delay = int(round(self.delay * 512))
        doppler = step_of(self.doppler_hz) & 0x3FFF
        return delay | (doppler << 24) | (self.gain << 38)


@dataclass
class Case:
    name: str
    about: str
    cycles: int
    code_length: int = 1023
    start: int = 40
    stop: int = None                  # first cycle without the transmission, if it stops
    valid_from: int = 0
    amplitude: float = 1000.0
    chip_rate: float = 100e6          # radar chips per second
    chip_step: int = None             # programmed CHIP_STEP, nominal rate if None
    chip_offset: float = 0.37         # radar chip position at the start cycle
    carrier_hz: float = 0.0           # radar carrier offset
    car_step: int = None              # programmed CAR_STEP, from carrier_hz if None
    phase0: float = 0.6
    noise: int = 20
    seed: int = 1
    run: int = 1
    frame_steps: int = 1
    step_periods: int = 1
    enables: tuple = (0b11, 0b11, 0b11, 0b11)
    steps: list = field(default_factory=list)   # steps[s][2p + slot] = Target
    compare_all: bool = True
    locks: bool = True
    registers: dict = field(default_factory=dict)
    frame_changes: tuple = ()         # (k, value): FRAME_STEPS written after the k-th seq_fetch of lock
    period_writes: tuple = ()         # (k, lines, register, value): a write landing that many lines before the
                                      # k-th period start of lock in the advanced stream (after it if negative)
    skips_last_chip: bool = False     # sample 0 must step from chip N - 2 into chip 0 while locked
    inverted_chips: int = 0           # every k-th chip of each odd code period is sent inverted
    results: bool = False             # also write results.hex with the dumps, checks and period starts
    loop_stop: bool = False           # also write frozen.hex, the DAC stream with the loop frozen at one correction
    step_drop: int = 0                # CHIP_STEP lowered by this for the loop update that lands just after a locked wrap


# Configuration stream

def write_packet(address, values):
    words = [(0, (0x01 << 24) | address)]
    words += [(0, value & 0xFFFFFFFF) for value in values]
    words[-1] = (1, words[-1][1])
    return words


def configuration_settings(case):
    settings = dict(TUNED)
    settings.update({
        "CODE_LEN": case.code_length,
        "CHIP_STEP": case.chip_step if case.chip_step is not None else chip_step_of(case.chip_rate),
        "CAR_STEP": (case.car_step if case.car_step is not None else step_of(case.carrier_hz)) & erg.MASK24,
        "FRAME_STEPS": case.frame_steps,
        "STEP_PERIODS": case.step_periods,
    })
    settings.update(case.registers)
    return settings


def configuration(case):
    settings = configuration_settings(case)

    # Top registers 0x02 to 0x0C in one packet
    first, last = 0x02, 0x0C
    values = [settings[erg.TOP_REGISTERS[a][0]] for a in range(first, last + 1)]
    words = write_packet(first, values)

    # Frame tables, one entry a packet through FT_ADDR, FT_LOW and FT_HIGH
    for p in range(erg.PARTITIONS):
        base = erg.PARTITION_BASE + 0x100 * p
        for s, targets in enumerate(case.steps):
            for slot in range(erg.TARGETS):
                entry = targets[erg.TARGETS * p + slot].entry()
                words += write_packet(base + erg.FT_ADDR,
                                      [(s << 2) | slot, entry & 0xFFFFFFFF, entry >> 32])
        words += write_packet(base + erg.TARGET_ENABLE, [case.enables[p]])

    # Start last
    words += write_packet(REGISTER_ADDRESS["CONTROL"], [case.run])
    return words


def stimulus(case):
    code = radar.random_code(case.code_length, case.seed)
    adc = radar.transmission(case.cycles, case.start, code, case.amplitude,
                             case.chip_rate / radar.SAMPLE_RATE, case.chip_offset, case.carrier_hz,
                             case.phase0, case.noise, case.seed, case.stop)
    if case.inverted_chips:
        adc = invert_chips(case, adc)
    valid = (np.arange(case.cycles) >= case.valid_from).astype(np.int64)
    return valid, adc


def invert_chips(case, adc):
    """Negate the samples of every k-th chip of the odd code periods, counted from the start of the transmission.

    A captured period and the next one then differ in every inverted chip, whatever their alignment to the code.
    """
    n = np.arange(2 * case.cycles, dtype=np.int64) - 2 * case.start
    rate = radar.fixed(case.chip_rate / radar.SAMPLE_RATE)
    chip = (radar.fixed(case.chip_offset) + np.maximum(n, 0) * rate) >> radar.FRACTION_BITS
    odd = (chip // case.code_length) % 2 == 1
    chosen = (n >= 0) & odd & ((chip % case.code_length) % case.inverted_chips == 0)
    samples = adc.reshape(-1, 2)
    samples[chosen] = -samples[chosen]
    return np.clip(samples, -2048, 2047).reshape(adc.shape)


# Host writes during a case

# The bench sends each write this many cycles after its seq_fetch, and the model lands it a nominal host path
# later. Every cycle between the fetch and its apply gives the same frame, so the margin to the apply covers the
# stream's latency.
WRITE_AFTER_FETCH = 16
WRITE_LANDING = 32
WRITE_MARGIN = 96


def landed(writes, landing=WRITE_LANDING):
    return [(line + landing, address, value) for line, address, value in writes]


def timed_writes(case, words, valid, adc):
    """(line, address, value) of each FRAME_STEPS write, placed after its seq_fetch in the run before it."""
    writes = []
    for k, value in case.frame_changes:
        trace = erg.simulate(words, valid, adc, landed(writes)).tracker.trace
        fetches = np.flatnonzero(trace["seq_fetch"])
        applies = np.flatnonzero(trace["seq_apply"])
        if k >= len(fetches):
            raise SystemExit(f"gen_cases: {case.name} has no seq_fetch {k}")
        line = int(fetches[k]) + WRITE_AFTER_FETCH
        after = applies[applies > fetches[k]]
        if not len(after) or after[0] - line < WRITE_MARGIN:
            raise SystemExit(f"gen_cases: {case.name} leaves no room for a write after seq_fetch {k}")
        writes.append((line, REGISTER_ADDRESS["FRAME_STEPS"], value))
    return writes


# A loop update that lowers sigma by more than sigma/48 moves the advanced position back. The generator picks the
# first correction that takes effect in the cycle after a locked wrap of the advanced positions, with every
# target active, and has the host lower CHIP_STEP by step_drop for it and raise it by as much for the next, so
# that the chip NCO comes back to the radar, before restoring it. Each write goes out this many cycles after the
# effect of the update before the one that it is meant for, so that it lands well clear of both updates' reads.
DROP_WRITE_AFTER = 64


def wrap_cycle(trace, j, length):
    """The advanced positions wrap from chip N - 1 into chip 0 inside cycle j or just before it."""
    chip0 = trace["trk_pos0"] >> 9
    chip1 = trace["trk_pos1"] >> 9
    last = length - 1
    return (chip0[j] == last and chip1[j] == 0) or (chip1[j - 1] == last and chip0[j] == 0 and chip1[j] == 0)


def drop_writes(case, words, valid, adc):
    """(line, address, value) of the CHIP_STEP writes around the update that lands after a locked wrap."""
    if not case.step_drop:
        return []
    result = erg.simulate(words, valid, adc)
    trace = result.tracker.trace
    together = np.logical_and.reduce([result.partitions[p].active[slot] for p in range(erg.PARTITIONS)
                                      for slot in range(erg.TARGETS) if case.enables[p] >> slot & 1])
    step = configuration_settings(case)["CHIP_STEP"]
    address = REGISTER_ADDRESS["CHIP_STEP"]
    for dump in result.tracker.dump_log:
        effect = dump["effect_cycle"]
        if effect + 2 * erg.DUMP_CYCLES >= case.cycles:
            break
        if together[effect - 1] and wrap_cycle(trace, effect - 1, case.code_length):
            print(f"  dump {dump['dump']} takes effect in {effect}, the cycle after a wrap")
            return [(effect - erg.DUMP_CYCLES + DROP_WRITE_AFTER, address, step - case.step_drop),
                    (effect + DROP_WRITE_AFTER, address, step + case.step_drop),
                    (effect + erg.DUMP_CYCLES + DROP_WRITE_AFTER, address, step)]
    raise SystemExit(f"gen_cases: {case.name} has no correction in the cycle after a locked wrap")


def missing_fall(case, result):
    """Check that the lowered update moves sample 0 back within chip 0 in the cycle after the wrap."""
    trace = result.tracker.trace
    pos0 = trace["trk_pos0"]
    pos1 = trace["trk_pos1"]
    sigma = trace["sigma"]
    on = trace["trk_locked"].astype(bool)
    falls = np.flatnonzero(on[:-1] & on[1:] & (pos0[1:] < pos1[:-1]) & (pos1[:-1] >> 9 == 0)) + 1
    if len(falls) != 1:
        return [f"{len(falls)} falls of the position within chip 0 while locked, expected 1"]
    fall = int(falls[0])
    problems = []
    if pos0[fall] >> 9 != 0 or not wrap_cycle(trace, fall - 1, case.code_length):
        problems.append(f"the fall in cycle {fall} does not stay in chip 0 just after a wrap")
    if sigma[fall - 1] - sigma[fall] <= sigma[fall - 1] // 48:
        problems.append(f"sigma falls by only {sigma[fall - 1] - sigma[fall]} in cycle {fall}")
    print(f"  cycle {fall}: trk_pos0 {pos0[fall]:06x} below trk_pos1 {pos1[fall - 1]:06x} of the wrap, sigma "
          f"{sigma[fall - 1]:06x} to {sigma[fall]:06x}")
    return problems


# Writes timed to the period starts of lock. The bench sends each CUT_LANDING lines before the model lands it, a
# nominal path through the stream and the decoder to the frame stepper's line. Every landing from CUT_SPREAD lines
# earlier to CUT_SPREAD later must give the same DAC lines, so the path need not be known exactly.
CUT_LANDING = 7
CUT_SPREAD = 12
STEP_FETCH, STEP_APPLY, STEP_PERIOD = 1, 2, 3


def locked_period_starts(trace, length):
    """Lines of the period starts of the advanced stream while locked: a wrap from chip N - 1 into chip 0 between
    the previous line's trk_pos1 and trk_pos0, or between trk_pos0 and trk_pos1, as the model's frame stepper
    finds them."""
    locked = trace["trk_locked"].astype(bool)
    chip0, chip1 = trace["trk_pos0"] >> 9, trace["trk_pos1"] >> 9
    previous = np.concatenate([[0], chip1[:-1]])
    wraps = ((previous == length - 1) & (chip0 == 0)) | ((chip0 == length - 1) & (chip1 == 0))
    return np.flatnonzero(locked & wraps)


def cut_writes(case, words, valid, adc):
    """(line, address, value) of each period write, as the bench sends it."""
    if not case.period_writes:
        return []
    starts = locked_period_starts(erg.simulate(words, valid, adc).tracker.trace, case.code_length)
    writes = []
    for k, lines, name, value in case.period_writes:
        if k >= len(starts):
            raise SystemExit(f"gen_cases: {case.name} has no period start {k} in lock")
        writes.append((int(starts[k]) - lines - CUT_LANDING, REGISTER_ADDRESS[name], value))
    return writes


def step_records(result):
    """(kind, line, step) of every seq_fetch, seq_apply and period start of lock, by line."""
    trace = result.tracker.trace
    records = [(STEP_FETCH, int(j), int(trace["seq_step"][j])) for j in np.flatnonzero(trace["seq_fetch"])]
    records += [(STEP_APPLY, int(j), int(trace["seq_step"][j])) for j in np.flatnonzero(trace["seq_apply"])]
    records += [(STEP_PERIOD, int(j), 0) for j in locked_period_starts(trace, result.tracker.length)]
    return sorted(records, key=lambda r: (r[1], r[0]))


def cut_problems(case, words, valid, adc, writes, result):
    """Check that each write that lowers STEP_PERIODS lands after the fetch point of a period without seq_fetch,
    that the DAC lines do not depend on the exact landing, and that every seq_apply follows its seq_fetch by at
    least 64 lines."""
    trace = result.tracker.trace
    starts = locked_period_starts(trace, case.code_length)
    fetches = np.flatnonzero(trace["seq_fetch"])
    reached = (trace["trk_pos1"] >> 9) >= case.code_length - erg.FETCH_LEAD_CHIPS
    problems = []
    periods = case.step_periods
    for (k, lines, name, value), (line, _, _) in zip(case.period_writes, writes):
        landing = line + CUT_LANDING
        if name == "STEP_PERIODS" and value < periods and lines > 0:
            first, end = int(starts[k - 1]), int(starts[k])
            point = first + int(np.flatnonzero(reached[first:end])[0])
            if landing <= point + CUT_SPREAD:
                problems.append(f"STEP_PERIODS {value} lands in line {landing}, too close to the fetch point {point}")
            if ((fetches >= first) & (fetches < end)).any():
                problems.append(f"the period from line {first} to {end} has a seq_fetch, so no step is cut")
            print(f"  STEP_PERIODS {value} lands in line {landing}: fetch point {point}, period start {end}")
        if name == "STEP_PERIODS":
            periods = value
    for shift in (-CUT_SPREAD, CUT_SPREAD):
        moved = erg.simulate(words, valid, adc, landed(writes, CUT_LANDING + shift)).dac
        if (moved != result.dac).any():
            first = int(np.flatnonzero((moved != result.dac).any(axis=1))[0])
            problems.append(f"landing the writes {shift} lines off changes DAC line {first}")
    for apply in np.flatnonzero(trace["seq_apply"]):
        before = fetches[fetches < apply]
        if not len(before) or apply - before[-1] < 64:
            problems.append(f"seq_apply in line {apply} without a seq_fetch 64 lines before it")
    return problems


# Case files

NEVER = 0xFFFFFFFF

def hex_lines(values, digits):
    return "".join(f"{int(v):0{digits}x}\n" for v in values)


def pack(fields, widths):
    word = 0
    for value, width in zip(fields, widths):
        word = (word << width) | (int(value) & ((1 << width) - 1))
    return word


def summary(case, result):
    tracker = result.tracker
    locks = tracker.locks
    lock_cycle = locks[0]["cycle"] if locks else NEVER
    accepted = [c for c in tracker.checks if c["passed"]]
    mismatches = accepted[0]["mismatches"] if accepted else 0

    # Steady state in DAC pin cycles: every enabled target active, or locked when none is enabled
    enabled = [(p, slot) for p in range(erg.PARTITIONS) for slot in range(erg.TARGETS)
               if case.enables[p] >> slot & 1]
    first, last = max(case.start, case.valid_from) + erg.LATENCY_CYCLES, tracker.cycles - 1
    if locks:
        if enabled:
            together = np.logical_and.reduce([result.partitions[p].active[slot] for p, slot in enabled])
        else:
            together = tracker.trace["trk_locked"].astype(bool)
        on = np.flatnonzero(together)
        first = int(on[0])
        end = np.flatnonzero(~together[first:])
        last = first + int(end[0]) - 1 if len(end) else tracker.cycles - 1 - erg.LATENCY_CYCLES
        first += erg.LATENCY_CYCLES
        last += erg.LATENCY_CYCLES
        if case.stop is not None:
            last = min(last, case.stop - 1 + erg.LATENCY_CYCLES)
    return dict(cycles=tracker.cycles, start=case.start, lock=lock_cycle, first=first, last=last,
                mismatches=mismatches, length=case.code_length, flags=int(case.compare_all))


# Records of results.hex: kind, case line and value
RESULT_DUMP, RESULT_CHECK, RESULT_PERIOD, RESULT_FROZEN = 1, 2, 3, 4


def period_starts(tracker):
    """Cycles that hold the first sample of a code period: each pull-in start, and each cycle in which chip N - 1
    is decided, which happens with the first sample of the next chip."""
    trace = tracker.trace
    last = tracker.length - 1
    starts = [cycle for cycle, state in tracker.state_log if state == erg.PULLIN]
    for k in range(2):
        decided = (trace["dec_count"] > k) & (trace[f"dec{k}_chip"] == last)
        starts += np.flatnonzero(decided).tolist()
    return sorted(starts)


def results(tracker):
    records = [(d["last_cycle"], RESULT_DUMP, abs(d["P_I"])) for d in tracker.dump_log]
    records += [(c["cycle"], RESULT_CHECK, (int(c["passed"]) << 16) | c["mismatches"]) for c in tracker.checks]
    records += [(cycle, RESULT_PERIOD, 0) for cycle in period_starts(tracker)]
    return [(kind, line, value) for line, kind, value in sorted(records)]


# A stop in cycle c takes a correction that takes effect in cycle E when E <= c + 2, and the DAC then shows the
# samples of cycles up to c + 4. The stops swept are those from 4 cycles before E to 4 after.
STOP_TAKES = 2
STOP_LAST_SAMPLES = 4
STOP_SWEEP = 4


def frozen_correction(case, words, valid, adc, result):
    """First correction of the steady state whose parts each change the DAC samples that every swept stop shows.

    For each stop, the expected stream (the normal one if the stop takes the correction, else the one frozen from
    its dump) must differ from the normal, the frozen, the chip-step-only and the carrier-only streams, whichever
    are not expected, in a DAC line from the correction's effect up to the last line that the stop shows. All four
    streams must agree before the effect. Gives the dump, its effect cycle and the frozen stream.
    """
    meta = summary(case, result)
    latency = erg.LATENCY_CYCLES
    for dump in result.tracker.dump_log:
        effect = dump["effect_cycle"]
        if effect + latency - 2 * STOP_SWEEP < meta["first"]:
            continue
        if effect + latency + STOP_SWEEP + STOP_LAST_SAMPLES + 64 > case.cycles:
            break
        streams = {"normal": result.dac}
        for name, kept in (("frozen", ()), ("step", ("step",)), ("carrier", ("carrier",))):
            streams[name] = erg.simulate(words, valid, adc, frozen_from=dump["dump"], kept=kept).dac
        first = effect + latency
        if any((stream[:first] != result.dac[:first]).any() for stream in streams.values()):
            raise SystemExit(f"gen_cases: {case.name} streams differ before the effect of dump {dump['dump']}")
        sensed = True
        for stop in range(effect - STOP_SWEEP, effect + STOP_SWEEP + 1):
            expected = streams["normal" if effect <= stop + STOP_TAKES else "frozen"]
            last = stop + STOP_LAST_SAMPLES + latency
            for stream in streams.values():
                if stream is not expected and (stream[first:last + 1] == expected[first:last + 1]).all():
                    sensed = False
        print(f"  dump {dump['dump']} takes effect in {effect}: "
              f"{'each part changes the DAC for every stop' if sensed else 'a part goes unseen'}")
        if sensed:
            return dump["dump"], effect, streams["frozen"]
    raise SystemExit(f"gen_cases: {case.name} has no correction whose parts each change the DAC")


def write_case(case, result, words, valid, adc, writes, directory, frozen=None):
    os.makedirs(directory, exist_ok=True)
    if case.results:
        records = results(result.tracker)
        if frozen:
            records = sorted(records + [(RESULT_FROZEN, frozen[1], frozen[0])], key=lambda r: (r[1], r[0]))
        with open(os.path.join(directory, "results.hex"), "w") as handle:
            handle.write(hex_lines((pack(r, (4, 32, 24)) for r in records), 15))
    if frozen:
        with open(os.path.join(directory, "frozen.hex"), "w") as handle:
            handle.write(hex_lines((pack(d, (4, 14, 14, 14, 14)) for d in frozen[2]), 15))
    if writes:
        with open(os.path.join(directory, "writes.hex"), "w") as handle:
            handle.write(hex_lines((pack(w, (32, 16, 32)) for w in writes), 20))
    if case.period_writes:
        with open(os.path.join(directory, "steps.hex"), "w") as handle:
            handle.write(hex_lines((pack(r, (4, 32, 24)) for r in step_records(result)), 15))
    with open(os.path.join(directory, "cfg.hex"), "w") as handle:
        handle.write(hex_lines((pack(w, (4, 32)) for w in words), 9))
    with open(os.path.join(directory, "adc.hex"), "w") as handle:
        handle.write(hex_lines((pack((v, *x), (4, 12, 12, 12, 12)) for v, x in zip(valid, adc)), 13))
    with open(os.path.join(directory, "dac.hex"), "w") as handle:
        handle.write(hex_lines((pack(d, (4, 14, 14, 14, 14)) for d in result.dac), 15))
    meta = summary(case, result)
    with open(os.path.join(directory, "meta.hex"), "w") as handle:
        handle.write(hex_lines((meta[k] for k in ("cycles", "start", "lock", "first", "last",
                                                     "mismatches", "length", "flags")), 8))
    with open(os.path.join(directory, "README.txt"), "w") as handle:
        handle.write(case.about.strip() + "\n")
        handle.write("The files are generated by model/gen_cases.py; rerun it rather than editing them.\n")
        if case.period_writes:
            handle.write("steps.hex is generated with them. Each line holds a kind (1 seq_fetch, 2 seq_apply, 3 period\n"
                         "start of the advanced stream while locked), the case line and the step named.\n")
        if case.results:
            handle.write("results.hex is generated with them. Each line holds a kind (1 dump, 2 check, 3 period start),\n"
                         "the case line and a value: for a dump its last line and |P_I|, for a check the line of the\n"
                         "period start that ends it and bit 16 passed with bits 15:0 mismatches, and 0 for a period start.\n")
            if frozen:
                handle.write("Kind 4 gives the line in which the frozen correction takes effect and its dump. frozen.hex\n"
                             "holds the DAC lines of the model with the loop taking no correction from that dump on.\n")
    return meta


def report(case, result):
    tracker = result.tracker
    meta = summary(case, result)
    states = " ".join(f"{cycle}:{state}" for cycle, state in tracker.state_log)
    checks = " ".join(f"{c['cycle']}:{c['mismatches']}{'+' if c['passed'] else '-'}" for c in tracker.checks)
    print(f"{case.name}: cycles {meta['cycles']}, lock {meta['lock']}, steady {meta['first']} to "
          f"{meta['last']}, mismatches {meta['mismatches']}")
    print(f"  states {states}")
    print(f"  checks {checks}")
    saturated = int((np.abs(result.dac[:, 1:]) >= 8191).sum())
    print(f"  dac peak {int(np.abs(result.dac[:, 1:]).max())}, saturated samples {saturated}")
    return meta


def unexpected(case, result):
    """What the case did against what it is for: lock on the first check, and keep it until the stop."""
    tracker = result.tracker
    if not case.locks:
        return ["locked, expected no lock"] if tracker.locks else []
    if not tracker.locks:
        return ["did not lock"]
    problems = []
    if not tracker.checks[0]["passed"]:
        problems.append(f"failed its first check ({tracker.checks[0]['mismatches']} mismatches)")
    lock = tracker.locks[0]["cycle"]
    losses = [cycle for cycle, state in tracker.state_log if state == erg.IDLE and cycle > lock]
    if case.stop is None and losses:
        problems.append(f"lost lock in cycle {losses[0]}")
    if case.stop is not None:
        if not losses or losses[0] < case.stop:
            problems.append("did not lose lock after the transmission stopped" if not losses
                            else f"lost lock in cycle {losses[0]}, before the stop")
        elif np.abs(result.dac[losses[0] + erg.LATENCY_CYCLES:, 1:]).any():
            problems.append("DAC outputs not zero after the loss of lock")
    if case.skips_last_chip:
        problems += missing_skips(case, result)
    if case.step_drop:
        problems += missing_fall(case, result)
    return problems


def steps_over_last(chips, on, length):
    """Cycles in which sample 0 lies in chip N - 2 and the next cycle's sample 0 in chip 0, both cycles on."""
    return np.flatnonzero(on[:-1] & on[1:] & (chips[:-1] == length - 2) & (chips[1:] == 0))


def missing_skips(case, result):
    """Check that the replica and an active target each see sample 0 step over a one-chip last word.

    Only a case of one frame step is judged, since the delays are taken from step 0.
    """
    trace = result.tracker.trace
    n = case.code_length
    problems = []
    if n % 64 != 1 or len(case.steps) != 1:
        return ["skips_last_chip needs a last word of one chip and a single frame step"]

    # Take a locked wrap, not the one that starts lock, which the preload serves
    locked = trace["trk_locked"].astype(bool)
    if not len(steps_over_last(trace["chip0"], locked, n)):
        problems.append("sample 0 never steps over the last chip at a locked period start")

    # Fold each active target's delay into the advanced positions
    found = False
    for p, partition in enumerate(result.partitions):
        for slot in range(erg.TARGETS):
            delay = case.steps[0][erg.TARGETS * p + slot].entry() & erg.MASK24
            q = (trace["trk_pos0"] - delay - erg.HALF_CHIP_Q9) % (n << 9)
            found |= len(steps_over_last(q >> 9, partition.active[slot], n)) > 0
    if not found:
        problems.append("no active target's delayed sample 0 steps over the last chip")
    return problems


# The cases

def spread_targets(seed, length, steps, move=0.0, lowest_gain=60):
    """Eight targets with distinct delays across the period, Doppler and gains.

    Each later step moves every delay by `move` chips or more, alternating in sign.
    """
    rng = np.random.default_rng(seed)
    slots = erg.PARTITIONS * erg.TARGETS
    order = rng.permutation(slots)
    delays = [(order[t] + rng.uniform(0.1, 0.9)) * length / slots for t in range(slots)]
    dopplers = rng.uniform(-20e3, 20e3, size=slots)
    gains = rng.permutation(np.arange(lowest_gain, lowest_gain + 10 * slots, 10))
    table = []
    for s in range(steps):
        row = []
        for t in range(slots):
            shift = (move + 8.0 * t) * (1 if (s + t) % 2 else -1) * s
            delay = (delays[t] + shift) % length
            row.append(Target(float(delay), float(dopplers[t] + 1000.0 * s), int(gains[t])))
        table.append(row)
    return table


def aligned_phase(carrier_hz, start, turns, pullin_cycle=264):
    """Radar phase0 that leaves the carrier NCO `turns` off at the first sample of pull-in."""
    step = radar.fixed(carrier_hz / radar.SAMPLE_RATE)
    at_pullin = (step * 2 * (pullin_cycle - start)) % (1 << 32) / (1 << 32)
    return float(2 * np.pi * ((turns - at_pullin) % 1.0))


TARGETS_ALL = erg.PARTITIONS * erg.TARGETS

FAST_PPM = 100
FAST_STEP = 0x810000
FAST_RATE = FAST_STEP / (1 << 24) * radar.SAMPLE_RATE * (1 + FAST_PPM * 1e-6)
FAST_OFFSET = 0.61

FALL_STEP = 0x7E3000
FALL_RATE = FALL_STEP / (1 << 24) * radar.SAMPLE_RATE * (1 + 20e-6)
FALL_DROP = 200000

WRAP_LENGTH = 4097
WRAP_PPM = 15
WRAP_RATE = FAST_STEP / (1 << 24) * radar.SAMPLE_RATE * (1 + WRAP_PPM * 1e-6)
WRAP_OFFSET = 0.145


def wrap_targets():
    """Eight targets, one of which has its delayed sample 0 step from chip 4,095 straight into chip 0."""
    table = spread_targets(83, WRAP_LENGTH, 1, lowest_gain=100)
    table[0][3].delay = 257.5
    return table


ALL = [
    Case("workload", """
Full load: tracking locks on a 1,023-chip code at 100 Mchip/s (30 ppm fast) with a 150 kHz carrier
offset, then eight targets with distinct delays, Doppler steps and gains run through three frame steps of
two periods each. The transmission stops at cycle 13,600 (the ADC samples are zero from there, with
adc_valid high), so lock is lost after LOSS_DUMPS dumps and the DAC outputs return to zero. The steady
state ends with the last DAC cycle computed from a transmitted sample.""",
         cycles=15600, stop=13600, chip_rate=100e6 * (1 + 30e-6), chip_step=chip_step_of(100e6),
         carrier_hz=150.2e3, car_step=step_of(150e3), frame_steps=3, step_periods=2,
         steps=spread_targets(11, 1023, 3, move=40.0), seed=11),
    Case("partial", """
Partial load: the workload case, without the stop, with one target enabled in each partition (slots 0,
1, 0 and 1).""",
         cycles=14000, chip_rate=100e6 * (1 + 30e-6), chip_step=chip_step_of(100e6),
         carrier_hz=150.2e3, car_step=step_of(150e3), frame_steps=3, step_periods=2,
         enables=(0b01, 0b10, 0b01, 0b10), steps=spread_targets(11, 1023, 3, move=40.0), seed=11),
    Case("fast_chip", f"""
Highest chip rate: CHIP_STEP is the largest, 0x{FAST_STEP:X} ({FAST_STEP / (1 << 24) * radar.SAMPLE_RATE / 1e6:.1f} Mchip/s), and the radar runs {FAST_PPM} ppm
faster, so a locked cycle holds two chip boundaries about every {round(1 / (2 * FAST_STEP / (1 << 24) * (1 + FAST_PPM * 1e-6) - 1))} cycles, and a few chips have both
samples outside their middle half. Lock holds over several periods with eight targets through two frame
steps. The radar is {FAST_OFFSET} chip into a chip at its first sample, with no alignment to the pull-in start.""",
         cycles=20000, chip_rate=FAST_RATE, chip_step=FAST_STEP, chip_offset=FAST_OFFSET,
         carrier_hz=-40e3, frame_steps=2, steps=spread_targets(23, 1023, 2, move=20.0, lowest_gain=120), seed=23),
    Case("delay_steps", """
Frame steps every period (FRAME_STEPS 4, STEP_PERIODS 1) at 80 Mchip/s, each step moving every target's
delay by 100 chips or more so that the delayed positions cross code word boundaries.""",
         cycles=16000, chip_rate=80e6 * (1 - 20e-6), chip_step=chip_step_of(80e6),
         carrier_hz=-12e3, car_step=step_of(-12e3), frame_steps=4, step_periods=1,
         steps=spread_targets(37, 1023, 4, move=100.0), seed=37),
    Case("frame_cut", """
FRAME_STEPS changed between a seq_fetch and its seq_apply: a 511-chip code at 110 Mchip/s with steps every
period, FRAME_STEPS 2 and different entries in steps 0 to 3. The host writes FRAME_STEPS 4 after the
fetch of step 0 while step 1 plays, and FRAME_STEPS 2 after the fetch of step 3 while step 2 plays, so
the frame plays 0, 1, 0, 1, 2, 3, 0, 1. Each write goes out 16 cycles after its fetch (writes.hex gives
the case line, address and value of each).""",
         cycles=9000, code_length=511, chip_rate=110e6 * (1 + 20e-6), chip_step=chip_step_of(110e6),
         carrier_hz=-30e3, car_step=step_of(-30e3), frame_steps=2, step_periods=1,
         steps=spread_targets(89, 511, 4, move=60.0), frame_changes=((2, 4), (5, 2)), seed=89),
    Case("period_cut", """
STEP_PERIODS lowered after a period's fetch point: a 300-chip code at 110 Mchip/s with PULLIN_DUMPS 2, eight
targets and different entries in steps 0 to 3, locked with FRAME_STEPS 4 and STEP_PERIODS 2. In a period that
follows an apply, whose fetch point finds no step due, the host writes FRAME_STEPS 3 and STEP_PERIODS 1 to land 9
and 5 cycles before its end, so that step 2 takes over at the end of the next period. The host writes 4 and 2 back
40 cycles after that apply, and in a later period that follows an apply it writes FRAME_STEPS 1 and STEP_PERIODS 0
to land 20 and 17 cycles before its end, so that step 0 takes over at the end of the next period. writes.hex gives
the case line at which the bench sends each write, which the model lands 7 lines later; any landing up to 12
lines earlier or later gives the same DAC lines.""",
         cycles=5200, code_length=300, chip_rate=110e6 * (1 + 20e-6), chip_step=chip_step_of(110e6),
         carrier_hz=-30e3, car_step=step_of(-30e3), registers={"PULLIN_DUMPS": 2}, frame_steps=4, step_periods=2,
         steps=spread_targets(61, 300, 4, move=30.0),
         period_writes=((3, 9, "FRAME_STEPS", 3), (3, 5, "STEP_PERIODS", 1), (4, -40, "FRAME_STEPS", 4),
                        (4, -40, "STEP_PERIODS", 2), (7, 20, "FRAME_STEPS", 1), (7, 17, "STEP_PERIODS", 0)),
         seed=61),
    Case("run_clear", """
Run bit cleared at the end of a dump or a check: a 300-chip code at 110 Mchip/s (two samples a chip) with
PULLIN_DUMPS 2 and no target enabled. Every fifth chip of each odd code period of the transmission is sent
inverted, so every check fails with 60 mismatches and the design never locks.""",
         cycles=3000, code_length=300, chip_rate=110e6 * (1 + 20e-6), chip_step=chip_step_of(110e6),
         carrier_hz=-30e3, car_step=step_of(-30e3), registers={"PULLIN_DUMPS": 2}, enables=(0, 0, 0, 0),
         steps=[[Target(100.0, 0.0, 100)] * TARGETS_ALL], inverted_chips=5, locks=False, results=True, seed=97),
    Case("loop_stop", """
Run bit cleared around a loop correction while locked: a 300-chip code at 110 Mchip/s (two samples a chip) with
PULLIN_DUMPS 2, noise 20 and eight targets. The generator picks the first correction of the steady state whose
chip step and carrier part each change the DAC samples that a stop from 4 cycles before its effect to 4 after
still shows.""",
         cycles=2600, code_length=300, chip_rate=110e6 * (1 + 20e-6), chip_step=chip_step_of(110e6),
         carrier_hz=-30e3, car_step=step_of(-30e3), registers={"PULLIN_DUMPS": 2},
         steps=spread_targets(5, 300, 1), results=True, loop_stop=True, seed=5),
    Case("step_fall", f"""
A correction that lowers sigma by more than sigma/48 just after a wrap: a 320-chip code with CHIP_STEP
0x{FALL_STEP:X} (two samples a chip), the radar 20 ppm fast, PULLIN_DUMPS 2, eight targets and two frame steps of
two periods each. The host lowers CHIP_STEP by {FALL_DROP:,} for the first loop update of lock that takes effect in
the cycle after a wrap of the advanced positions with every target active, raises it by as much for the next
update and then restores it (writes.hex). That is dump 9, which takes effect in cycle 2,838: sigma falls from
0x7E2F02 to 0x7B25A4, and trk_pos0 (0x000093) lies below the previous trk_pos1 (0x0000BA, the wrap's first position)
and still in chip 0. The fall is no period start, so the partitions keep N = 320 and the frame steps keep their
count, with the applies in cycles 2,837 and 3,486.""",
         cycles=5700, code_length=320, chip_rate=FALL_RATE, chip_step=FALL_STEP, chip_offset=0.8,
         carrier_hz=-30e3, car_step=step_of(-30e3), registers={"PULLIN_DUMPS": 2}, frame_steps=2, step_periods=2,
         steps=spread_targets(5, 320, 2, move=30.0), step_drop=FALL_DROP, seed=5),
    Case("carrier", """
Carrier restore: CAR_STEP for a 77 kHz offset at 230 MS/s and one target (partition 0, slot 0) with a
5.13 kHz Doppler step, so the output carries the offset plus the Doppler. The radar starts 0.03 turn
from the carrier NCO, so the output phase has settled by the first frame step.""",
         cycles=10000, chip_rate=100e6, carrier_hz=77e3, car_step=step_of(77e3),
         phase0=aligned_phase(77e3, 40, 0.03),
         enables=(0b001, 0, 0, 0), steps=[[Target(300.25, 5.13e3, 700)] * TARGETS_ALL], seed=41),
    Case("short_code", """
Code length 1,025, so the last code word holds one chip, with targets whose delayed positions cross the
end of the code (delays near 0 and near N).""",
         cycles=11000, code_length=1025, chip_rate=95e6 * (1 + 10e-6), chip_step=chip_step_of(95e6),
         carrier_hz=20e3, car_step=step_of(20e3),
         steps=[[Target(d, 1e3 * (t - 4), 40 + 12 * t) for t, d in enumerate(
             (0.0, 0.3, 0.5, 1.7, 64.2, 1022.6, 1024.0, 1024.8))]], seed=53),
    Case("wrap_skip", f"""
Short last word at the highest chip rate: CODE_LEN {WRAP_LENGTH:,}, so the last code word holds chip 4,096 alone,
CHIP_STEP 0x{FAST_STEP:X} and the radar {WRAP_PPM} ppm fast, with eight targets. The radar starts {WRAP_OFFSET} chip
into a chip, which puts a cycle with two chip boundaries on the second period start of lock (cycle 20,589):
sample 0 lies in chip 4,095 and sample 1 in chip 4,096, and the next sample 0 lies in chip 0. The delay of
target 3 (257.5 chips) makes its delayed sample 0 take the same step in cycle 20,821 of the advanced stream.""",
         cycles=22400, code_length=WRAP_LENGTH, chip_rate=WRAP_RATE, chip_step=FAST_STEP,
         chip_offset=WRAP_OFFSET, carrier_hz=25e3, steps=wrap_targets(), skips_last_chip=True, seed=83),
    Case("acq32k", """
Full-length acquisition: a 32,768-chip code at 108 Mchip/s locks after pull-in, capture, check and
commit of whole periods. No target is enabled; compare dac.hex from the steady state (locked) only.""",
         cycles=148000, code_length=32768, chip_rate=108e6 * (1 + 15e-6), chip_step=chip_step_of(108e6),
         carrier_hz=-95e3, car_step=step_of(-95e3), enables=(0, 0, 0, 0),
         steps=[[Target(100.0, 0.0, 100)] * TARGETS_ALL], compare_all=False, seed=67),
    Case("idle", """
No usable signal: a weak transmission (amplitude 120) stays below DET_THRESHOLD, so the design stays idle
and the DAC outputs zero; adc_valid is low for the first 100 cycles.""",
         cycles=6000, amplitude=120.0, valid_from=100, steps=spread_targets(71, 1023, 1), locks=False,
         seed=71),
]


def main():
    parser = argparse.ArgumentParser(description="generate the test vectors under tests/cases")
    parser.add_argument("names", nargs="*", help="cases to generate (all by default)")
    parser.add_argument("--dry", action="store_true", help="run the model only, write nothing")
    parser.add_argument("--no-trace", action="store_true", help="skip the per-cycle traces")
    args = parser.parse_args()

    chosen = [c for c in ALL if not args.names or c.name in args.names]
    total = 0
    failed = []
    for case in chosen:
        print(f"gen_cases: {case.name} ({case.cycles} cycles)", flush=True)
        words = configuration(case)
        valid, adc = stimulus(case)
        writes = timed_writes(case, words, valid, adc) + drop_writes(case, words, valid, adc)
        landing = WRITE_LANDING
        if case.period_writes:
            writes, landing = cut_writes(case, words, valid, adc), CUT_LANDING
        result = erg.simulate(words, valid, adc, landed(writes, landing))
        report(case, result)
        total += case.cycles
        problems = unexpected(case, result)
        if case.period_writes:
            problems += cut_problems(case, words, valid, adc, writes, result)
        if problems:
            failed.append(case.name)
            for problem in problems:
                print(f"gen_cases: {case.name} {problem}")
            continue
        frozen = frozen_correction(case, words, valid, adc, result) if case.loop_stop else None
        if args.dry:
            continue
        write_case(case, result, words, valid, adc, writes, os.path.join(CASES_DIR, case.name), frozen)
        if not args.no_trace:
            erg.write_trace(result, os.path.join(TRACE_DIR, case.name + ".csv"))
    print(f"gen_cases: {len(chosen)} cases, {total} cycles")
    if failed:
        raise SystemExit(f"gen_cases: FAILED {' '.join(failed)}")


if __name__ == "__main__":
    main()

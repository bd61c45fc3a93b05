"""Sefton-ERG reference model"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sincos  # noqa: E402

IDLE, PULLIN, CAPTURE, CHECK, COMMIT, LOCKED = 0, 2, 3, 4, 5, 6

TARGETS = 2
PARTITIONS = 4
SLOTS = 4
LATENCY_CYCLES = 24
ADVANCE_SAMPLES = 48
DUMP_CYCLES = 256
EFFECT_DELAY = 14
WINDOW_CYCLES = 256
START_DELAY = 8
FETCH_LEAD_CHIPS = 128

MASK24 = (1 << 24) - 1
HALF_CHIP = 1 << 23
HALF_CHIP_Q9 = 1 << 8
SIGMA_MIN = 1 << 21

COS = [int(v) for v in sincos.COS]
SIN = [int(v) for v in sincos.SIN]


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat_array(values, width):
    return np.clip(values, -(1 << (width - 1)), (1 << (width - 1)) - 1)


# Registers and configuration packets

TOP_REGISTERS = {
    # address: (name, reset, mask)
    0x01: ("CONTROL", 0, 0x1),
    0x02: ("CODE_LEN", 1023, 0xFFFF),
    0x03: ("CHIP_STEP", 0x800000, MASK24),
    0x04: ("CAR_STEP", 0, MASK24),
    0x05: ("DET_THRESHOLD", 0x040000, MASK24),
    0x06: ("CHECK_THRESHOLD", 16, 0xFFFF),
    0x07: ("LOCK_THRESHOLD", 0x020000, MASK24),
    0x08: ("LOOP_GAINS", 0xC0A5, 0xFFFF),
    0x09: ("PULLIN_DUMPS", 8, 0xFF),
    0x0A: ("LOSS_DUMPS", 4, 0xFF),
    0x0B: ("FRAME_STEPS", 1, 0x7F),
    0x0C: ("STEP_PERIODS", 1, 0xFF),
}

PARTITION_BASE = 0x1000
TARGET_ENABLE, FT_ADDR, FT_LOW, FT_HIGH = 0x01, 0x02, 0x03, 0x04


class Registers:
    def __init__(self):
        self.top = {name: reset for name, reset, _ in TOP_REGISTERS.values()}
        self.target_enable = [0] * PARTITIONS
        self.ft_addr = [0] * PARTITIONS
        self.ft_low = [0] * PARTITIONS
        self.frame_table = [[0] * 256 for _ in range(PARTITIONS)]

    def __getitem__(self, name):
        return self.top[name]

    def write(self, address, data):
        if address < PARTITION_BASE:
            if address in TOP_REGISTERS:
                name, _, mask = TOP_REGISTERS[address]
                self.top[name] = data & mask
            return
        p, a = (address - PARTITION_BASE) >> 8, (address - PARTITION_BASE) & 0xFF
        if p >= PARTITIONS:
            return
        if a == TARGET_ENABLE:
            self.target_enable[p] = data & ((1 << TARGETS) - 1)
        elif a == FT_ADDR:
            self.ft_addr[p] = data & 0xFF
        elif a == FT_LOW:
            self.ft_low[p] = data & 0xFFFFFFFF
        elif a == FT_HIGH:
            self.frame_table[p][self.ft_addr[p]] = ((data & 0xFFFF) << 32) | self.ft_low[p]
            self.ft_addr[p] = (self.ft_addr[p] + 1) & 0xFF

    def load(self, words):
        """Apply a configuration stream given as (tlast, tdata) pairs."""
        packet = []
        for last, data in words:
            packet.append(data)
            if not last:
                continue
            header = packet[0]
            if header >> 24 == 0x01 and len(packet) > 1:
                for offset, value in enumerate(packet[1:]):
                    self.write((header & 0xFFFF) + offset, value)
            packet = []

    def entry(self, p, step, slot):
        word = self.frame_table[p][(step << 2) | slot]
        delay = word & MASK24
        doppler = signed(word >> 24, 14)
        gain = (word >> 38) & 0x3FF
        return delay, doppler, gain


# Front end

def detector_windows(adc_valid, adc):
    """Sum of |i| + |q| of both samples over each whole 256-cycle window."""
    level = np.abs(adc).sum(axis=1) * adc_valid
    windows = len(level) // WINDOW_CYCLES
    return level[:windows * WINDOW_CYCLES].reshape(windows, WINDOW_CYCLES).sum(axis=1)


# Carrier NCO and derotator

class CarrierNco:
    def __init__(self, car_step):
        self.car_step = car_step
        self.hold()

    def hold(self):
        self.theta = 0
        self.kappa = self.car_step
        self.adjust = 0

    def next_phase(self):
        # A correction lands on sample 0 of its cycle only, on top of the step already taken.
        theta = (self.theta + self.adjust) & MASK24
        self.adjust = 0
        self.theta = (theta + self.kappa) & MASK24
        return theta


def derotate(x_i, x_q, theta):
    a = theta >> 14
    c, s = COS[a], SIN[a]
    y_i = sat((x_i * c + x_q * s + 1024) >> 11, 12)
    y_q = sat((x_q * c - x_i * s + 1024) >> 11, 12)
    return y_i, y_q


# Chip NCO

class ChipNco:
    def __init__(self, code_length, registers):
        self.length = code_length
        self.registers = registers
        self.hold()

    def hold(self):
        self.phi = 0
        self.chip = 0
        self.sigma = self.registers["CHIP_STEP"]

    def next_position(self):
        # The step into the first sample of a cycle is the previous cycle's sigma, so a new sigma moves
        # sample 1 first.
        phi, chip = self.phi, self.chip
        total = phi + self.sigma
        self.phi = total & MASK24
        if total >> 24:
            self.chip = chip + 1 if chip + 1 < self.length else 0
        return phi, chip

    def advanced(self, phi, chip):
        span = self.length << 24
        return ((chip << 24) + phi + ADVANCE_SAMPLES * self.sigma) % span >> 15


# Chip decision

class ChipDecision:
    """Sums y_i over each run of one chip index; index g counts chips from pull-in.

    A chip is decided from its samples in the middle half (phi[23] ^ phi[22]), or from all of its
    samples when none falls there.
    """

    def __init__(self):
        self.bits = []
        self.log = []
        self.run_chip = None
        self.run_sum = 0
        self.middle_sum = 0
        self.middle_count = 0

    def take(self, y_i, chip, phi):
        """Returns True when this sample starts a new chip."""
        new_chip = self.run_chip is None or chip != self.run_chip
        if new_chip:
            if self.run_chip is not None:
                total = self.middle_sum if self.middle_count else self.run_sum
                bit = 1 if total < 0 else 0
                self.bits.append(bit)
                self.log.append((self.run_chip, bit, self.middle_sum, self.middle_count, self.run_sum))
            self.run_chip = chip
            self.run_sum = 0
            self.middle_sum = 0
            self.middle_count = 0
        self.run_sum += y_i
        if (phi >> 22) & 3 in (1, 2):
            self.middle_sum += y_i
            self.middle_count += 1
        return new_chip

    def replica(self, g):
        # A chip before the first one of pull-in reads as bit 0 (+1): the decision register starts cleared.
        if g < 0:
            return 1
        return 1 - 2 * self.bits[g]

    def known(self, g):
        return g < len(self.bits)


# Correlators

class Correlators:
    def __init__(self, decision):
        self.decision = decision
        self.dumps = {}
        self.pending = []

    def _add(self, dump, y_i, y_q, early, prompt, late):
        acc = self.dumps.setdefault(dump, [0, 0, 0, 0])
        acc[0] += y_i * early
        acc[1] += y_i * prompt
        acc[2] += y_q * prompt
        acc[3] += y_i * late

    def take_locked(self, dump, y_i, y_q, phi, chip, master):
        length = len(master)
        early = chip + 1 if phi >= HALF_CHIP else chip
        late = chip - 1 if phi < HALF_CHIP else chip
        self._add(dump, y_i, y_q, master[early % length], master[chip], master[late % length])

    def take_directed(self, dump, y_i, y_q, phi, g):
        self.pending.append((dump, y_i, y_q, phi, g))

    def settle(self):
        # Hold each sample until its next chip has been decided
        decision = self.decision
        while self.pending and decision.known(self.pending[0][4] + 1):
            dump, y_i, y_q, phi, g = self.pending.pop(0)
            early = g + 1 if phi >= HALF_CHIP else g
            late = g - 1 if phi < HALF_CHIP else g
            self._add(dump, y_i, y_q, decision.replica(early), decision.replica(g), decision.replica(late))

    def close(self, dump):
        if any(item[0] <= dump for item in self.pending):
            raise RuntimeError(f"dump {dump} closed before its samples were correlated")
        return self.dumps.pop(dump, [0, 0, 0, 0])


# Discriminator and loop filters

class LoopFilter:
    def __init__(self, registers):
        gains = registers["LOOP_GAINS"]
        self.kp = gains & 0xF
        self.ki = (gains >> 4) & 0xF
        self.ckp = (gains >> 8) & 0xF
        self.cki = (gains >> 12) & 0xF
        self.registers = registers
        self.car_step = registers["CAR_STEP"]
        self.reset()

    def reset(self):
        self.freq = 0
        self.cfreq = 0

    def update(self, early, prompt_i, prompt_q, late):
        err = abs(early) - abs(late)
        self.freq = sat(self.freq + (err >> self.ki), 24)
        sigma = min(max(self.registers["CHIP_STEP"] + self.freq + (err >> self.kp), SIGMA_MIN), MASK24)
        perr = prompt_q if prompt_i >= 0 else -prompt_q
        self.cfreq = sat(self.cfreq + (perr >> self.cki), 24)
        kappa = (self.car_step + self.cfreq) & MASK24
        adjust = perr >> self.ckp
        return dict(err=err, freq=self.freq, sigma=sigma, perr=perr, cfreq=self.cfreq, kappa=kappa,
                    adj=adjust)


# Frame step generation

class FrameStepper:
    def __init__(self, registers, code_length):
        self.registers = registers
        self.fetch_chip = code_length - FETCH_LEAD_CHIPS
        self.last_chip = code_length - 1
        self.previous_pos1 = 0
        self.locked = False

    def cycle(self, locked, pos0, pos1):
        """Returns (fetch, apply, step) for one cycle of advanced positions.

        seq_fetch goes out in the first cycle of a period whose trk_pos1 chip index is at least
        N - 128, if the next period start will advance the step, and names the step after the current
        one under FRAME_STEPS of that cycle. Only that cycle can fetch, so a step that falls due later
        in the period because STEP_PERIODS was lowered is not fetched in it. The step that a fetch named
        takes over at its apply, whatever FRAME_STEPS has become since. A period start that finds no
        fetch leaves the count as it is, so the step waits one period. FRAME_STEPS and STEP_PERIODS of
        0 act as 1. A period starts where a position wraps from chip N - 1 into chip 0, whether between
        the cycles or between the samples of one. A fall of the position after a correction that lowers
        sigma starts none.
        """
        steps = max(self.registers["FRAME_STEPS"], 1)
        periods = max(self.registers["STEP_PERIODS"], 1)
        fetch = apply = False
        step = None
        if locked and not self.locked:
            self.step = steps - 1
            self.count = periods - 1
            self.fetched = False
            self.fetched_this_period = False
        self.locked = locked
        if locked:
            if self.wraps(self.previous_pos1, pos0) or self.wraps(pos0, pos1):
                self.fetched_this_period = False
                if self.count + 1 >= periods and self.fetched:
                    self.count = 0
                    self.step = self.fetched_step
                    self.fetched = False
                    apply, step = True, self.step
                elif self.count + 1 < periods:
                    self.count += 1
            if not self.fetched_this_period and pos1 >> 9 >= self.fetch_chip:
                self.fetched_this_period = True
                if self.count + 1 >= periods:
                    self.fetched = True
                    self.fetched_step = self.step + 1 if self.step + 1 < steps else 0
                    fetch, step = True, self.fetched_step
        self.previous_pos1 = pos1
        return fetch, apply, step

    def wraps(self, before, after):
        return before >> 9 == self.last_chip and after >> 9 == 0


# Tracking loop and acquisition

DECISION_FIELDS = ("chip", "bit", "mid", "mid_n", "all")
DECISION_COLUMNS = tuple(f"dec{k}_{f}" for k in range(2) for f in DECISION_FIELDS)

class Tracker:
    """Front end to partition pins: one pass over the cycles of a case."""

    def __init__(self, registers, adc_valid, adc, writes=(), frozen_from=None, kept=()):
        self.registers = registers
        self.writes = list(writes)
        self.frozen_from = frozen_from
        self.kept = set(kept)
        self.adc_valid = adc_valid
        self.adc = adc
        self.length = registers["CODE_LEN"]
        self.cycles = len(adc_valid)
        self.windows = detector_windows(adc_valid, adc)

        self.carrier = CarrierNco(registers["CAR_STEP"])
        self.nco = ChipNco(self.length, registers)
        self.loop = LoopFilter(registers)
        self.stepper = FrameStepper(registers, self.length)

        self.state = IDLE
        self.pullin_start = None
        self.dump_log = []
        self.locks = []
        self.checks = []
        self.state_log = []

        n = self.cycles
        self.trace = {name: np.zeros(n, dtype=np.int64) for name in (
            "state", "phi0", "chip0", "sigma", "theta0", "theta1", "kappa", "adj",
            "trk_valid", "trk_locked", "trk_pos0", "trk_pos1", "seq_fetch", "seq_apply", "seq_step",
            "det_level", "dec_count") + DECISION_COLUMNS}

    def set_state(self, state, cycle):
        self.state = state
        self.state_log.append((cycle, state))

    # Pull-in start and idle hold
    def start_pullin(self, cycle):
        self.set_state(PULLIN, cycle)
        self.j0 = cycle
        self.carrier.hold()
        self.nco.hold()
        self.loop.reset()
        self.decision = ChipDecision()
        self.correlators = Correlators(self.decision)
        self.pullin_count = 0
        self.loss_count = 0
        self.capture_from = None
        self.capture_period = None
        self.previous_chip = None

    def go_idle(self, cycle):
        self.set_state(IDLE, cycle)
        self.carrier.hold()
        self.nco.hold()

    # Dump close, loop update and dump-based state changes
    def close_dump(self, cycle, dump):
        early, prompt_i, prompt_q, late = self.correlators.close(dump)
        update = self.loop.update(early, prompt_i, prompt_q, late)

        # A frozen loop takes no part of a correction from its dump on, or only the parts kept
        frozen = self.frozen_from is not None and dump >= self.frozen_from
        if not frozen or "step" in self.kept:
            self.nco.sigma = update["sigma"]
        if not frozen or "carrier" in self.kept:
            self.carrier.kappa = update["kappa"]
            self.carrier.adjust = update["adj"]
        prompt = abs(prompt_i)
        self.dump_log.append(dict(dump=dump, last_cycle=cycle - EFFECT_DELAY - 1, effect_cycle=cycle,
                                  E=early, P_I=prompt_i, P_Q=prompt_q, L=late, **update))

        # Pull-in counts the dumps closed in pull-in and loss counts consecutive low dumps closed in
        # lock, both at the dump's effect cycle; entering lock clears the loss count.
        in_lock = prompt >= self.registers["LOCK_THRESHOLD"]
        if self.state == PULLIN:
            self.pullin_count += 1
            if self.pullin_count >= self.registers["PULLIN_DUMPS"]:
                self.pullin_count = 0
                if in_lock:
                    self.set_state(CAPTURE, cycle)
                    self.capture_from = 2 * cycle
        elif self.state == LOCKED:
            self.loss_count = 0 if in_lock else self.loss_count + 1
            if self.loss_count >= self.registers["LOSS_DUMPS"]:
                self.go_idle(cycle)

    # Period-based state changes take effect in the cycle that holds the period's first sample, and
    # the state of a cycle applies to both of its samples (a locked cycle correlates both against the
    # master code). Capture takes the first period whose chip 0 starts at or after the first sample of
    # the capture state.
    def period_start(self, cycle, sample):
        g = len(self.decision.bits)
        period = g // self.length
        if self.state == CAPTURE:
            if self.capture_period is None:
                if sample >= self.capture_from:
                    self.capture_period = period
            else:
                self.set_state(CHECK, cycle)
        elif self.state == CHECK:
            bits = self.decision.bits
            n = self.length
            base = self.capture_period * n
            captured = bits[base:base + n]
            checked = bits[base + n:base + 2 * n]
            mismatches = sum(a != b for a, b in zip(captured, checked))
            passed = mismatches <= self.registers["CHECK_THRESHOLD"]
            self.checks.append(dict(cycle=cycle, mismatches=mismatches, passed=passed))
            if passed:
                self.set_state(COMMIT, cycle)
                self.master_bits = captured
            else:
                self.set_state(CAPTURE, cycle)
                self.capture_period = period
        elif self.state == COMMIT:
            self.set_state(LOCKED, cycle)
            self.loss_count = 0
            self.master = [1 - 2 * b for b in self.master_bits]
            self.locks.append(dict(cycle=cycle, code=np.array(self.master_bits, dtype=np.int64)))

    def run(self):
        registers = self.registers
        trace = self.trace
        run = registers["CONTROL"] & 1
        threshold = registers["DET_THRESHOLD"]
        adc = self.adc.tolist()
        valid = self.adc_valid.tolist()

        writes = sorted(self.writes)
        for j in range(self.cycles):
            # Land the host's timed writes at the start of their cycle
            while writes and writes[0][0] <= j:
                _, address, value = writes.pop(0)
                registers.write(address, value)

            # Start pull-in or close a dump at the start of the cycle
            if self.state == IDLE and j == self.pullin_start:
                self.start_pullin(j)
                self.pullin_start = None
            if self.state != IDLE and j >= self.j0 + DUMP_CYCLES + EFFECT_DELAY:
                offset = j - self.j0 - EFFECT_DELAY
                if offset % DUMP_CYCLES == 0:
                    self.close_dump(j, offset // DUMP_CYCLES - 1)
            adjust = self.carrier.adjust

            if self.state != IDLE:
                self.track_cycle(j, adc[j])
            else:
                # Idle positions are those of the held NCO; trk_valid is low
                trace["sigma"][j] = self.nco.sigma
                trace["kappa"][j] = self.carrier.kappa
                trace["trk_pos0"][j] = trace["trk_pos1"][j] = self.nco.advanced(0, 0)
                self.stepper.cycle(False, 0, 0)
            trace["state"][j] = self.state
            trace["adj"][j] = adjust

            # Close a detector window, which starts pull-in only if the window ends in idle
            if j % WINDOW_CYCLES == WINDOW_CYCLES - 1:
                level = int(self.windows[j // WINDOW_CYCLES])
                trace["det_level"][j] = level
                if self.state == IDLE and run and level >= threshold:
                    self.pullin_start = j + 1 + START_DELAY
        return self

    def track_cycle(self, j, samples):
        trace = self.trace
        nco = self.nco
        decision = self.decision
        x = samples

        # Step both NCOs and derotate
        decided = len(decision.log)
        positions = []
        derotated = []
        starts = []
        for s in range(2):
            theta = self.carrier.next_phase()
            phi, chip = nco.next_position()
            y_i, y_q = derotate(x[2 * s], x[2 * s + 1], theta)
            if s == 0:
                trace["theta0"][j] = theta
            else:
                trace["theta1"][j] = theta
            positions.append((phi, chip))
            derotated.append((y_i, y_q))

            # Decide chips as their runs end
            new_chip = decision.take(y_i, chip, phi)
            if new_chip and chip == 0:
                starts.append(2 * j + s)
        trace["phi0"][j], trace["chip0"][j] = positions[0]
        trace["dec_count"][j] = len(decision.log) - decided
        for k, entry in enumerate(decision.log[decided:]):
            for name, value in zip(DECISION_FIELDS, entry):
                trace[f"dec{k}_{name}"][j] = value
        trace["sigma"][j] = nco.sigma
        trace["kappa"][j] = self.carrier.kappa

        # Change state at a code period start
        for sample in starts:
            self.period_start(j, sample)
        locked = self.state == LOCKED

        # Send the advanced positions and frame steps
        pos0 = nco.advanced(*positions[0])
        pos1 = nco.advanced(*positions[1])
        fetch, apply, step = self.stepper.cycle(locked, pos0, pos1)
        trace["trk_valid"][j] = 1
        trace["trk_locked"][j] = locked
        trace["trk_pos0"][j] = pos0
        trace["trk_pos1"][j] = pos1
        trace["seq_fetch"][j] = fetch
        trace["seq_apply"][j] = apply
        if step is not None:
            trace["seq_step"][j] = step
        elif j:
            trace["seq_step"][j] = trace["seq_step"][j - 1]

        # Correlate against the master code when locked, else against the decisions
        dump = (j - self.j0) // DUMP_CYCLES
        correlators = self.correlators
        # Chip count g of sample 0: one less than the running chip when sample 1 started a new chip
        first_g = len(decision.bits) - (1 if positions[1][1] != positions[0][1] else 0)
        for s in range(2):
            y_i, y_q = derotated[s]
            phi, chip = positions[s]
            if locked:
                correlators.take_locked(dump, y_i, y_q, phi, chip, self.master)
            else:
                g = first_g + (1 if s == 1 and positions[1][1] != positions[0][1] else 0)
                correlators.take_directed(dump, y_i, y_q, phi, g)
        correlators.settle()


# Partitions and target sums

class Partition:
    def __init__(self, registers, index, tracker):
        self.registers = registers
        self.index = index
        self.tracker = tracker
        self.length = registers["CODE_LEN"]

    def target(self, slot, code_at):
        """e_i, e_q of one target for every sample, and its per-cycle activity."""
        tracker = self.tracker
        trace = tracker.trace
        cycles = tracker.cycles
        registers = self.registers
        n = self.length

        # Shadow at seq_fetch, take over at seq_apply
        applies = []
        shadow = None
        fetch = trace["seq_fetch"]
        apply = trace["seq_apply"]
        steps = trace["seq_step"]
        for j in np.flatnonzero(fetch | apply):
            if fetch[j]:
                shadow = registers.entry(self.index, int(steps[j]), slot)
            if apply[j]:
                applies.append((j, shadow))

        # A target turns active at a seq_apply that finds it enabled and tracking locked, and is muted
        # from the first cycle with trk_locked low. The broadcast ends within the commit period, so the
        # code is valid whenever tracking is locked.
        enabled = (registers.target_enable[self.index] >> slot) & 1
        locked = trace["trk_locked"].astype(bool)
        index = np.arange(cycles)
        last_apply = np.full(cycles, -1)
        parameter = np.full(cycles, -1)
        for k, (j, _) in enumerate(applies):
            last_apply[j] = j
            parameter[j] = k
        last_apply = np.maximum.accumulate(last_apply)
        parameter = np.maximum.accumulate(parameter)
        last_unlocked = np.maximum.accumulate(np.where(locked, -1, index))
        active = locked & (last_apply >= 0) & (last_apply > last_unlocked) & bool(enabled)

        table = np.array([p for _, p in applies] or [(0, 0, 0)], dtype=np.int64)
        chosen = table[np.maximum(parameter, 0)]
        delay, doppler, gain = chosen[:, 0], chosen[:, 1], chosen[:, 2]

        # Delayed chip position and interpolation, per sample
        active_s = np.repeat(active, 2)
        position = np.stack([trace["trk_pos0"], trace["trk_pos1"]], axis=1).reshape(-1)
        # Take half a chip off because the interpolation runs between chip centres, so that a delay of zero
        # keeps the echo's chip transitions where the input has them.
        q = (position - np.repeat(delay, 2) - HALF_CHIP_Q9) % (n << 9)
        chip = q >> 9
        fraction = q & 511
        code = code_at
        value = (512 - fraction) * code[chip % n] + fraction * code[(chip + 1) % n]
        u = (value * np.repeat(gain, 2)) >> 5

        # Doppler phase restarts at zero with each activation and holds at zero while muted
        step = np.where(active_s, np.repeat(doppler, 2), 0)
        before = np.concatenate([[0], np.cumsum(step)[:-1]])
        starts = active_s & ~np.concatenate([[False], active_s[:-1]])
        latest = np.maximum.accumulate(np.where(starts, np.arange(len(starts)), 0))
        base = before[latest]
        psi = np.where(active_s, (before - base) & MASK24, 0)

        # The table address adds the carrier's, so that the echo leaves with the input's carrier offset
        a = ((psi >> 14) + carrier_address(tracker)) & 1023
        e_i = np.where(active_s, (u * sincos.COS[a]) >> 12, 0)
        e_q = np.where(active_s, (u * sincos.SIN[a]) >> 12, 0)
        return e_i, e_q, active

    def echo(self):
        tracker = self.tracker
        cycles = tracker.cycles
        code = np.ones(self.length, dtype=np.int64)
        code_index = np.full(cycles, -1)
        for k, lock in enumerate(tracker.locks):
            code_index[lock["cycle"]] = k
        code_index = np.maximum.accumulate(code_index)

        echo_i = np.zeros(2 * cycles, dtype=np.int64)
        echo_q = np.zeros(2 * cycles, dtype=np.int64)
        self.active = []
        for slot in range(TARGETS):
            e_i = np.zeros(2 * cycles, dtype=np.int64)
            e_q = np.zeros(2 * cycles, dtype=np.int64)
            active = np.zeros(cycles, dtype=bool)
            # Each lock uses the code broadcast at its own commit
            for k, lock in enumerate(tracker.locks):
                code = 1 - 2 * lock["code"]
                part_i, part_q, part_active = self.target(slot, code)
                mask = np.repeat(code_index == k, 2)
                e_i[mask] = part_i[mask]
                e_q[mask] = part_q[mask]
                active |= part_active & (code_index == k)
            echo_i += e_i
            echo_q += e_q
            self.active.append(active)
        return echo_i, echo_q


# Carrier restore and combiner

def carrier_address(tracker):
    """Table address of the carrier phase rho(n) of the input sample that reaches the pins when sample n's
    echo leaves, for every sample."""
    trace = tracker.trace
    theta = np.stack([trace["theta0"], trace["theta1"]], axis=1).reshape(-1)
    rho = (theta + ADVANCE_SAMPLES * np.repeat(trace["kappa"], 2)) & MASK24
    return rho >> 14


def combine(tracker, sums_i, sums_q):
    out_i = sat_array(sums_i, 14)
    out_q = sat_array(sums_q, 14)
    valid = np.repeat(tracker.adc_valid, 2).astype(bool)
    return np.where(valid, out_i, 0), np.where(valid, out_q, 0)


# Whole design

class Result:
    pass


# Registers that the model reads in every cycle, so that a host write during a case lands where it should.
# Every other register is read once, at the start.
LIVE_REGISTERS = {"FRAME_STEPS", "STEP_PERIODS", "CHIP_STEP"}


def simulate(cfg_words, adc_valid, adc, writes=(), frozen_from=None, kept=()):
    """Run the design on one case; adc is (cycles, 4) as i0, q0, i1, q1.

    writes holds (cycle, address, value) of host writes that land during the case. With frozen_from, the
    loop takes no correction from that dump on, apart from the parts named in kept ("step" for sigma,
    "carrier" for kappa and adj).
    """
    for _, address, _ in writes:
        if TOP_REGISTERS.get(address, (None,))[0] not in LIVE_REGISTERS:
            raise ValueError(f"the model cannot take a write of register 0x{address:04x} during a case")
    registers = Registers()
    registers.load(cfg_words)
    adc_valid = np.asarray(adc_valid, dtype=np.int64)
    adc = np.where(adc_valid[:, None] != 0, np.asarray(adc, dtype=np.int64), 0)
    tracker = Tracker(registers, adc_valid, adc, writes, frozen_from, kept).run()

    partitions = [Partition(registers, p, tracker) for p in range(PARTITIONS)]
    echoes = [part.echo() for part in partitions]
    sums_i = sum(e[0] for e in echoes)
    sums_q = sum(e[1] for e in echoes)
    out_i, out_q = combine(tracker, sums_i, sums_q)

    # Delay to the DAC pins
    cycles = tracker.cycles
    dac = np.zeros((cycles, 5), dtype=np.int64)
    samples = np.stack([out_i[0::2], out_q[0::2], out_i[1::2], out_q[1::2]], axis=1)
    dac[LATENCY_CYCLES:, 0] = adc_valid[:cycles - LATENCY_CYCLES]
    dac[LATENCY_CYCLES:, 1:] = samples[:cycles - LATENCY_CYCLES]

    result = Result()
    result.registers = registers
    result.tracker = tracker
    result.partitions = partitions
    result.echoes = echoes
    result.outputs = (out_i, out_q)
    result.dac = dac
    return result


# Per-cycle trace

DUMP_FIELDS = ("E", "P_I", "P_Q", "L", "err", "freq", "sigma", "perr", "cfreq", "adj")


def write_trace(result, path):
    tracker = result.tracker
    trace = tracker.trace
    cycles = tracker.cycles
    # Each row is sample cycle j: trk_* and seq_* reach the partition pins in j + 5, echo* leave the
    # partitions in j + 15 and out_* leave the DAC pins in j + 24. A dump shows in the row of its last
    # cycle and takes effect 15 cycles later. A chip decision shows in the row of the cycle that holds the
    # first sample of the next chip, dec0 before dec1, with its chip index, bit, middle-half sum and
    # sample count, and the sum over all of its samples.
    columns = ["cycle", "adc_valid", "state", "phi0", "chip0", "sigma", "theta0", "theta1", "kappa", "adj",
               "trk_valid", "trk_locked", "trk_pos0", "trk_pos1", "seq_fetch", "seq_apply", "seq_step",
               "det_level", "dec_count", *DECISION_COLUMNS]
    data = [np.arange(cycles), tracker.adc_valid] + [trace[name] for name in columns[2:]]

    # Dump results in the row of the dump's last cycle
    dump_columns = ["dump"] + ["dump_" + f for f in DUMP_FIELDS]
    dump_rows = {d["last_cycle"]: d for d in tracker.dump_log}

    for p, (echo_i, echo_q) in enumerate(result.echoes):
        for name, values in (("i0", echo_i[0::2]), ("q0", echo_q[0::2]), ("i1", echo_i[1::2]),
                             ("q1", echo_q[1::2])):
            columns.append(f"echo{p}_{name}")
            data.append(values)
    out_i, out_q = result.outputs
    for name, values in (("i0", out_i[0::2]), ("q0", out_q[0::2]), ("i1", out_i[1::2]),
                         ("q1", out_q[1::2])):
        columns.append(f"out_{name}")
        data.append(values)

    table = np.stack(data, axis=1).tolist()
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(",".join(columns + dump_columns) + "\n")
        for j, row in enumerate(table):
            dump = dump_rows.get(j)
            tail = [dump["dump"]] + [dump[f] for f in DUMP_FIELDS] if dump else [""] * len(dump_columns)
            handle.write(",".join(map(str, row + tail)) + "\n")

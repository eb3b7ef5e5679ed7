from collections import deque
from pathlib import Path

import numpy as np

# rates and sizes, as in rtl/asrc_pkg.sv
TAPS = 8
PHASES = 256
DELAY_LINE = 10
SAMPLE_BITS = 12
COEF_BITS = 12
RATE_NOMINAL = 3904515724
RATE_MIN = 3650722202
RATE_MAX = 4080218931
STROBE_NOMINAL = 3498446088
STROBE_SPAN = 3498446
OFFSET_SCALE = 73143
FIFO_START_LEVEL = 128
FIFO_DEPTH = 256
STREAMS = 4

CORE_MHZ = 137.5
ADC_MHZ = 125.0
SYMBOL_MBD = 56.0

# Loop latencies in model cycles, as the RTL runs them on the bench's FIFO words. A model
# cycle that uses a value is one less than the count of registers up to and including the
# phase register, which the specification's Timing loop budget gives (10 and 11).
INTERP_LATENCY = 8
OUTPUT_TO_FILTER = 5
RATE_STEP_LATENCY = 9
STROBE_LATENCY = 10
FILL_LATENCY = 7
STEER_LATENCY = 2
# cycles by which the estimator's sets and the filters' integrate flags are older than the recovery rule's
ESTIMATE_SET_AGE = 2
FILTER_SET_AGE = 0
WRITE_SYNC_CYCLES = 2
READ_SYNC_CYCLES = 2
LEVEL_AVERAGE_CYCLES = 64
LOCK_SYMBOLS = 256

# recovery, levels in 1/16 word: a faulted stream is steered back to its home level once its
# averaged level is more than STEER_START from it, until its distance from home lies within
# STEER_STOP_LOW..STEER_STOP_HIGH (release 1.4; release 1.3 stopped within -4..4, which left
# the level about 18 beyond the window after steering up, by the average's lag)
LEVEL_FRACTION = 4
LEVEL_AVERAGE_SHIFT = 4
# The averaged level is kept with LEVEL_GUARD bits below 1/16 word, so that its floored step
# stalls within 1/16 word of the mean. Without them (release 1.4, LEVEL_GUARD = 0) it settles
# near the lower of two alternating levels, up to a word below the mean, and where it settles
# jumps when the stream's latency moves by a fraction of a word.
LEVEL_GUARD = 4
HOME_AVERAGE_SHIFT = 13
HOME_ACQUIRE_SHIFT = 4
HOME_BITS = 9 + LEVEL_FRACTION + HOME_AVERAGE_SHIFT
# Before acquired is set a home moves by at most HOME_ACQUIRE_LIMIT a cycle, in home LSBs
# (1/2^13 of 1/16 word), and every move is held in HOME_MOVE_BITS signed bits.
HOME_ACQUIRE_LIMIT = 64
HOME_MOVE_BITS = 8
STEER_START = 18
STEER_STOP_LOW = -16
STEER_STOP_HIGH = 15
# A locked, healthy stream's home level follows its averaged level while their distance lies within
# HOME_WINDOW_LOW..HIGH (release 1.3 followed within the steering start of 18, which the
# settling of the loops after an early lock can outrun). Release 1.5 tested bits 8 to 5 of the
# distance alone, a window that repeats every 512.
HOME_WINDOW_LOW = -32
HOME_WINDOW_HIGH = 31
REPEATING_WINDOW_LOW = 5
REPEATING_WINDOW_HIGH = 8

# Rules that can be taken from release 1.5 instead, for comparison:
#   lock   a locked stream leaves lock at twice the threshold at any time, its locked flag is
#          the detector's register, which clears one cycle after the stream stops running,
#          and a restart leaves the detectors' running inputs alone
#   home   home equals the averaged level while a stream runs unlocked before acquired is set,
#          follows at >>> 13 while it is locked and unfaulted within the repeating window, and
#          holds through a fault
#   fault  a slip faults a stream, and once acquired is set a lost lock or an enable, and the
#          faulted output adds only a lock lost after acquired
RELEASE_1_5_RULES = ("lock", "home", "fault")
release_1_5 = set()


def use_release_1_5(names):
    names = set(names)
    unknown = names - set(RELEASE_1_5_RULES)
    if unknown:
        raise ValueError(f"no release 1.5 rule named {', '.join(sorted(unknown))}")
    release_1_5.clear()
    release_1_5.update(names)


def home_window(distance):
    if "home" in release_1_5:
        width = REPEATING_WINDOW_HIGH - REPEATING_WINDOW_LOW + 1
        bits = (distance >> REPEATING_WINDOW_LOW) & ((1 << width) - 1)
        return bits in (0, (1 << width) - 1)
    return HOME_WINDOW_LOW <= distance <= HOME_WINDOW_HIGH


def home_move(step, acquired):
    """A following home's move for a step of home_step, averaged level less home, in home LSBs."""
    if acquired:
        move = step >> HOME_AVERAGE_SHIFT
    else:
        move = max(-HOME_ACQUIRE_LIMIT, min(HOME_ACQUIRE_LIMIT, step >> HOME_ACQUIRE_SHIFT))
    return signed(move, HOME_MOVE_BITS)


ACQUIRED_CYCLES = 4096
# a faulted stream integrates again once it has not been steered for this many cycles
SETTLED_CYCLES = 512
# a faulted stream's lock detector starts once it has not been steered for this many cycles
LOCK_SETTLED_CYCLES = 4096
# cycles by which the recovery rule, and the lock detectors' running input, see the partitions' levels,
# running flags and slips after System gives them, as the top captures them. The running flag is the
# reader's own register and the level passes one more, so the rule sees running a cycle sooner.
USE_LEVEL_DELAY = 2
USE_RUNNING_DELAY = 1
USE_SLIP_DELAY = 2
LOCK_RUNNING_DELAY = 1
# The top's reset synchronizer holds its registers for two cycles after the model's cycle 0, so
# the streams in use keep their reset value, all four, until then.
TOP_RESET_CYCLES = 2

# gains at reset, {shift[4:0], mantissa[3:0]}
KP_COMMON_RESET = 0x18B
KI_COMMON_RESET = 0x0E9
KP_DIFF_RESET = 0x189
KI_DIFF_RESET = 0x0DA
K_FILL_RESET = 0x1FF
LOCK_THRESHOLD_RESET = 48
# a locked stream leaves lock at these multiples of the threshold, before and after acquired
LOCK_ACQUIRE_EXIT_FACTOR = 5
LOCK_EXIT_FACTOR = 3

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

ROOT = Path(__file__).resolve().parent.parent
COEFFICIENT_FILE = ROOT / "tests" / "cases" / "coefficients.hex"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def load_coefficients(path=COEFFICIENT_FILE):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(signed(int(line, 16), COEF_BITS))
    if len(words) != PHASES * TAPS:
        raise ValueError(f"{path}: {len(words)} coefficients, expected {PHASES * TAPS}")
    return [words[phase * TAPS:(phase + 1) * TAPS] for phase in range(PHASES)]


def round_output(total):
    return saturate((total + (1023 if total < 0 else 1024)) >> 11, SAMPLE_BITS)


def window_select(phase, strobe_offset):
    m = (phase >> 16) - strobe_offset
    borrow = 1 if m < 0 else 0
    m &= 0xFFFF
    return m, borrow, m >> 8


def interpolate(coefficients, delay_line, phase, strobe_offset):
    m, borrow, index = window_select(phase, strobe_offset)
    taps = coefficients[index]
    total_i = 0
    total_q = 0
    for j in range(TAPS):
        sample_i, sample_q = delay_line[1 + borrow + 7 - j]
        total_i += taps[j] * sample_i
        total_q += taps[j] * sample_q
    return round_output(total_i), round_output(total_q), m, borrow


def gain_fields(register):
    return register & 0xF, (register >> 4) & 0x1F


def gain_register(mantissa, shift):
    return ((shift & 0x1F) << 4) | (mantissa & 0xF)


def apply_gain(value, register):
    mantissa, shift = gain_fields(register)
    return ((value * mantissa) << shift) >> 16


class StreamPartition:
    """One asrc_stream, stepped once a core cycle.

    Converter edges are given with their time in core cycles. An edge in
    the interval [k, k+1) is seen by the read side's synchronized pointer
    from cycle k + WRITE_SYNC_CYCLES on. The write side sees the read
    pointer of READ_SYNC_CYCLES core cycles before its edge.
    """

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.memory = [(0, 0)] * FIFO_DEPTH
        self.write_pointer = 0
        self.read_pointer = 0
        self.pending_writes = deque()
        self.write_pointer_sync = 0
        self.read_pointer_history = deque([0] * (READ_SYNC_CYCLES + 1), maxlen=READ_SYNC_CYCLES + 1)
        self.phase = 0
        self.running = False
        self.start_next = False
        self.delay_line = [(0, 0)] * DELAY_LINE
        self.consumed = 0
        self.previous_level = 0
        self.level = 0
        self.written_samples = []

    def write(self, cycle, valid, sample_i, sample_q):
        """Converter edge in the interval [cycle, cycle + 1)."""
        if not valid:
            return False
        read_pointer_seen = self.read_pointer_history[0]
        if self.write_pointer - read_pointer_seen >= FIFO_DEPTH:
            return False
        self.memory[self.write_pointer % FIFO_DEPTH] = (sample_i, sample_q)
        self.write_pointer += 1
        self.pending_writes.append(cycle + WRITE_SYNC_CYCLES)
        return True

    def step(self, cycle, rate_step, strobe, strobe_offset):
        while self.pending_writes and self.pending_writes[0] <= cycle:
            self.pending_writes.popleft()
            self.write_pointer_sync += 1
        level = self.write_pointer_sync - self.read_pointer
        self.level = level

        slip_empty = False
        consumed_now = False
        if self.running:
            total = self.phase + rate_step
            self.phase = total & MASK32
            if total >> 32:
                if level == 0:
                    slip_empty = True
                    self.running = False
                    self.phase = 0
                else:
                    self.delay_line = [self.memory[self.read_pointer % FIFO_DEPTH]] + self.delay_line[:-1]
                    self.read_pointer += 1
                    self.consumed += 1
                    consumed_now = True
        elif self.start_next:
            self.running = True
            self.phase = rate_step & MASK32
        self.start_next = not self.running and not slip_empty and level >= FIFO_START_LEVEL

        slip_full = level >= FIFO_DEPTH - 16 and self.previous_level < FIFO_DEPTH - 16
        self.previous_level = level
        self.read_pointer_history.append(self.read_pointer)

        output = None
        window = None
        if strobe:
            # the output follows the running register after this cycle, so the strobe of the
            # cycle that reaches 128 interpolates the old delay line at phase zero
            if self.running or self.start_next:
                out_i, out_q, m, borrow = interpolate(self.coefficients, self.delay_line, self.phase, strobe_offset)
                position = self.consumed - 6 - borrow + m / 65536.0
                window = (m >> 8, borrow)
            else:
                out_i, out_q, position = 0, 0, None
                window = (0, 0)
            output = (out_i, out_q, position)

        return {
            "level": level,
            "running": self.running,
            "running_next": self.running or self.start_next,
            "slip_empty": slip_empty,
            "slip_full": slip_full,
            "consumed": consumed_now,
            "output": output,
            "window": window,
            "phase": self.phase,
        }


class StrobeGenerator:
    def __init__(self):
        self.accumulator = 0
        self.symbol = False

    def step(self, rate):
        total = self.accumulator + rate
        self.accumulator = total & MASK32
        if not total >> 32:
            return False, False, 0
        self.symbol = not self.symbol
        residue = self.accumulator >> 16
        return True, self.symbol, (residue * OFFSET_SCALE) >> 16


def gardner_error(previous_symbol, middle, symbol):
    total = middle[0] * (symbol[0] - previous_symbol[0]) + middle[1] * (symbol[1] - previous_symbol[1])
    return saturate(total >> 10, 16)


class LoopFilter:
    def __init__(self, proportional_gain, integral_gain):
        self.proportional_gain = proportional_gain
        self.integral_gain = integral_gain
        self.integrator = 0
        self.proportional = 0
        self.integral = 0

    def update(self, error, integrate=True):
        mantissa_i, shift_i = gain_fields(self.integral_gain)
        if not integrate:
            mantissa_i = 0
        self.proportional = apply_gain(error, self.proportional_gain)
        self.integrator = signed(self.integrator + ((error * mantissa_i) << shift_i), 48)
        self.integral = self.integrator >> 16

    def reset(self):
        self.integrator = 0
        self.proportional = 0
        self.integral = 0


class LockDetector:
    def __init__(self, threshold):
        self.threshold = threshold
        self.average = 0
        self.quiet_symbols = 0
        self.held = False

    def update(self, error, running, acquired=True):
        self.average = self.average + (((error << 4) - self.average) >> 4)
        magnitude = abs(self.average) >> 4
        if not running:
            self.quiet_symbols = 0
            self.held = False
            return
        if magnitude < self.threshold:
            self.quiet_symbols = min(self.quiet_symbols + 1, LOCK_SYMBOLS)
        else:
            self.quiet_symbols = 0
        if "lock" in release_1_5:
            factor = 2
        else:
            factor = LOCK_EXIT_FACTOR if acquired else LOCK_ACQUIRE_EXIT_FACTOR
        beyond = magnitude >= factor * self.threshold
        if self.held and beyond:
            self.held = False
        elif not self.held and self.quiet_symbols >= LOCK_SYMBOLS:
            self.held = True

    def drop(self):
        self.quiet_symbols = 0
        self.held = False


class Registers:
    def __init__(self):
        self.kp_common = KP_COMMON_RESET
        self.ki_common = KI_COMMON_RESET
        self.kp_diff = KP_DIFF_RESET
        self.ki_diff = KI_DIFF_RESET
        self.k_fill = K_FILL_RESET
        self.lock_threshold = LOCK_THRESHOLD_RESET
        self.enable = [True] * STREAMS
        self.auto_align = True
        self.base_delay = [0] * STREAMS
        # CONTROL.MANUAL_RECOVERY clear: faulted streams leave the joint estimate
        self.manual_recovery = False


class Top:
    """Strobe generator, detectors, joint estimator, loop filters, fill control, lock and alignment.

    The filter registers change OUTPUT_TO_FILTER cycles after the partition
    output that carries the symbol. A rate step built from them is used in
    the phase add RATE_STEP_LATENCY cycles after that output, and a strobe
    generated from them reaches the partition STROBE_LATENCY cycles after it.
    """

    def __init__(self, registers, correct_strobe_offset=True):
        self.registers = registers
        self.correct_strobe_offset = correct_strobe_offset
        self.strobe_generator = StrobeGenerator()
        self.common = LoopFilter(registers.kp_common, registers.ki_common)
        self.differential = [LoopFilter(registers.kp_diff, registers.ki_diff) for _ in range(STREAMS)]
        self.lock = [LockDetector(registers.lock_threshold) for _ in range(STREAMS)]
        self.history = [deque([(0, 0)] * 2, maxlen=2) for _ in range(STREAMS)]
        self.pending_errors = deque()
        self.correction = [0] * STREAMS
        self.window_count = 0
        self.window_done = False
        self.align_settle = 0
        self.align_decided = False
        self.level_sum = [0] * STREAMS
        self.lowest_sum = 0
        self.deviation = [0] * STREAMS
        self.sum_load_before = True
        self.align_enable_before = [True] * STREAMS
        self.lowest_load_before = True
        self.decision = False
        self.strobe_pipe = deque([(False, False, 0)] * (STROBE_LATENCY - OUTPUT_TO_FILTER))
        self.rate_pipe = [deque([RATE_NOMINAL] * (RATE_STEP_LATENCY - OUTPUT_TO_FILTER)) for _ in range(STREAMS)]
        # levels arrive one cycle old from System, and the fill term then shares the rate pipe
        self.level_pipe = [deque([0] * (FILL_LATENCY - 1 - RATE_STEP_LATENCY + OUTPUT_TO_FILTER))
                           for _ in range(STREAMS)]
        self.strobe_rate = STROBE_NOMINAL
        self.last_errors = [0] * STREAMS
        self.symbols = 0
        self.fault = [False] * STREAMS
        self.steer = [0] * STREAMS
        self.level_average = [0] * STREAMS
        self.level_fine = [0] * STREAMS
        self.settled = [0] * STREAMS
        self.home = [FIFO_START_LEVEL << (LEVEL_FRACTION + HOME_AVERAGE_SHIFT)] * STREAMS
        self.locked_before = [False] * STREAMS
        self.enable_before = list(registers.enable)
        self.acquire_count = 0
        self.acquired = False
        self.in_use = [True] * STREAMS
        self.tracking = [True] * STREAMS
        self.integrate = [True] * STREAMS
        self.lock_running = [False] * STREAMS
        self.lock_running_next = [False] * STREAMS
        self.lock_acquired = False
        self.has_locked = [False] * STREAMS
        self.acquired_before = False
        self.faulted = [False] * STREAMS
        self.others_in_use = [3] * STREAMS
        self.steer_pipe = [deque([0] * STEER_LATENCY) for _ in range(STREAMS)]
        self.estimate_sets = deque([([True] * STREAMS, [True] * STREAMS, [3] * STREAMS)] * ESTIMATE_SET_AGE,
                                   maxlen=ESTIMATE_SET_AGE + 1)
        self.filter_sets = deque([[True] * STREAMS] * (FILTER_SET_AGE + 1), maxlen=FILTER_SET_AGE + 1)
        self.use_inputs = deque([([0] * STREAMS, [False] * STREAMS, [False] * STREAMS)] * 4, maxlen=4)

    def update_use(self, cycle, levels, running, slips):
        """Fault, steering and in-use registers, once a cycle, each from the values of the cycle
        before and from the partition outputs as the top has captured them."""
        self.use_inputs.appendleft((list(levels), list(running), list(slips)))
        if cycle < TOP_RESET_CYCLES:
            self.estimate_sets.append((self.in_use, self.tracking, self.others_in_use))
            self.filter_sets.append(self.integrate)
            self.lock_running_next = self.lock_allowed(self.use_inputs[LOCK_RUNNING_DELAY - 1][1],
                                                       self.restart(self.use_inputs[USE_RUNNING_DELAY - 1][1]))
            return
        levels = self.use_inputs[USE_LEVEL_DELAY][0]
        running = self.use_inputs[USE_RUNNING_DELAY][1]
        slips = self.use_inputs[USE_SLIP_DELAY][2]
        manual = self.registers.manual_recovery
        enable = self.registers.enable
        enabled = [s for s in range(STREAMS) if enable[s]]
        fault = list(self.fault)
        steering = [bool(self.steer[s]) for s in range(STREAMS)]
        settled = list(self.settled)
        has_locked = list(self.has_locked)
        acquired = self.acquired
        self.lock_acquired = acquired
        active = [enable[s] and running[s] for s in range(STREAMS)]
        healthy = [active[s] and not fault[s] for s in range(STREAMS)]
        # with fewer than two healthy streams of two or more, acquisition starts again, also when
        # a restart has already cleared acquired and slips have faulted the streams since
        restart = self.restart(running)
        if manual:
            use = [True] * STREAMS
        elif restart:
            use = active
        elif sum(healthy) >= 2:
            use = healthy
        else:
            use = [active[s] and not steering[s] for s in range(STREAMS)]

        lock_running = self.lock_allowed(self.use_inputs[LOCK_RUNNING_DELAY][1], restart)
        locked = [self.lock[s].held and (lock_running[s] or "lock" in release_1_5) for s in range(STREAMS)]

        # acquisition ends once every enabled stream has held lock together for ACQUIRED_CYCLES
        if restart:
            self.acquired = False
            self.acquire_count = 0
        else:
            if self.acquire_count == ACQUIRED_CYCLES:
                self.acquired = True
            if enabled and all(locked[s] for s in enabled):
                self.acquire_count = min(self.acquire_count + 1, ACQUIRED_CYCLES)
            else:
                self.acquire_count = 0

        # faults of this cycle, which the alignment already sees
        distance = [self.level_average[s] - (self.home[s] >> HOME_AVERAGE_SHIFT) for s in range(STREAMS)]
        window = [home_window(distance[s]) for s in range(STREAMS)]
        lost = [self.locked_before[s] and not locked[s] for s in range(STREAMS)]
        gained = [locked[s] and not self.locked_before[s] for s in range(STREAMS)]
        enabled_now = [enable[s] and not self.enable_before[s] for s in range(STREAMS)]
        if "fault" in release_1_5:
            fault_now = [slips[s] or (acquired and (lost[s] or enabled_now[s])) for s in range(STREAMS)]
            faulted = [fault[s] or (acquired and lost[s] and not manual) for s in range(STREAMS)]
        else:
            fault_now = [(has_locked[s] and (slips[s] or (enable[s] and not locked[s])))
                         or (enable[s] and locked[s] and not window[s])
                         or (acquired and (lost[s] or enabled_now[s])) for s in range(STREAMS)]
            faulted = [fault[s] or (fault_now[s] and not manual) for s in range(STREAMS)]
        self.faulted = faulted
        self.decision = self.update_alignment(levels, locked, faulted)

        # moves of the homes that follow, and the first of them for the faulted homes
        home_load = self.decision or (acquired and not self.acquired_before)
        follows = [running[s] and not fault[s] and window[s] and locked[s] for s in range(STREAMS)]
        moves = [home_move((self.level_average[s] << HOME_AVERAGE_SHIFT) - self.home[s], acquired) if follows[s] else 0
                 for s in range(STREAMS)]
        reference_move = next((moves[s] for s in range(STREAMS) if follows[s]), 0)

        for stream in range(STREAMS):
            average = self.level_average[stream]
            home = self.home[stream]
            near = abs(distance[stream]) <= STEER_START
            fine = self.level_fine[stream]
            self.level_fine[stream] = fine + (((levels[stream] << (LEVEL_FRACTION + LEVEL_GUARD)) - fine) >> LEVEL_AVERAGE_SHIFT)
            self.level_average[stream] = self.level_fine[stream] >> LEVEL_GUARD

            if "home" in release_1_5:
                if running[stream] and locked[stream] and not fault[stream] and window[stream]:
                    self.home[stream] = home + (((average << HOME_AVERAGE_SHIFT) - home) >> HOME_AVERAGE_SHIFT)
                elif running[stream] and not locked[stream] and not acquired:
                    self.home[stream] = average << HOME_AVERAGE_SHIFT
            elif running[stream] and not fault[stream] and (home_load or not has_locked[stream]):
                self.home[stream] = average << HOME_AVERAGE_SHIFT
            elif follows[stream]:
                self.home[stream] = (home + moves[stream]) & ((1 << HOME_BITS) - 1)
            elif fault[stream]:
                self.home[stream] = (home + reference_move) & ((1 << HOME_BITS) - 1)

            if manual or restart:
                self.fault[stream] = False
            elif fault_now[stream]:
                self.fault[stream] = True
            elif gained[stream] and near:
                self.fault[stream] = False

            if manual or restart or not running[stream] or not fault[stream]:
                self.steer[stream] = 0
            elif not near:
                self.steer[stream] = 1 if distance[stream] > 0 else -1
            elif STEER_STOP_LOW <= distance[stream] <= STEER_STOP_HIGH:
                self.steer[stream] = 0

            # the count of unsteered cycles starts again at a fault, which a stream near its
            # home would otherwise never leave
            if steering[stream] or not running[stream] or (faulted[stream] and not fault[stream]):
                self.settled[stream] = 0
            else:
                self.settled[stream] = min(settled[stream] + 1, LOCK_SETTLED_CYCLES)

            self.has_locked[stream] = not restart and (has_locked[stream] or locked[stream])
            self.lock_running[stream] = lock_running[stream]
            if not lock_running[stream]:
                self.lock[stream].drop()

        self.lock_running_next = self.lock_allowed(self.use_inputs[LOCK_RUNNING_DELAY - 1][1],
                                                   self.restart(self.use_inputs[USE_RUNNING_DELAY - 1][1]))
        self.locked_before = locked
        self.enable_before = list(enable)
        self.acquired_before = acquired
        self.in_use = use
        self.tracking = [manual or not steering[s] for s in range(STREAMS)]
        self.integrate = [manual or not fault[s] or settled[s] >= SETTLED_CYCLES for s in range(STREAMS)]
        self.others_in_use = [sum(use) - int(use[s]) for s in range(STREAMS)]
        self.estimate_sets.append((self.in_use, self.tracking, self.others_in_use))
        self.filter_sets.append(self.integrate)

    def restart(self, running):
        """The restart strobe, from captured running flags and the registers as they stand."""
        active = [self.registers.enable[s] and running[s] for s in range(STREAMS)]
        healthy = [active[s] and not self.fault[s] for s in range(STREAMS)]
        return not self.registers.manual_recovery and sum(active) >= 2 and sum(healthy) < 2

    def lock_allowed(self, running, restart):
        """The detectors' running inputs, from captured running flags and the registers as they stand."""
        # a steered stream, or a faulted one until it has settled, counts as not running for lock,
        # and a restart judges every lock anew
        restart = restart and "lock" not in release_1_5
        return [running[s] and not self.steer[s] and (not self.fault[s] or self.settled[s] >= LOCK_SETTLED_CYCLES)
                and not restart for s in range(STREAMS)]

    def locked(self, stream):
        """The stream's locked flag in the cycle after the last update."""
        return self.lock[stream].held and (self.lock_running_next[stream] or "lock" in release_1_5)

    def update_alignment(self, levels, locked, faulted):
        """The output alignment's registers for one cycle, returning whether it takes a decision."""
        enable = self.registers.enable
        auto = self.registers.auto_align
        streams = range(STREAMS)
        # a decision needs every enabled stream locked and none faulted, and then holds while each
        # enabled stream is locked or faulted
        all_locked = any(enable) and all(locked[s] and not faulted[s] or not enable[s] for s in streams)
        held = any(enable) and all(locked[s] or faulted[s] or not enable[s] for s in streams)
        measure = all_locked and auto
        keep = held and auto
        deciding = bool(self.align_settle >> 1) and not self.align_decided
        decision = keep and deciding

        # the sums, the lowest sum and the deviations load in turn on the measurement clock
        sum_load = not measure or not self.window_done
        lowest_load = self.sum_load_before or list(enable) != self.align_enable_before
        if sum_load or lowest_load or self.lowest_load_before or deciding or not all(enable):
            sums = list(self.level_sum)
            for s in streams:
                if not keep or not enable[s]:
                    self.correction[s] = 0
                elif deciding:
                    # a symbol is 1000/7 in a 64-cycle sum, and a stream lies k symbols late past k - 1/2
                    scaled = self.deviation[s] * 7
                    self.correction[s] = sum(scaled > limit for limit in (500, 1500, 2500))
                if not measure:
                    self.level_sum[s] = 0
                elif not self.window_done:
                    self.level_sum[s] = (sums[s] + levels[s]) & 0x7FFF
            self.deviation = [(sums[s] - self.lowest_sum) & 0x7FFF for s in streams]
            self.lowest_sum = min(sums[s] if enable[s] else 0x7FFF for s in streams)

        if not keep:
            self.window_count, self.window_done, self.align_settle, self.align_decided = 0, False, 0, False
        elif not measure and not self.align_decided:
            self.window_count, self.window_done, self.align_settle = 0, False, 0
        else:
            done = self.window_done
            if self.window_count == LEVEL_AVERAGE_CYCLES - 1:
                self.window_done = True
            if not done:
                self.window_count = (self.window_count + 1) & (LEVEL_AVERAGE_CYCLES - 1)
            self.align_settle = ((self.align_settle << 1) | done) & 3
            if deciding:
                self.align_decided = True
        self.sum_load_before = sum_load
        self.align_enable_before = list(enable)
        self.lowest_load_before = lowest_load
        return decision

    def delay_in_use(self, stream):
        latest = max(self.correction)
        return max(0, min(7, self.registers.base_delay[stream] + 2 * (latest - self.correction[stream])))

    def observe(self, cycle, outputs, running):
        """Partition outputs that appear in this cycle, one entry a stream or None."""
        if outputs[0] is None:
            return
        is_symbol = outputs[0][3]
        errors = [0] * STREAMS
        for stream in range(STREAMS):
            sample = outputs[stream][:2]
            if is_symbol:
                before, middle = self.history[stream][0], self.history[stream][1]
                if self.registers.enable[stream] and running[stream]:
                    errors[stream] = gardner_error(before, middle, sample)
            self.history[stream].append(sample)
        if is_symbol:
            self.pending_errors.append((cycle + OUTPUT_TO_FILTER, errors, list(running)))

    def update_filters(self, cycle):
        while self.pending_errors and self.pending_errors[0][0] <= cycle:
            _, errors, running = self.pending_errors.popleft()
            self.last_errors = errors
            self.symbols += 1
            # each differential error is the stream's own error against the streams in use, with the
            # sets that the estimator and the filters hold in their own stages
            in_use, tracking, others_in_use = self.estimate_sets[0]
            integrate = self.filter_sets[0]
            common = sum(e for e, used in zip(errors, in_use) if used)
            self.common.update(common)
            for stream in range(STREAMS):
                others = common - (errors[stream] if in_use[stream] else 0)
                own = others_in_use[stream] * errors[stream] if tracking[stream] else 0
                # a faulted stream's integrator holds while its converter still needs steering
                self.differential[stream].update(own - others, integrate[stream])
            for stream in range(STREAMS):
                self.lock[stream].update(errors[stream], self.lock_running[stream], self.lock_acquired)

    def step(self, cycle, levels, running=None, slips=None):
        """Returns the partition inputs of this cycle: rate steps, strobe, symbol flag, offset."""
        if running is not None:
            self.update_use(cycle, levels, running, slips)
        self.update_filters(cycle)

        rate = STROBE_NOMINAL + self.common.proportional + self.common.integral
        self.strobe_rate = max(STROBE_NOMINAL - STROBE_SPAN, min(STROBE_NOMINAL + STROBE_SPAN, rate))
        strobe, symbol, offset = self.strobe_generator.step(self.strobe_rate)
        if not self.correct_strobe_offset:
            offset = self.strobe_generator.accumulator >> 16 if strobe else 0
        self.strobe_pipe.append((strobe, symbol, offset))
        strobe, symbol, offset = self.strobe_pipe.popleft()

        rate_steps = []
        for stream in range(STREAMS):
            self.level_pipe[stream].append(levels[stream])
            level = self.level_pipe[stream].popleft()
            fill = apply_gain(level - FIFO_START_LEVEL, self.registers.k_fill)
            loop = self.differential[stream]
            step = RATE_NOMINAL + fill - loop.proportional - loop.integral
            self.rate_pipe[stream].append(max(RATE_MIN, min(RATE_MAX, step)))
            step = self.rate_pipe[stream].popleft()
            # steering replaces the rate step at the top's output register, after the sum
            self.steer_pipe[stream].append(self.steer[stream])
            steer = self.steer_pipe[stream].popleft()
            if steer > 0:
                step = RATE_MAX
            elif steer < 0:
                step = RATE_MIN
            rate_steps.append(step)
        return rate_steps, strobe, symbol, offset


class System:
    """Four partitions and the top, with converter edges supplied per stream."""

    def __init__(self, converters, registers=None, coefficients=None, correct_strobe_offset=True):
        self.coefficients = coefficients or load_coefficients()
        self.registers = registers or Registers()
        self.top = Top(self.registers, correct_strobe_offset)
        self.partitions = [StreamPartition(self.coefficients) for _ in range(STREAMS)]
        self.converters = converters
        self.edge_index = [0] * STREAMS
        self.output_pipe = deque([None] * INTERP_LATENCY)
        self.levels = [0] * STREAMS
        self.running = [False] * STREAMS
        self.slips = [False] * STREAMS

    def step(self, cycle, probe=None):
        rate_steps, strobe, symbol, offset = self.top.step(cycle, self.levels, self.running, self.slips)

        results = []
        for stream, partition in enumerate(self.partitions):
            converter = self.converters[stream]
            edges = converter.edge_cycle
            n = self.edge_index[stream]
            while n < len(edges) and edges[n] < cycle + 1:
                written = partition.write(cycle, converter.valid[n], converter.sample_i[n], converter.sample_q[n])
                if written:
                    partition.written_samples.append(n)
                if probe is not None:
                    probe.edge(stream, cycle, n, written)
                n += 1
            self.edge_index[stream] = n
            results.append(partition.step(cycle, rate_steps[stream], strobe, offset))

        self.levels = [result["level"] for result in results]
        # the top captures the reader's running register, which falls in the cycle after an empty slip
        self.running = [result["running"] or result["slip_empty"] for result in results]
        self.slips = [result["slip_empty"] or result["slip_full"] for result in results]

        emerging = self.output_pipe.popleft()
        if strobe:
            self.output_pipe.append([(r["output"][0], r["output"][1], r["output"][2], symbol) for r in results])
        else:
            self.output_pipe.append(None)
        # the detectors' error register loads with the running register of the cycle after this one
        self.top.observe(cycle, emerging if emerging is not None else [None] * STREAMS,
                         [result["running_next"] for result in results])

        if probe is not None:
            probe.cycle(cycle, rate_steps, strobe, symbol, offset, results, emerging)
        return results, emerging

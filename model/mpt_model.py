import heapq
from dataclasses import dataclass, field
from functools import lru_cache

from gen_coeff_pkg import coefficients

# SIZES
BINS = 1024
POSITIONS = 256
QUADRANTS = 4
TAPS = 2
SKEW_MAX = 16
IDLE_MIN = 128
WARM_UP_SYMBOLS = 8
SCRUB_PERIOD = 1152
THETA_MAX = (1 << 19) - 1
THETA_MIN = -(1 << 19)
WORD_BITS = (32, 32, 20, 20)

# CYCLE ASSUMPTIONS
# The internal latencies of the RTL are not fixed, so the model places each
# internal event at a nominal cycle and records the window in which the RTL may
# place it. Operations are checked against the windows.
REGISTER_EFFECT = 40
REGISTER_GUARD = 100
SWEEP_GUARD = 300
READY_DELAY = 5
READY_WINDOW = (0, 40)
LOOP_DELAY = 1090
LOOP_WINDOW = (1029, 1202)
DROP_WINDOW = 20
ECC_FOUND = 1300
RESET_GUARD = 150
HCLK_CYCLES = 2.6563

# REGISTER MAP
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
PRBS_SEED = 0x010
PILOT_PHASE = 0x014
LOOP_KP = 0x018
LOOP_KI = 0x01C
POWER_MIN = 0x020
SLOPE_AZ = 0x024
SLOPE_EL = 0x028
INTEG_AZ = 0x02C
INTEG_EL = 0x030
ERROR_AZ = 0x034
ERROR_EL = 0x038
SYMBOL_COUNT = 0x03C
DROP_COUNT = 0x040
LOW_POWER_COUNT = 0x044
ECC_CORRECTED = 0x048
ECC_UNCORRECTABLE = 0x04C
ECC_INJECT = 0x050

ID_VALUE = 0x4D505402
WORD_ADDRESS = {INTEG_AZ: 0, INTEG_EL: 1, SLOPE_AZ: 2, SLOPE_EL: 3}
COUNTERS = (SYMBOL_COUNT, DROP_COUNT, LOW_POWER_COUNT, ECC_CORRECTED, ECC_UNCORRECTABLE)
LOOP_REGISTERS = (ERROR_AZ, ERROR_EL, LOW_POWER_COUNT, SLOPE_AZ, SLOPE_EL, INTEG_AZ, INTEG_EL,
                  ECC_CORRECTED, ECC_UNCORRECTABLE)
MAPPED = (ID, CONTROL, STATUS, IRQ_ENABLE, PRBS_SEED, PILOT_PHASE, LOOP_KP, LOOP_KI, POWER_MIN,
          SLOPE_AZ, SLOPE_EL, INTEG_AZ, INTEG_EL, ERROR_AZ, ERROR_EL) + COUNTERS + (ECC_INJECT,)

# OPERATION KINDS
WRITE = 0x01
READ = 0x02
COMPUTE_RESET = 0x03
FABRIC_RESET = 0x04
END = 0xFF


class ModelError(Exception):
    pass


# ARITHMETIC
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# PILOTS
@lru_cache(maxsize=None)
def pilot_signs(seed):
    state = seed & 0x7FF
    signs = []
    for _ in range(BINS):
        signs.append(state >> 10 & 1)
        state = ((state << 1) & 0x7FF) | (((state >> 10) ^ (state >> 1)) & 1)
    return tuple(signs)


def is_pilot(subcarrier, phase):
    return subcarrier % 16 == 4 * phase


def despread(value, sign):
    if not sign:
        return value
    return (saturate(-value[0], 12), saturate(-value[1], 12))


def split_bin(data):
    return (to_signed(data >> 12, 12), to_signed(data, 12))


# CHANNEL ESTIMATES
def extrapolate(newest, previous, age):
    return tuple(saturate((4 * n + age * (n - p) + 2) >> 2, 16) for n, p in zip(newest, previous))


def interpolate(estimates, taps):
    table = [coefficients(taps, offset) for offset in range(4)]
    middle = (taps - 1) >> 1
    weights = []
    for subcarrier in range(BINS):
        base = (subcarrier >> 2) - middle
        real = 0
        imag = 0
        for tap, coeff in enumerate(table[subcarrier & 3]):
            position = min(max(base + tap, 0), POSITIONS - 1)
            real += coeff * estimates[position][0]
            imag += coeff * estimates[position][1]
        weights.append((saturate(round_shift(real, 14), 16), saturate(round_shift(imag, 14), 16)))
    return weights


# BEAMS
def times_conj(beam, weight):
    real = beam[0] * weight[0] + beam[1] * weight[1]
    imag = beam[1] * weight[0] - beam[0] * weight[1]
    return (saturate(round_shift(real, 14), 16), saturate(round_shift(imag, 14), 16))


def beams(bins, weights):
    x0, x1, x2, x3 = bins
    weight_sum = (sum(w[0] for w in weights), sum(w[1] for w in weights))
    sigma = (x0[0] + x1[0] + x2[0] + x3[0], x0[1] + x1[1] + x2[1] + x3[1])
    az = ((x0[0] + x2[0]) - (x1[0] + x3[0]), (x0[1] + x2[1]) - (x1[1] + x3[1]))
    el = ((x0[0] + x1[0]) - (x2[0] + x3[0]), (x0[1] + x1[1]) - (x2[1] + x3[1]))
    delta_az = (-az[1], az[0])
    delta_el = (-el[1], el[0])
    return times_conj(sigma, weight_sum), times_conj(delta_az, weight_sum), times_conj(delta_el, weight_sum)


def pack_sum(beam):
    return to_unsigned(beam[0], 16) << 16 | to_unsigned(beam[1], 16)


# CORRELATION AND ANGLE ERRORS
class Correlator:
    def __init__(self):
        self.az = 0
        self.el = 0
        self.power = 0
        self.saturated = False

    def _add(self, total, term):
        exact = total + term
        clipped = saturate(exact, 40)
        if clipped != exact:
            self.saturated = True
        return clipped

    def add(self, sigma, delta_az, delta_el):
        self.az = self._add(self.az, delta_az[0] * sigma[0] + delta_az[1] * sigma[1])
        self.el = self._add(self.el, delta_el[0] * sigma[0] + delta_el[1] * sigma[1])
        self.power = self._add(self.power, sigma[0] * sigma[0] + sigma[1] * sigma[1])


def is_low_power(power, saturated, power_min):
    return saturated or power == 0 or (power >> 8) < power_min


def angle_error(term, power):
    return max(-32768, min(32767, (term * 65536 + power) // (2 * power)))


# LOOP FILTER
def loop_step(integ, theta, error, kp, ki):
    product = ki * error
    if (theta == THETA_MAX and product > 0) or (theta == THETA_MIN and product < 0):
        integ_next = integ
    else:
        integ_next = saturate(integ + product, 32)
    control = kp * error + integ_next
    theta_next = saturate(theta + round_shift(control, 16), 20)
    return integ_next, theta_next


# SEC-DED
def code_length(data_bits):
    checks = 0
    while (1 << checks) < data_bits + checks + 1:
        checks += 1
    return data_bits + checks + 1


def encode(data, data_bits):
    length = code_length(data_bits)
    code = 0
    index = 0
    for position in range(1, length):
        if position & (position - 1):
            code |= (data >> index & 1) << position
            index += 1
    check = 1
    while check < length:
        parity = 0
        for position in range(1, length):
            if position & check:
                parity ^= code >> position & 1
        code |= parity << check
        check <<= 1
    code |= (bin(code).count("1") & 1)
    return code


def code_data(code, data_bits):
    data = 0
    index = 0
    for position in range(1, code_length(data_bits)):
        if position & (position - 1):
            data |= (code >> position & 1) << index
            index += 1
    return data


def decode(code, data_bits):
    """Return (data, status) with status 'clean', 'single' or 'double'."""
    length = code_length(data_bits)
    syndrome = 0
    for position in range(1, length):
        if code >> position & 1:
            syndrome ^= position
    parity = bin(code).count("1") & 1
    status = "clean"
    if parity:
        if syndrome >= length:
            return None, "double"
        code ^= 1 << syndrome
        status = "single"
    elif syndrome:
        return None, "double"
    return code_data(code, data_bits), status


# OPERATIONS
@dataclass
class Op:
    cycle: int
    kind: int
    address: int = 0
    data: int = 0
    expect: bool = False      # read whose data the model fills in

    def line(self):
        value = (self.cycle << 56) | (self.kind << 48) | (self.address << 32) | to_unsigned(self.data, 32)
        return f"{value:022X}"


@dataclass
class Port:
    valid: int = 0
    first: int = 0
    last: int = 0
    data: int = 0

    def field(self):
        return self.valid << 26 | self.first << 25 | self.last << 24 | (self.data & 0xFFFFFF)


IDLE_PORT = Port()


def stim_line(ports):
    value = 0
    for quadrant, port in enumerate(ports):
        value |= port.field() << (27 * quadrant)
    return f"{value:027X}"


# INPUT SIDE STATE
@dataclass
class Group:
    start: int
    phase: int
    seed: int
    joined: set = field(default_factory=set)
    done: set = field(default_factory=set)
    closed: bool = False
    error: bool = False
    last_cycle: int = 0
    bins: list = field(default_factory=lambda: [[None] * BINS for _ in range(QUADRANTS)])


@dataclass
class Quadrant:
    receiving: bool = False
    index: int = 0
    idle: int = 0
    group: Group = None


@dataclass
class Symbol:
    number: int
    last_cycle: int
    ready_cycle: int
    phase: int
    warm_up: bool
    sums: list = None
    az: int = 0
    el: int = 0
    power: int = 0
    saturated: bool = False
    low_power: bool = False
    error_az: int = 0
    error_el: int = 0
    steer_az: int = 0
    steer_el: int = 0
    held: tuple = (False, False)
    integ: tuple = (0, 0)


class Block:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.symbols = []
        self.steers = []
        self.windows = []
        self.drops = []
        self.groups = []
        self.events = []
        self.sequence = 0
        self.cycle = 0
        self.ops = []
        self.reset_times = []
        self._reset(release=0)

    # RESET
    def _reset(self, release):
        self.release = release
        self.enable = 1
        self.loop_run = 1
        self.sticky = 0
        self.irq_enable = 0
        self.seed = 0x7FF
        self.pilot_phase = 0
        self.kp = 0
        self.ki = 0
        self.power_min = 1
        self.error = [0, 0]
        self.counts = {address: 0 for address in COUNTERS}
        self.words = [[encode(0, bits), False] for bits in WORD_BITS]
        self.steer = [0, 0]
        self.armed = False
        self.quadrants = [Quadrant() for _ in range(QUADRANTS)]
        self.memory = [[((0, 0), (0, 0)) for _ in range(POSITIONS)] for _ in range(QUADRANTS)]
        self.group = None
        self.input_phase = 0
        self.warm_left = WARM_UP_SYMBOLS
        self.phase_changed = False
        self.in_flight = []
        self.scrub_next = release + SCRUB_PERIOD

    # EVENT QUEUE
    def _schedule(self, cycle, priority, action):
        heapq.heappush(self.events, (cycle, priority, self.sequence, action))
        self.sequence += 1

    def _window(self, low, high, *tags):
        self.windows.append((low, high, frozenset(tags)))

    # COUNTERS AND STATUS
    def _count(self, address, width=16):
        self.counts[address] = (self.counts[address] + 1) & ((1 << width) - 1)

    def _set_sticky(self, bit):
        self.sticky |= 1 << bit

    # STATE WORDS
    def _read_word(self, word):
        code, bad = self.words[word]
        if bad:
            return None
        data, status = decode(code, WORD_BITS[word])
        if status == "single":
            self._count(ECC_CORRECTED)
            self._set_sticky(2)
            self.words[word][0] = encode(data, WORD_BITS[word])
        elif status == "double":
            self.words[word][1] = True
            self._count(ECC_UNCORRECTABLE)
            self._set_sticky(3)
            return None
        return to_signed(data, WORD_BITS[word])

    # Software gets the stored data bits of a word with a double error, uncorrected.
    def _software_read_word(self, word):
        code = self.words[word][0]
        bits = WORD_BITS[word]
        value = self._read_word(word)
        if value is not None:
            return value
        if decode(code, bits)[1] != "double":
            raise ModelError(f"cycle {self.cycle}: read of bad word {word} without a double error")
        return to_signed(code_data(code, bits), bits)

    def _peek_word(self, word):
        data, _ = decode(self.words[word][0], WORD_BITS[word])
        return None if data is None else to_signed(data, WORD_BITS[word])

    def _write_word(self, word, value):
        bits = WORD_BITS[word]
        self.words[word] = [encode(to_unsigned(value, bits), bits), False]

    def _scrub(self):
        for word in range(4):
            self._read_word(word)

    # REGISTER ACCESS
    def _register_write(self, address, data):
        data = to_unsigned(data, 32)
        if address == CONTROL:
            enable = data & 1
            if enable and not self.enable:
                self.warm_left = WARM_UP_SYMBOLS
            self.enable = enable
            self.loop_run = data >> 1 & 1
            if data & 4:
                for counter in COUNTERS:
                    self.counts[counter] = 0
        elif address == STATUS:
            self.sticky &= ~data & 0xF
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xF
        elif address == PRBS_SEED:
            self.seed = data & 0x7FF
        elif address == PILOT_PHASE:
            # A rewrite of the held offset leaves the warm-up alone
            if data & 3 != self.pilot_phase:
                self.phase_changed = True
            self.pilot_phase = data & 3
        elif address == LOOP_KP:
            self.kp = data & 0xFFFF
        elif address == LOOP_KI:
            self.ki = data & 0xFFFF
        elif address == POWER_MIN:
            self.power_min = data
        elif address in WORD_ADDRESS:
            self._write_word(WORD_ADDRESS[address], data)
        elif address == ECC_INJECT:
            word = data >> 16 & 3
            length = code_length(WORD_BITS[word])
            # Both chosen bits go into one mask, so naming a bit twice flips it once.
            mask = 0
            for shift, flip in ((0, 20), (8, 21)):
                bit = data >> shift & 63
                if data >> flip & 1 and bit < length:
                    mask |= 1 << bit
            self.words[word][0] ^= mask
        elif address not in MAPPED:
            raise ModelError(f"write to unmapped address {address:#x}")

    def _register_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.enable | self.loop_run << 1
        if address == STATUS:
            bad = sum(int(self.words[word][1]) << word for word in range(4))
            return self.sticky | bad << 4 | int(self.warm_left > 0) << 8
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == PRBS_SEED:
            return self.seed
        if address == PILOT_PHASE:
            return self.pilot_phase
        if address == LOOP_KP:
            return self.kp
        if address == LOOP_KI:
            return self.ki
        if address == POWER_MIN:
            return self.power_min
        if address in WORD_ADDRESS:
            return to_unsigned(self._software_read_word(WORD_ADDRESS[address]), 32)
        if address in (ERROR_AZ, ERROR_EL):
            return to_unsigned(self.error[address == ERROR_EL], 32)
        if address in COUNTERS:
            return self.counts[address]
        if address == ECC_INJECT:
            return 0
        raise ModelError(f"read of unmapped address {address:#x}")

    # OPERATIONS
    def _apply_op(self, op):
        if op.kind == WRITE:
            self._register_write(op.address, op.data)
        elif op.kind == READ:
            op.data = self._register_read(op.address)

    def _compute_reset(self, op):
        if self.in_flight:
            raise ModelError(f"cycle {op.cycle}: compute reset meets symbol {self.in_flight[0].number} in playback")
        release = op.cycle + op.data
        self.reset_times.append((op.cycle, release))
        self._reset(release)
        self._window(op.cycle - RESET_GUARD, release + RESET_GUARD, "reset")

    # INPUT SIDE
    def _open_group(self, cycle):
        if self.phase_changed:
            self.phase_changed = False
            self.warm_left = WARM_UP_SYMBOLS
            self._window(cycle, cycle + 5, "STATUS.live")
        phase = (self.input_phase + self.pilot_phase) & 3
        group = Group(start=cycle, phase=phase, seed=self.seed)
        self.input_phase = (self.input_phase + 1) & 3
        self.groups.append(group)
        self._window(cycle, cycle, "first")
        return group

    def _frame_error(self, group, cycle):
        if group.error:
            return
        group.error = True
        self._count(DROP_COUNT)
        self._set_sticky(0)
        self.warm_left = WARM_UP_SYMBOLS
        self.drops.append(cycle)
        self._window(cycle, cycle + DROP_WINDOW, DROP_COUNT, "STATUS.sticky", "STATUS.live", "drop")

    def _take(self, quadrant, group, index, data):
        value = split_bin(data)
        group.bins[quadrant][index] = value
        if is_pilot(index, group.phase):
            pilot = despread(value, pilot_signs(group.seed)[index])
            position = index >> 2
            newest = self.memory[quadrant][position][0]
            self.memory[quadrant][position] = ((4 * pilot[0], 4 * pilot[1]), newest)

    def _quadrant_done(self, quadrant, group, cycle):
        group.done.add(quadrant)
        group.last_cycle = max(group.last_cycle, cycle)
        if len(group.done) == QUADRANTS and not group.error:
            self._schedule(cycle + READY_DELAY, 2, lambda: self._ready(group))

    def _inputs(self, cycle, ports):
        group = self.group
        if group is not None and not group.closed and cycle > group.start + SKEW_MAX:
            group.closed = True
            if len(group.joined) < QUADRANTS:
                self._frame_error(group, cycle)
        if group is not None and group.closed:
            if not any(self.quadrants[q].receiving for q in range(QUADRANTS)):
                group = self.group = None

        firsts = [q for q in range(QUADRANTS)
                  if ports[q].valid and ports[q].first and not self.quadrants[q].receiving]
        if firsts and group is None:
            if cycle < self.release + SWEEP_GUARD:
                raise ModelError(f"cycle {cycle}: first bin within {SWEEP_GUARD} cycles of a compute reset release")
            if self.enable:
                if not self.armed:
                    self.armed = True
                    self.input_phase = 0
                group = self.group = self._open_group(cycle)
            else:
                self.warm_left = WARM_UP_SYMBOLS

        for q in range(QUADRANTS):
            port = ports[q]
            state = self.quadrants[q]
            was_receiving = state.receiving
            if was_receiving:
                if not port.valid or port.first or port.last != (state.index == BINS - 1):
                    state.receiving = False
                    self._frame_error(state.group, cycle)
                else:
                    self._take(q, state.group, state.index, port.data)
                    if state.index == BINS - 1:
                        state.receiving = False
                        self._quadrant_done(q, state.group, cycle)
                    state.index += 1
            elif port.valid and port.first and group is not None and not group.closed and q not in group.joined:
                group.joined.add(q)
                if state.idle < IDLE_MIN or port.last:
                    self._frame_error(group, cycle)
                else:
                    state.receiving = True
                    state.group = group
                    state.index = 1
                    self._take(q, group, 0, port.data)

            if port.valid and (port.last or (not port.first and not was_receiving)):
                state.idle = 0
            elif not port.valid:
                state.idle = min(state.idle + 1, IDLE_MIN)

    # PLAYBACK
    def _ready(self, group):
        warm_up = self.warm_left > 0
        if warm_up:
            self.warm_left -= 1
        previous = self.symbols[-1].ready_cycle if self.symbols else None
        if previous is not None and self.cycle - previous < 1136 and previous >= self.release:
            raise ModelError(f"cycle {self.cycle}: ready symbols {self.cycle - previous} cycles apart")
        symbol = Symbol(number=len(self.symbols), last_cycle=group.last_cycle, ready_cycle=self.cycle,
                        phase=group.phase, warm_up=warm_up)
        self._play(symbol, group)
        self._count(SYMBOL_COUNT, 32)
        self.symbols.append(symbol)
        self.in_flight.append(symbol)
        last = group.last_cycle
        self._window(last + READY_WINDOW[0], last + READY_WINDOW[1], SYMBOL_COUNT, "STATUS.live", "ready")
        self._window(last + LOOP_WINDOW[0], last + LOOP_WINDOW[1], "loop", "STATUS.sticky", "STATUS.live",
                     *LOOP_REGISTERS)
        self._schedule(last + LOOP_DELAY, 2, lambda: self._loop(symbol))

    def _play(self, symbol, group):
        weights = []
        for q in range(QUADRANTS):
            estimates = []
            for position in range(POSITIONS):
                newest, previous = self.memory[q][position]
                age = 0 if symbol.warm_up else (group.phase - position) & 3
                estimates.append(extrapolate(newest, previous, age))
            weights.append(interpolate(estimates, self.taps))
        correlator = Correlator()
        sums = []
        for k in range(BINS):
            sigma, delta_az, delta_el = beams([group.bins[q][k] for q in range(QUADRANTS)],
                                              [weights[q][k] for q in range(QUADRANTS)])
            sums.append(pack_sum(sigma))
            correlator.add(sigma, delta_az, delta_el)
        symbol.sums = sums
        symbol.az = correlator.az
        symbol.el = correlator.el
        symbol.power = correlator.power
        symbol.saturated = correlator.saturated

    def _loop(self, symbol):
        self.in_flight.remove(symbol)
        symbol.low_power = is_low_power(symbol.power, symbol.saturated, self.power_min)
        if symbol.low_power:
            errors = (0, 0)
            self._count(LOW_POWER_COUNT)
            self._set_sticky(1)
        else:
            errors = (angle_error(symbol.az, symbol.power), angle_error(symbol.el, symbol.power))
        self.error = list(errors)
        symbol.error_az, symbol.error_el = errors

        held = []
        for axis in range(2):
            integ = self._read_word(axis)
            theta = self._read_word(2 + axis)
            hold = symbol.warm_up or not self.loop_run or symbol.low_power or integ is None or theta is None
            held.append(hold)
            if not hold:
                integ, theta = loop_step(integ, theta, errors[axis], self.kp, self.ki)
                self._write_word(axis, integ)
                self._write_word(2 + axis, theta)
        symbol.held = tuple(held)
        symbol.integ = (self._peek_word(0), self._peek_word(1))

        for axis in range(2):
            theta = self._read_word(2 + axis)
            if theta is not None:
                self.steer[axis] = theta
        symbol.steer_az, symbol.steer_el = self.steer
        self.steers.append((symbol.last_cycle, self.steer[0], self.steer[1]))

    # RUN
    def run(self, stim, ops):
        self.ops = ops
        end = None
        for op in ops:
            if op.kind == COMPUTE_RESET:
                self._schedule(op.cycle, 0, lambda op=op: self._compute_reset(op))
            elif op.kind in (WRITE, READ):
                self._schedule(op.cycle + REGISTER_EFFECT, 1, lambda op=op: self._apply_op(op))
            elif op.kind == END:
                end = op.cycle
        if end is None:
            raise ModelError("operations without an end marker")

        for cycle in range(end):
            self.cycle = cycle
            while self.events and self.events[0][0] <= cycle:
                _, _, _, action = heapq.heappop(self.events)
                action()
            if cycle == self.scrub_next:
                self._scrub()
                self.scrub_next += SCRUB_PERIOD
            if cycle < self.release:
                continue
            self._inputs(cycle, stim[cycle] if cycle < len(stim) else (IDLE_PORT,) * QUADRANTS)

        if self.in_flight or self.events:
            raise ModelError("the run ends before every played symbol has left")
        self._check_ops(ops)
        return self

    # OPERATION TIMING CHECKS
    def _conflicts(self, low, high, tags):
        return [window for window in self.windows
                if window[0] <= high and low <= window[1] and window[2] & tags]

    def _check_ops(self, ops):
        injected = []
        for op in ops:
            if op.kind not in (WRITE, READ):
                continue
            low = op.cycle
            high = op.cycle + REGISTER_GUARD
            tags = {"reset"}
            if op.kind == READ:
                tags.add(op.address)
                if op.address == STATUS:
                    tags |= {"STATUS.sticky", "STATUS.live"}
            elif op.address == CONTROL:
                tags |= {"first", "ready", "loop"}
                if op.data & 4:
                    tags |= set(COUNTERS)
            elif op.address == STATUS:
                tags.add("STATUS.sticky")
            elif op.address in (PRBS_SEED, PILOT_PHASE):
                tags.add("first")
            elif op.address in (LOOP_KP, LOOP_KI, POWER_MIN, ECC_INJECT) or op.address in WORD_ADDRESS:
                tags.add("loop")
            conflicts = self._conflicts(low, high, tags)
            if conflicts:
                raise ModelError(f"operation at cycle {op.cycle} on {op.address:#x} "
                                 f"meets event window {conflicts[0][:2]}")

            if op.kind == WRITE and op.address == ECC_INJECT:
                injected.append((op.cycle, op.data >> 16 & 3, op.data))
            if op.kind == WRITE and op.address in WORD_ADDRESS:
                word = WORD_ADDRESS[op.address]
                for cycle, injected_word, _ in injected:
                    if injected_word == word and op.cycle - cycle < ECC_FOUND:
                        raise ModelError(f"write at {op.cycle} would overwrite the error injected at {cycle}")
            if op.kind == READ and op.address in (ECC_CORRECTED, ECC_UNCORRECTABLE, STATUS):
                for cycle, _, _ in injected:
                    if 0 <= op.cycle - cycle < ECC_FOUND:
                        raise ModelError(f"read at {op.cycle} comes before the error injected at {cycle} is found")
            if op.kind == WRITE and op.address == ECC_INJECT:
                for cycle, word, _ in injected[:-1]:
                    if word == op.data >> 16 & 3 and op.cycle - cycle < ECC_FOUND:
                        raise ModelError(f"injection at {op.cycle} meets the one at {cycle} on the same word")

        ahb = [op for op in ops if op.kind in (WRITE, READ)]
        for before, after in zip(ahb, ahb[1:]):
            if after.cycle - before.cycle < 50:
                raise ModelError(f"operations at {before.cycle} and {after.cycle} are too close")
        for op in ops:
            if op.kind == FABRIC_RESET:
                span = int(op.data * HCLK_CYCLES) + 2
                for access in ahb:
                    if op.cycle - RESET_GUARD <= access.cycle <= op.cycle + span + RESET_GUARD:
                        raise ModelError(f"access at {access.cycle} meets the fabric reset at {op.cycle}")

    # RESULTS
    def sum_lines(self):
        return [f"{value:08X}" for symbol in self.symbols for value in symbol.sums]

    def steer_lines(self):
        return [f"{last:08X}{to_unsigned(az, 20):05X}{to_unsigned(el, 20):05X}" for last, az, el in self.steers]

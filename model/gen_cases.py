#!/usr/bin/env python3
import argparse
import cmath
import math
import random
from pathlib import Path

import mpt_model as m
from mpt_model import Op, Port

PITCH = 1152
START = 400
PILOT_AMPLITUDE = 800
DATA_AMPLITUDE = 560
NOISE = 6.0
FULL_HIGH = 2047
FULL_LOW = -2048
SPARSE_BINS = 8


def clamp12(value):
    return max(-2048, min(2047, int(round(value))))


def pack_bin(value):
    return (value[0] & 0xFFF) << 12 | (value[1] & 0xFFF)


# TRANSMITTER AND CHANNEL
class Transmitter:
    def __init__(self, rng, phase_offset=0, seed=0x7FF, az=0.0, el=0.0):
        self.rng = rng
        self.count = 0
        self.phase_offset = phase_offset
        self.seed = seed
        self.az = az
        self.el = el
        self.doppler = rng.uniform(0.02, 0.06)
        common_offset = rng.uniform(-math.pi, math.pi)
        common_slope = rng.uniform(-0.003, 0.003)
        self.gain = [rng.uniform(0.85, 1.1) for _ in range(4)]
        self.offset = [common_offset + rng.uniform(-0.03, 0.03) for _ in range(4)]
        self.slope = [common_slope + rng.uniform(-0.0001, 0.0001) for _ in range(4)]

    def phase(self):
        return (self.count + self.phase_offset) & 3

    def channel(self, quadrant, subcarrier):
        # Right half (q1, q3) and lower half (q2, q3) lead by the pointing phases.
        lead = (self.az if quadrant in (1, 3) else -self.az) / 2
        lead += (self.el if quadrant in (2, 3) else -self.el) / 2
        angle = self.offset[quadrant] + self.slope[quadrant] * subcarrier + self.doppler * self.count + lead
        return self.gain[quadrant] * cmath.exp(1j * angle)

    def symbol(self, kind="qpsk"):
        phase = self.phase()
        signs = m.pilot_signs(self.seed)
        rows = [[None] * m.BINS for _ in range(4)]
        # A sparse symbol keeps a few data bins, away from the estimates that its zero pilots clear
        sparse = {16 * n + 4 * ((phase + 2) & 3) + 1 for n in range(0, 64, 64 // SPARSE_BINS)}
        for k in range(m.BINS):
            pilot = m.is_pilot(k, phase)
            if kind == "zero" or (kind == "sparse" and k not in sparse):
                for q in range(4):
                    rows[q][k] = (0, 0)
                continue
            if kind in ("full", "quadrature", "quadrature_inverted"):
                if pilot:
                    negative = signs[k]
                else:
                    negative = self.rng.random() < 0.5
                value = (FULL_LOW, FULL_LOW) if negative else (FULL_HIGH, FULL_HIGH)
                if kind == "quadrature_inverted":
                    value = (clamp12(-value[0]), clamp12(-value[1]))
                for q in range(4):
                    rows[q][k] = value
                if kind != "full":
                    # Right half a quarter turn behind, so the azimuth term is -P
                    for q in (1, 3):
                        rows[q][k] = (value[1], clamp12(-value[0]))
                continue
            if pilot:
                sent = complex(-PILOT_AMPLITUDE if signs[k] else PILOT_AMPLITUDE, 0)
            else:
                sent = complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) * DATA_AMPLITUDE
            for q in range(4):
                value = self.channel(q, k) * sent
                rows[q][k] = (clamp12(value.real + self.rng.gauss(0, NOISE)),
                              clamp12(value.imag + self.rng.gauss(0, NOISE)))
        self.count += 1
        return rows


# CASE BUILDER
class Case:
    def __init__(self, name, seed, **channel):
        self.name = name
        self.rng = random.Random(seed)
        self.tx = Transmitter(self.rng, **channel)
        self.cells = {}
        self.ops = []
        self.sent = []

    def _put(self, cycle, quadrant, port):
        row = self.cells.setdefault(cycle, [m.IDLE_PORT] * 4)
        if row[quadrant].valid:
            raise ValueError(f"{self.name}: cycle {cycle} quadrant {quadrant} driven twice")
        row[quadrant] = port

    def send(self, start, offsets, kind="qpsk", faults=None):
        """Place one symbol. faults maps a quadrant to (fault, bin)."""
        faults = faults or {}
        rows = self.tx.symbol(kind)
        lasts = []
        for q in range(4):
            fault, where = faults.get(q, (None, None))
            base = start + offsets[q]
            for k in range(m.BINS):
                port = Port(1, int(k == 0), int(k == m.BINS - 1), pack_bin(rows[q][k]))
                if fault == "first_inside" and k == where:
                    port.first = 1
                elif fault == "early_last" and k == where:
                    port.last = 1
                elif fault == "early_last" and k > where:
                    break
                elif fault == "no_last" and k == m.BINS - 1:
                    port.last = 0
                elif fault == "gap" and k == where:
                    continue
                self._put(base + k, q, port)
            lasts.append(base + m.BINS - 1)
        record = {"start": start, "offsets": list(offsets), "last": max(lasts), "lasts": lasts}
        self.sent.append(record)
        return record

    def stray(self, cycle, quadrant):
        self._put(cycle, quadrant, Port(1, 0, 0, pack_bin((self.rng.randrange(-500, 500), 0))))

    def write(self, cycle, address, data):
        self.ops.append(Op(cycle, m.WRITE, address, data & 0xFFFFFFFF))

    def read(self, cycle, address):
        self.ops.append(Op(cycle, m.READ, address, expect=True))

    def reads(self, cycle, addresses, spacing=60):
        for index, address in enumerate(addresses):
            self.read(cycle + index * spacing, address)
        return cycle + len(addresses) * spacing

    def compute_reset(self, cycle, length):
        self.ops.append(Op(cycle, m.COMPUTE_RESET, 0, length))

    def fabric_reset(self, cycle, length):
        self.ops.append(Op(cycle, m.FABRIC_RESET, 0, length))

    def run(self, end, taps):
        stim = [tuple(self.cells.get(cycle, (m.IDLE_PORT,) * 4)) for cycle in range(end)]
        ops = sorted(self.ops, key=lambda op: op.cycle) + [Op(end, m.END)]
        block = m.Block(taps).run(stim, ops)
        return stim, ops, block


def starts_for(offsets, first=START, extra=None):
    """First-bin base cycles that keep at least 128 idle cycles on every quadrant."""
    extra = extra or {}
    starts = []
    for n, offset in enumerate(offsets):
        if n == 0:
            starts.append(first + extra.get(0, 0))
            continue
        previous = offsets[n - 1]
        pitch = PITCH + max(0, max(previous[q] - offset[q] for q in range(4)))
        starts.append(starts[-1] + pitch + extra.get(n, 0))
    return starts


def quiet(records, n):
    """First cycle of a quiet stretch after the loop update of symbol n.

    Between 50 and about 790 cycles after the first bins of symbol n + 2 no
    first bin, ready or loop update happens, so reads there see symbol n's results.
    """
    if n + 2 < len(records):
        return records[n + 2]["start"] + 60
    return records[n]["last"] + 1250


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# CASES
def case_workload(taps):
    case = Case("workload", 101, az=0.2, el=-0.15)
    skew = [case.rng.randrange(4) for _ in range(4)]
    case.write(100, m.LOOP_KP, 2048)
    case.write(160, m.LOOP_KI, 64)
    records = [case.send(START + n * PITCH, skew) for n in range(16)]
    cycle = case.reads(quiet(records, len(records) - 1), [m.SYMBOL_COUNT, m.DROP_COUNT, m.LOW_POWER_COUNT,
                                                 m.ERROR_AZ, m.ERROR_EL, m.SLOPE_AZ, m.SLOPE_EL])
    stim, ops, block = case.run(cycle + 100, taps)
    expect(len(block.symbols) == 16, "workload plays 16 symbols")
    expect(sum(not s.warm_up for s in block.symbols) == 8, "workload runs the loop on 8 symbols")
    expect(block.steers[-1][1] > 0 > block.steers[-1][2], "workload slopes follow the pointing error")
    return stim, ops, block


def case_skew(taps):
    case = Case("skew", 202, az=-0.12, el=0.18)
    offsets = [[0, 0, 0, 0], [0, 1, 2, 3], [3, 2, 1, 0], [16, 0, 8, 3], [0, 16, 16, 16], [2, 0, 3, 1],
               [16, 16, 0, 16], [1, 3, 0, 2], [0, 0, 16, 0], [3, 0, 0, 16], [8, 16, 0, 4], [0, 2, 1, 3]]
    case.write(100, m.LOOP_KP, 3000)
    records = [case.send(start, offset) for start, offset in zip(starts_for(offsets), offsets)]
    cycle = case.reads(quiet(records, len(records) - 1), [m.SYMBOL_COUNT, m.DROP_COUNT, m.ERROR_AZ, m.ERROR_EL])
    stim, ops, block = case.run(cycle + 100, taps)
    expect(len(block.symbols) == len(offsets), "skew plays every symbol")
    return stim, ops, block


def case_phase_seed(taps):
    # The transmitter runs two symbols ahead of the input phase and changes its seed at
    # symbol 6. Its pilot phase moves on by one at symbol 14 and back by two at symbol 23,
    # and PILOT_PHASE follows each move inside the symbol before.
    case = Case("phase_seed", 303, phase_offset=2, az=0.1, el=0.1)
    offsets = [[case.rng.randrange(4) for _ in range(4)] for _ in range(32)]
    offsets[3] = [0, 16, 5, 9]
    offsets[6] = [16, 0, 0, 7]
    offsets[12] = [4, 16, 0, 2]
    offsets[14] = [9, 0, 16, 4]
    offsets[23] = [16, 3, 0, 11]
    starts = starts_for(offsets)
    case.write(100, m.LOOP_KP, 1024)
    case.write(160, m.LOOP_KI, 64)
    records = []
    phases = []
    for n, (start, offset) in enumerate(zip(starts, offsets)):
        if n == 6:
            case.tx.seed = 0x2A5
        if n == 14:
            case.tx.phase_offset = 3
        if n == 23:
            case.tx.phase_offset = 1
        phases.append(case.tx.phase())
        records.append(case.send(start, offset))
        if n == 1:
            case.write(start + 400, m.PILOT_PHASE, 2)
        if n == 5:
            case.write(start + 300, m.PRBS_SEED, 0x2A5)
            case.reads(start + 500, [m.PRBS_SEED, m.PILOT_PHASE])
        if n == 11:
            case.write(start + 350, m.PILOT_PHASE, 2)
        if n == 13:
            case.write(start + 350, m.PILOT_PHASE, 3)
        if n == 22:
            case.write(start + 350, m.PILOT_PHASE, 1)

    case.reads(quiet(records, 0), [m.STATUS])
    case.reads(quiet(records, 10), [m.STATUS, m.SYMBOL_COUNT])
    case.reads(quiet(records, 11), [m.INTEG_AZ, m.INTEG_EL])
    case.reads(quiet(records, 12), [m.STATUS, m.INTEG_AZ, m.INTEG_EL])
    case.reads(quiet(records, 20), [m.STATUS])
    case.reads(quiet(records, 21), [m.STATUS, m.PILOT_PHASE])
    cycle = case.reads(quiet(records, len(records) - 1), [m.STATUS, m.PILOT_PHASE, m.SYMBOL_COUNT])
    stim, ops, block = case.run(cycle + 100, taps)

    symbols = block.symbols
    warm = [s.warm_up for s in symbols]
    expect(warm == [True] * 10 + [False] * 4 + [True] * 8 + [False] + [True] * 8 + [False],
           f"phase_seed warm-up pattern {warm}")
    expect([s.phase for s in symbols[2:]] == phases[2:],
           "phase_seed phase in use follows the transmitter after the first write")
    expect(all(s.held == (False, False) for s in symbols[10:14]), "the loop runs across the rewrite of the offset")
    moved = [symbols[n].integ != symbols[n - 1].integ for n in (12, 13)]
    moved += [symbols[n].steer_az != symbols[n - 1].steer_az for n in (12, 13)]
    expect(all(moved), "v and theta move on the symbols after the rewrite")
    return stim, ops, block


def case_framing(taps):
    case = Case("framing", 404, az=0.25, el=-0.2)
    normal = [0, 2, 1, 3]
    plan = [("good", None)] * 9
    plan += [("first_inside", {0: ("first_inside", 600)}), ("good", None),
             ("early_last", {1: ("early_last", 700)}), ("good", None),
             ("no_last", {2: ("no_last", None)}), ("good", None),
             ("gap", {3: ("gap", 300)}), ("good", None),
             ("idle_127", None), ("idle_128", None),
             ("skew_17", None), ("stray_ignored", None),
             ("stray_127", None), ("good", None), ("good", None)]
    offsets = []
    for name, _ in plan:
        if name == "idle_127":
            offsets.append([0, 2, 0, 3])
        elif name == "idle_128":
            offsets.append([0, 1, 1, 3])
        elif name == "skew_17":
            offsets.append([0, 2, 1, 17])
        else:
            offsets.append(normal)
    index_127 = plan.index(("idle_127", None))
    index_128 = plan.index(("idle_128", None))
    # The 127-idle symbol keeps the standard pitch with q2 one cycle early. The
    # 128-idle symbol gets exactly 128 idle cycles on q1 from the pitch rule.
    extra = {index_127: -1, plan.index(("stray_ignored", None)): 300, plan.index(("stray_127", None)): 200}
    starts = starts_for(offsets, extra=extra)

    case.write(100, m.LOOP_KP, 4096)
    records = []
    for n, ((name, faults), start) in enumerate(zip(plan, starts)):
        if name == "stray_ignored":
            case.stray(start - 250, 1)
        if name == "stray_127":
            case.stray(start - 128, 0)
        records.append(case.send(start, offsets[n], faults=faults))

    case.reads(quiet(records, 9), [m.DROP_COUNT, m.STATUS])
    case.write(quiet(records, 9) + 150, m.STATUS, 1)
    case.reads(quiet(records, 9) + 210, [m.STATUS])
    cycle = case.reads(quiet(records, len(records) - 1), [m.DROP_COUNT, m.SYMBOL_COUNT, m.STATUS])
    stim, ops, block = case.run(cycle + 100, taps)

    expect(len(block.drops) == 7, f"framing drops {len(block.drops)} symbols")
    played = [s for s in block.symbols]
    expect(len(played) == 17, f"framing plays {len(played)} symbols")
    expect(not played[8].warm_up and not played[8].held[0], "the symbol in playback at the first drop keeps its update")
    expect(all(s.warm_up for s in played[9:]), "every symbol after a drop plays in warm-up")
    q1_gap = records[index_128]["start"] + offsets[index_128][1] - records[index_128 - 1]["lasts"][1] - 1
    q2_gap = records[index_127]["start"] + offsets[index_127][2] - records[index_127 - 1]["lasts"][2] - 1
    expect(q1_gap == 128 and q2_gap == 127, f"idle gaps {q1_gap} and {q2_gap}")
    return stim, ops, block


def case_pointing(taps):
    case = Case("pointing", 505, az=0.3, el=-0.3)
    offsets = [1, 0, 3, 2]
    case.write(100, m.LOOP_KP, 4096)
    case.write(160, m.LOOP_KI, 128)
    records = []
    for n in range(14):
        if n == 10:
            case.tx.az = -0.3
            case.tx.el = 0.3
        records.append(case.send(START + n * PITCH, offsets))
    for n in (2, 9, 12):
        case.reads(quiet(records, n), [m.ERROR_AZ, m.ERROR_EL, m.SLOPE_AZ, m.SLOPE_EL])
    cycle = case.reads(quiet(records, len(records) - 1), [m.ERROR_AZ, m.ERROR_EL, m.SLOPE_AZ, m.SLOPE_EL, m.INTEG_AZ,
                                                 m.INTEG_EL])
    stim, ops, block = case.run(cycle + 100, taps)

    symbols = block.symbols
    expect(all(s.error_az > 0 > s.error_el for s in symbols[:10]), "positive az and negative el errors")
    expect(all(s.error_az < 0 < s.error_el for s in symbols[11:]), "negative az and positive el errors")
    expect(symbols[9].steer_az > 0 > symbols[9].steer_el, "slopes move with the error sign")
    expect(symbols[13].steer_az < symbols[10].steer_az, "az slope turns back")
    expect(symbols[13].steer_el > symbols[10].steer_el, "el slope turns back")
    return stim, ops, block


def case_extremes(taps):
    # Five full-scale symbols in a row fill every pilot position, so the last
    # two (one in warm-up, one with the loop running) saturate P. The quarter-turn
    # symbols later saturate the azimuth term low. Four of inverted sign go first,
    # because the extrapolation from opposite estimates raises the weights, which
    # puts the unclipped term about 40% beyond the limit for every TAPS.
    case = Case("extremes", 606, az=0.6, el=-0.6)
    offsets = [0, 1, 2, 3]
    kinds = ["qpsk", "zero", "qpsk", "qpsk", "full", "full", "full", "full",
             "full", "qpsk", "qpsk", "qpsk", "zero", "qpsk", "qpsk"]
    kinds += ["quadrature_inverted"] * 4 + ["quadrature"] * 4
    wide = len(kinds)
    kinds += ["qpsk"] * 5
    sparse = len(kinds)
    kinds += ["sparse"]
    records = []
    for n, kind in enumerate(kinds):
        if n == 13:
            case.tx.az = -0.6
            case.tx.el = 0.6
        if n == wide:
            case.tx.az = -2.0
            case.tx.el = 2.0
        if n == sparse:
            case.tx.az = 0.3
            case.tx.el = -0.3
        records.append(case.send(START + n * PITCH, offsets, kind=kind))

    case.reads(quiet(records, 1), [m.LOW_POWER_COUNT, m.ERROR_AZ, m.STATUS])
    case.write(quiet(records, 1) + 240, m.STATUS, 0x2)
    case.reads(quiet(records, 4), [m.ERROR_AZ, m.ERROR_EL, m.LOW_POWER_COUNT])
    preload = quiet(records, 6)
    case.write(preload, m.SLOPE_AZ, m.THETA_MAX - 15000)
    case.write(preload + 60, m.SLOPE_EL, m.THETA_MIN + 15000)
    case.write(preload + 120, m.INTEG_EL, -0x7F000000)
    case.write(preload + 180, m.LOOP_KP, 0xFFFF)
    case.write(preload + 240, m.LOOP_KI, 0xFFFF)
    case.reads(quiet(records, 8), [m.SLOPE_AZ, m.SLOPE_EL, m.LOW_POWER_COUNT, m.STATUS])
    case.reads(quiet(records, 9), [m.SLOPE_AZ, m.SLOPE_EL, m.INTEG_AZ, m.INTEG_EL])
    case.reads(quiet(records, 10), [m.SLOPE_AZ, m.SLOPE_EL, m.INTEG_AZ, m.INTEG_EL, m.ERROR_AZ])
    case.write(quiet(records, 9) + 300, m.POWER_MIN, 0xFFFFFFFF)
    case.write(quiet(records, 10) + 300, m.POWER_MIN, 1)
    case.reads(quiet(records, 11), [m.ERROR_AZ, m.ERROR_EL, m.LOW_POWER_COUNT])
    case.reads(quiet(records, 14), [m.LOW_POWER_COUNT, m.SLOPE_AZ, m.SLOPE_EL, m.INTEG_AZ, m.INTEG_EL, m.STATUS])
    case.reads(quiet(records, wide - 1), [m.LOW_POWER_COUNT, m.ERROR_AZ, m.ERROR_EL, m.INTEG_AZ, m.INTEG_EL])
    for n in (wide + 1, wide + 2):
        case.reads(quiet(records, n), [m.ERROR_AZ, m.ERROR_EL, m.INTEG_AZ, m.INTEG_EL, m.SLOPE_AZ, m.SLOPE_EL])
    cycle = case.reads(quiet(records, len(records) - 1), [m.LOW_POWER_COUNT, m.ERROR_AZ, m.ERROR_EL, m.SLOPE_AZ,
                                                          m.SLOPE_EL, m.INTEG_AZ, m.INTEG_EL, m.STATUS])
    stim, ops, block = case.run(cycle + 100, taps)

    symbols = block.symbols
    expect(symbols[1].power == 0 and symbols[1].low_power, "zero input gives P = 0 in warm-up")
    expect(symbols[7].saturated and symbols[7].low_power and symbols[7].warm_up, "full-scale input saturates P")
    expect(symbols[8].saturated and symbols[8].low_power and not symbols[8].warm_up and symbols[8].held == (True, True),
           "full-scale input holds a running loop")
    expect(symbols[9].steer_az == m.THETA_MAX and symbols[9].steer_el == m.THETA_MIN, "both slopes saturate")
    expect(symbols[9].integ[1] == -(1 << 31), "the integrator saturates")
    expect(symbols[10].low_power and not symbols[10].saturated and symbols[10].power > 0 and symbols[10].held[0],
           "POWER_MIN gives low power")
    expect(symbols[11].error_az > 0 and symbols[11].integ[0] == symbols[9].integ[0] < (1 << 31) - 1,
           "the integrator does not wind up against a saturated slope")
    expect(symbols[12].power == 0 and symbols[12].held == (True, True), "zero input holds a running loop")
    expect(symbols[13].error_az < 0 and symbols[13].integ[0] < symbols[11].integ[0]
           and symbols[13].steer_az < m.THETA_MAX, "the slope leaves saturation")
    expect(symbols[wide - 1].az == -(1 << 39) and symbols[wide - 1].saturated
           and symbols[wide - 1].held == (True, True),
           "the azimuth term saturates low")
    expect(symbols[wide].az < -symbols[wide].power < 0 < symbols[wide].power < symbols[wide].el,
           "both axis terms exceed the sum power")
    expect(symbols[wide].error_az == -(1 << 15) and symbols[wide].error_el == (1 << 15) - 1, "both errors saturate")
    expect(symbols[wide + 1].integ == (-(1 << 31), (1 << 31) - 1), "the integrators saturate both ways")
    # The sparse symbol's power is low enough that its azimuth term, off by 8 on each of its
    # zero bins, would move ERROR_AZ by more than a step.
    shift = 8 * (m.BINS - SPARSE_BINS)
    last = symbols[sparse]
    expect(not last.low_power and abs(last.error_az) < (1 << 14), "the sparse symbol gives a moderate error")
    expect(all(abs(m.angle_error(last.az + sign * shift, last.power) - last.error_az) > 1 for sign in (1, -1)),
           f"the sparse symbol's power {last.power} hides an error of {shift} in its azimuth term")
    return stim, ops, block


def case_reset_compute(taps):
    case = Case("reset_compute", 707, az=0.15, el=0.1)
    offsets = [0, 1, 2, 3]
    case.write(100, m.LOOP_KP, 2000)
    group_a = [case.send(START + n * PITCH, offsets) for n in range(4)]

    # One-cycle reset while the next symbol is on the inputs and nothing plays.
    straddle = case.send(group_a[-1]["last"] + 700, offsets)
    reset_one = group_a[-1]["last"] + 1300
    case.compute_reset(reset_one, 1)
    case.reads(group_a[-1]["last"] + 850, [m.SYMBOL_COUNT])
    start = straddle["last"] + 200
    group_b = [case.send(start + n * PITCH, offsets) for n in range(3)]
    case.write(group_b[0]["start"] + 400, m.PILOT_PHASE, 1)
    case.reads(group_b[0]["start"] + 500, [m.LOOP_KP, m.STATUS, m.PILOT_PHASE])

    # Long reset while a symbol is on the inputs.
    lost = case.send(group_b[-1]["last"] + 700, offsets)
    reset_long = group_b[-1]["last"] + 1250
    case.compute_reset(reset_long, 600)
    start = reset_long + 600 + 400
    group_c = [case.send(start + n * PITCH, offsets) for n in range(3)]
    case.write(group_c[0]["start"] + 400, m.PILOT_PHASE, 1)
    case.write(group_c[0]["start"] + 460, m.LOOP_KP, 1500)
    case.reads(group_c[0]["start"] + 520, [m.SYMBOL_COUNT, m.DROP_COUNT])

    # Reset with the inputs idle and the state words' clock gates closed.
    idle = group_c[-1]["last"] + 1250
    case.reads(idle, [m.SYMBOL_COUNT, m.LOOP_KP, m.SLOPE_AZ])
    reset_idle = idle + 1200
    case.compute_reset(reset_idle, 20)
    start = reset_idle + 20 + 400
    group_d = [case.send(start + n * PITCH, offsets) for n in range(2)]
    case.reads(group_d[0]["start"] + 500, [m.LOOP_KP, m.SLOPE_AZ, m.SYMBOL_COUNT])
    cycle = case.reads(group_d[-1]["last"] + 1250, [m.SYMBOL_COUNT, m.DROP_COUNT, m.STATUS])
    stim, ops, block = case.run(cycle + 100, taps)

    expect(len(block.symbols) == 12, f"reset_compute plays {len(block.symbols)} symbols")
    expect(not block.drops, "a straddling or lost symbol is not counted as a drop")
    expect(straddle["last"] > reset_one + 1 + 270, "a symbol straddles the end of the clear sweep")
    expect(lost["start"] < reset_long < lost["last"], "the long reset meets a symbol on the inputs")
    return stim, ops, block


def case_reset_phase(taps):
    # Settings only. The bench places its own rst_n and hresetn pulses after the end marker.
    case = Case("reset_phase", 1111)
    case.write(100, m.LOOP_KP, 1200)
    case.write(160, m.LOOP_KI, 30)
    case.write(220, m.POWER_MIN, 0x100)
    cycle = case.reads(280, [m.LOOP_KP, m.LOOP_KI, m.POWER_MIN, m.STATUS])
    stim, ops, block = case.run(cycle + 100, taps)
    expect(not block.symbols and not block.drops, "reset_phase plays no symbol")
    return stim, ops, block


def case_reset_fabric(taps):
    case = Case("reset_fabric", 808, az=-0.2, el=0.25)
    offsets = [2, 0, 1, 3]
    case.write(100, m.LOOP_KP, 3000)
    case.write(160, m.LOOP_KI, 100)
    case.write(220, m.PRBS_SEED, 0x7FF)
    records = [case.send(START + n * PITCH, offsets) for n in range(10)]
    for n, length in ((1, 1), (4, 3), (7, 10)):
        at = records[n]["start"] + 500
        case.fabric_reset(at, length)
        case.reads(at + 300, [m.LOOP_KP, m.LOOP_KI, m.SYMBOL_COUNT])
    cycle = case.reads(quiet(records, len(records) - 1), [m.LOOP_KP, m.LOOP_KI, m.SYMBOL_COUNT, m.SLOPE_AZ, m.SLOPE_EL])
    stim, ops, block = case.run(cycle + 100, taps)
    expect(len(block.symbols) == 10 and block.steers[-1][1] != 0, "reset_fabric plays on with its gains")
    return stim, ops, block


def inject(word, bit_a=None, bit_b=None):
    data = word << 16
    if bit_a is not None:
        data |= bit_a | 1 << 20
    if bit_b is not None:
        data |= bit_b << 8 | 1 << 21
    return data


def case_ecc(taps):
    case = Case("ecc", 909, az=0.2, el=-0.2)
    offsets = [0, 3, 1, 2]
    records = [case.send(START + n * PITCH, offsets) for n in range(17)]
    slope_az = 0x12345
    slope_el = -0x02345

    # Settings and state words
    case.write(100, m.SLOPE_AZ, slope_az)
    case.write(160, m.SLOPE_EL, slope_el)
    case.write(220, m.INTEG_AZ, 1000)
    case.write(280, m.INTEG_EL, -2000)
    case.write(340, m.IRQ_ENABLE, 0xC)

    # Single errors in every word
    cycle = quiet(records, 0)
    for word, bit in zip(range(4), (5, 38, 25, 12)):
        case.write(cycle, m.ECC_INJECT, inject(word, bit_a=bit))
        cycle += 60

    # Single errors on bit 0, through bit_b alone and with one index beyond the codeword
    cycle = quiet(records, 2)
    case.reads(cycle, [m.ECC_CORRECTED, m.STATUS, m.INTEG_AZ, m.INTEG_EL, m.SLOPE_AZ, m.SLOPE_EL])
    cycle += 420
    for data in (inject(0, bit_a=0), inject(1, bit_b=17), inject(2, bit_a=40, bit_b=3), inject(3, bit_a=7, bit_b=63)):
        case.write(cycle, m.ECC_INJECT, data)
        cycle += 60
    cycle = quiet(records, 4)
    case.reads(cycle, [m.ECC_CORRECTED, m.ECC_UNCORRECTABLE])
    case.write(cycle + 150, m.STATUS, 0x4)
    case.read(cycle + 210, m.STATUS)

    # Double errors in both integrators, then both rewritten. A read placed
    # before the next scrub and loop update finds each error, and the word is
    # read again once bad. Both give the stored data bits, with bit 24 of v_az
    # and bit 31 of v_el flipped.
    case.write(cycle + 400, m.ECC_INJECT, inject(0, bit_a=1, bit_b=30))
    case.read(cycle + 460, m.INTEG_AZ)
    case.write(cycle + 520, m.ECC_INJECT, inject(1, bit_a=0, bit_b=38))
    case.read(cycle + 580, m.INTEG_EL)
    cycle = quiet(records, 6)
    case.reads(cycle, [m.ECC_UNCORRECTABLE, m.STATUS, m.INTEG_AZ, m.INTEG_EL])
    case.write(cycle + 240, m.INTEG_AZ, 1000)
    case.write(cycle + 300, m.INTEG_EL, -2000)
    case.reads(cycle + 360, [m.STATUS, m.INTEG_AZ, m.INTEG_EL])

    # Double error in the azimuth slope while the loop starts to run
    case.write(cycle + 540, m.ECC_INJECT, inject(2, bit_a=2, bit_b=9))
    case.write(cycle + 600, m.LOOP_KP, 2500)
    cycle = quiet(records, 8)
    case.reads(cycle, [m.ECC_UNCORRECTABLE, m.STATUS])
    cycle = quiet(records, 9)
    case.write(cycle, m.SLOPE_AZ, 0x23456)
    case.write(cycle + 60, m.ECC_INJECT, inject(3, bit_a=25, bit_b=0))

    # Reads of theta_el before and after it is marked bad, with its sign bit flipped
    case.read(cycle + 120, m.SLOPE_EL)
    case.read(quiet(records, 10), m.SLOPE_EL)
    cycle = quiet(records, 11)
    case.reads(cycle, [m.STATUS, m.ECC_UNCORRECTABLE])
    case.write(cycle + 150, m.SLOPE_EL, -0x01000)
    case.write(cycle + 210, m.LOOP_KP, 0)
    case.reads(cycle + 270, [m.STATUS, m.SLOPE_AZ, m.SLOPE_EL, m.ECC_CORRECTED, m.ECC_UNCORRECTABLE])

    # The loop updates of symbols 13 to 16 meet no operation of the model, so
    # the bench's own checks in the update window go there.

    # Scrub alone, inputs idle
    # Neither the loop nor a read of a word comes between these injections and the
    # counter read, so only the scrub can find the errors. The injection into theta_az
    # names one bit twice, which flips it once.
    cycle = records[-1]["last"] + 1300
    case.write(cycle, m.STATUS, 0x4)
    for data in (inject(0, bit_a=21), inject(1, bit_b=4), inject(2, bit_a=11, bit_b=11), inject(3, bit_a=19)):
        cycle += 60
        case.write(cycle, m.ECC_INJECT, data)
    cycle = case.reads(cycle + m.ECC_FOUND, [m.ECC_CORRECTED, m.STATUS, m.INTEG_AZ, m.INTEG_EL, m.SLOPE_AZ,
                                             m.SLOPE_EL, m.ECC_CORRECTED])
    stim, ops, block = case.run(cycle + 100, taps)

    symbols = block.symbols
    expect(symbols[8].held[0] and not symbols[8].held[1], "az holds on a bad slope while el runs")
    expect(symbols[8].steer_az == slope_az and symbols[9].steer_az == slope_az, "az repeats its last good slope")
    expect(symbols[9].steer_el != symbols[7].steer_el, "el moves while az holds")
    expect(symbols[10].steer_az != 0x23456 and not symbols[10].held[0], "the rewritten az slope runs again")
    expect(symbols[10].held[1], "el holds on its bad slope")
    theta = [s.steer_az for s in symbols[12:]], [s.steer_el for s in symbols[12:]]
    expect(len(set(theta[0])) == 1 and len(set(theta[1])) == 1, "slopes stay fixed in the bench's window")
    return stim, ops, block


def case_ahb(taps):
    case = Case("ahb", 1010, az=0.1, el=0.1)
    reset_values = [m.ID, m.CONTROL, m.STATUS, m.IRQ_ENABLE, m.PRBS_SEED, m.PILOT_PHASE, m.LOOP_KP, m.LOOP_KI,
                    m.POWER_MIN, m.SLOPE_AZ, m.SLOPE_EL, m.INTEG_AZ, m.INTEG_EL, m.ERROR_AZ, m.ERROR_EL,
                    m.SYMBOL_COUNT, m.DROP_COUNT, m.LOW_POWER_COUNT, m.ECC_CORRECTED, m.ECC_UNCORRECTABLE,
                    m.ECC_INJECT]
    cycle = case.reads(100, reset_values)
    offsets = [0, 1, 0, 1]
    start = cycle + 200
    records = [case.send(start, offsets),
               case.send(start + PITCH, offsets, faults={2: ("gap", 512)}),
               case.send(start + 2 * PITCH, offsets)]

    cycle = quiet(records, len(records) - 1)
    cycle = case.reads(cycle, [m.SYMBOL_COUNT, m.DROP_COUNT, m.STATUS])
    steps = [
        (m.IRQ_ENABLE, 0x1), (m.STATUS, 0x1), (m.IRQ_ENABLE, 0xFFFFFFFF),
        (m.CONTROL, 0x0), (m.CONTROL, 0x3),
        (m.PRBS_SEED, 0xFFFFFFFF), (m.PRBS_SEED, 0x555),
        (m.PILOT_PHASE, 0xFFFFFFFE),
        (m.LOOP_KP, 0xA5A5A5A5), (m.LOOP_KI, 0x5A5A1234),
        (m.POWER_MIN, 0x89ABCDEF),
        (m.SLOPE_AZ, 0x000ABCDE), (m.SLOPE_EL, 0xFFF12345),
        (m.INTEG_AZ, 0x80000001), (m.INTEG_EL, 0x7FFFFFFF),
        (m.ID, 0), (m.ERROR_AZ, 0x1234), (m.SYMBOL_COUNT, 5), (m.DROP_COUNT, 5), (m.STATUS, 0xFFFFFFF0),
        (m.CONTROL, 0x7),
    ]
    for address, data in steps:
        case.write(cycle, address, data)
        cycle += 60
        case.read(cycle, address)
        cycle += 60
        if address == m.CONTROL and data == 0x7:
            cycle = case.reads(cycle, list(m.COUNTERS))
    cycle = case.reads(cycle, [m.ECC_INJECT, m.STATUS])
    stim, ops, block = case.run(cycle + 100, taps)
    expect(len(block.symbols) == 2 and len(block.drops) == 1, "ahb traffic plays two symbols and drops one")
    return stim, ops, block


CASES = {
    "workload": case_workload,
    "skew": case_skew,
    "phase_seed": case_phase_seed,
    "framing": case_framing,
    "pointing": case_pointing,
    "extremes": case_extremes,
    "reset_compute": case_reset_compute,
    "reset_phase": case_reset_phase,
    "reset_fabric": case_reset_fabric,
    "ecc": case_ecc,
    "ahb": case_ahb,
}


def write_case(folder, stim, ops, block):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stim.hex").write_text("".join(m.stim_line(row) + "\n" for row in stim))
    (folder / "ops.hex").write_text("".join(op.line() + "\n" for op in ops))
    (folder / "expect_sum.hex").write_text("".join(line + "\n" for line in block.sum_lines()))
    (folder / "expect_steer.hex").write_text("".join(line + "\n" for line in block.steer_lines()))
    (folder / "expect_count.hex").write_text(f"{len(block.symbols):08X}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--taps", type=int, default=m.TAPS)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        stim, ops, block = CASES[name](args.taps)
        write_case(args.out / name, stim, ops, block)
        print(f"{name}: {len(stim)} cycles, {len(block.symbols)} played, {len(block.drops)} dropped, "
              f"{sum(op.kind in (m.WRITE, m.READ) for op in ops)} accesses")


if __name__ == "__main__":
    main()

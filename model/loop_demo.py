#!/usr/bin/env python3
import cmath
import math
import random
import sys

import mpt_model as m

# Array response of the demo: one slope LSB turns the phase between array
# halves by 2*pi / 2^16, against the pointing error.
RADIANS_PER_LSB = 2 * math.pi / (1 << 16)
POINTING_AZ = 0.30
POINTING_EL = -0.20
KP = 15000
KI = 1600
SYMBOLS = 30
PILOT = 800
DATA = 560


def quadrant_leads(phase_az, phase_el):
    return [(-phase_az - phase_el) / 2, (phase_az - phase_el) / 2,
            (-phase_az + phase_el) / 2, (phase_az + phase_el) / 2]


def to_bin(value, bits):
    high = (1 << (bits - 1)) - 1
    return (max(-high - 1, min(high, round(value.real))), max(-high - 1, min(high, round(value.imag))))


def symbol_terms(rng, phase_az, phase_el):
    channel = [cmath.exp(1j * lead) for lead in quadrant_leads(phase_az, phase_el)]
    weights = [to_bin(4 * PILOT * h, 16) for h in channel]
    correlator = m.Correlator()
    for _ in range(m.BINS):
        data = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * DATA
        bins = [to_bin(h * data, 12) for h in channel]
        correlator.add(*m.beams(bins, weights))
    return correlator


def main():
    rng = random.Random(1)
    integ = [0, 0]
    theta = [0, 0]
    print(" sym  phase_az  e_az  theta_az  phase_el  e_el  theta_el")
    for symbol in range(SYMBOLS):
        phase = (POINTING_AZ - RADIANS_PER_LSB * theta[0], POINTING_EL - RADIANS_PER_LSB * theta[1])
        correlator = symbol_terms(rng, *phase)
        if m.is_low_power(correlator.power, correlator.saturated, 1):
            errors = (0, 0)
        else:
            errors = (m.angle_error(correlator.az, correlator.power), m.angle_error(correlator.el, correlator.power))
        for axis in range(2):
            integ[axis], theta[axis] = m.loop_step(integ[axis], theta[axis], errors[axis], KP, KI)
        print(f"{symbol:4d}  {phase[0]:+8.4f} {errors[0]:+5d} {theta[0]:+9d}"
              f"  {phase[1]:+8.4f} {errors[1]:+5d} {theta[1]:+9d}")

    residual = (POINTING_AZ - RADIANS_PER_LSB * theta[0], POINTING_EL - RADIANS_PER_LSB * theta[1])
    print(f"residual phase: az {residual[0]:+.4f} rad, el {residual[1]:+.4f} rad")
    if max(abs(value) for value in residual) > 0.01:
        print("loop did not converge")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Radar transmission stimulus"""

import math

import numpy as np

SAMPLE_RATE = 230e6
FRACTION_BITS = 32


def fixed(value):
    """A rate or phase in units of 2^-32 (chip or turn), as an exact integer."""
    return int(round(value * (1 << FRACTION_BITS)))


def random_code(length, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 2, size=length, dtype=np.int64)


def transmission(cycles, start, code, amplitude, chips_per_sample, chip_offset, carrier_hz, phase0,
                 noise=0, seed=0, stop=None):
    """ADC samples x(n) = A r(chip) exp(j(2 pi f n + phase0)), zero before cycle start and from cycle stop.

    Chip position and carrier phase advance as 32-bit fixed-point integers, so the only floats are one
    cosine and one sine a sample.
    """
    samples = 2 * cycles
    n = np.arange(samples, dtype=np.int64) - 2 * start
    on = n >= 0
    if stop is not None:
        on &= n < 2 * (stop - start)
    n = np.where(on, n, 0)

    # Chip of each sample
    rate = fixed(chips_per_sample)
    position = fixed(chip_offset) + n * rate
    chip = (position >> FRACTION_BITS) % len(code)
    symbol = 1 - 2 * code[chip]

    # Carrier phase of each sample
    step = fixed(carrier_hz / SAMPLE_RATE) % (1 << FRACTION_BITS)
    turn = (fixed(phase0 / (2 * math.pi)) + n * step) % (1 << FRACTION_BITS)
    angle = 2.0 * np.pi * turn.astype(np.float64) / float(1 << FRACTION_BITS)
    x_i = np.floor(amplitude * symbol * np.cos(angle) + 0.5).astype(np.int64)
    x_q = np.floor(amplitude * symbol * np.sin(angle) + 0.5).astype(np.int64)

    # Seeded integer noise, the sum of three uniform draws
    if noise:
        rng = np.random.default_rng(seed + 1)
        x_i += rng.integers(-noise, noise + 1, size=(3, samples), dtype=np.int64).sum(axis=0)
        x_q += rng.integers(-noise, noise + 1, size=(3, samples), dtype=np.int64).sum(axis=0)

    x_i = np.clip(np.where(on, x_i, 0), -2048, 2047)
    x_q = np.clip(np.where(on, x_q, 0), -2048, 2047)
    return np.stack([x_i[0::2], x_q[0::2], x_i[1::2], x_q[1::2]], axis=1)

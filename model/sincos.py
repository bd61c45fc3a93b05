"""Sine and cosine table"""

import math

import numpy as np

PHASES = 1024
PEAK = 2047


def _rounded(values):
    return [math.floor(PEAK * v + 0.5) for v in values]


def build_tables():
    angles = [2.0 * math.pi * a / PHASES for a in range(PHASES)]
    cosine = _rounded(math.cos(x) for x in angles)
    sine = _rounded(math.sin(x) for x in angles)
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COS, SIN = build_tables()


def address(theta):
    """Table address of a 24-bit phase (its top ten bits)."""
    return (theta >> 14) & (PHASES - 1)


def quarter_rebuild(quarter):
    """Rebuild both tables from S[0..255] and S[256] = 2047."""
    rise = list(quarter) + [PEAK]
    sine = []
    for a in range(PHASES):
        octant = a % 512
        magnitude = rise[octant] if octant <= 256 else rise[512 - octant]
        sine.append(magnitude if a < 512 else -magnitude)
    cosine = [sine[(a + 256) % PHASES] for a in range(PHASES)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)

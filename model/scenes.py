"""Synthetic channel estimates for the block's tests."""

from dataclasses import dataclass

import numpy as np

ANTENNAS = 8
GROUPS = 48
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1


@dataclass(frozen=True)
class Path:
    """One propagation path.

    angle and delay are spatial frequencies in radians, the phase step from
    one antenna to the next and from one subcarrier group to the next.
    power is in dB relative to a full-scale sample (amplitude 32767).
    """

    angle: float
    delay: float
    power: float
    phase: float = 0.0


def estimate(paths, noise_power=None, seed=0):
    """Return one frame of channel estimates as int64 arrays (I, Q).

    Both arrays are indexed [antenna, group]. noise_power is the complex
    noise power in dB relative to full scale, or None for none. Samples are
    rounded to the nearest integer and saturated to 16 bits.
    """
    rng = np.random.default_rng(seed)
    antenna = np.arange(ANTENNAS)[:, None]
    group = np.arange(GROUPS)[None, :]
    field = np.zeros((ANTENNAS, GROUPS), dtype=complex)

    for path in paths:
        amplitude = SAMPLE_MAX * 10.0 ** (path.power / 20.0)
        field += amplitude * np.exp(1j * (path.angle * antenna + path.delay * group + path.phase))

    if noise_power is not None:
        sigma = SAMPLE_MAX * 10.0 ** (noise_power / 20.0) / np.sqrt(2.0)
        field += sigma * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))

    real = np.clip(np.rint(field.real), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    imag = np.clip(np.rint(field.imag), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return real, imag


def zeros():
    shape = (ANTENNAS, GROUPS)
    return np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64)


def single_sample(antenna, group, real=1, imag=0):
    """All zero but one sample."""
    i, q = zeros()
    i[antenna, group] = real
    q[antenna, group] = imag
    return i, q


def window(i, q, antennas, groups):
    """Keep the samples of the given antenna and group ranges and zero the rest."""
    keep = np.zeros(i.shape, dtype=bool)
    keep[antennas[0]:antennas[1], groups[0]:groups[1]] = True
    return np.where(keep, i, 0), np.where(keep, q, 0)

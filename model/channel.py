import numpy as np

from model.qr import TONES

# TAPPED DELAY LINE
TONE_SPACING_HZ = 30e3
TAP_SPACING_S = 50e-9
TAPS = 24
DELAY_SPREAD_S = 300e-9
PORT_SCALE = 1 << 15
PORT_MAX = PORT_SCALE - 1


def tap_powers(delay_spread=DELAY_SPREAD_S):
    delays = np.arange(TAPS) * TAP_SPACING_S
    powers = np.exp(-delays / delay_spread)
    return delays, powers / powers.sum()


def rayleigh_band(rng, tones, amplitude=0.25, delay_spread=DELAY_SPREAD_S):
    """Complex 4x4 channel of every tone, an array (tones, 4, 4), rms amplitude per entry."""
    delays, powers = tap_powers(delay_spread)
    gains = (rng.standard_normal((TAPS, 4, 4)) + 1j * rng.standard_normal((TAPS, 4, 4))) * np.sqrt(powers / 2)[:, None, None]
    frequencies = np.arange(tones) * TONE_SPACING_HZ
    steering = np.exp(-2j * np.pi * np.outer(frequencies, delays))
    return amplitude * np.einsum("nl,lij->nij", steering, gains)


def quantize(channel):
    """Port values: nested lists [tone][row][column] of (I, Q), Q1.15 with clipping."""
    real = np.clip(np.round(channel.real * PORT_SCALE), -PORT_SCALE, PORT_MAX).astype(int)
    imag = np.clip(np.round(channel.imag * PORT_SCALE), -PORT_SCALE, PORT_MAX).astype(int)
    tones, rows, columns = channel.shape
    return [[[(int(real[n, i, c]), int(imag[n, i, c])) for c in range(columns)] for i in range(rows)] for n in range(tones)]


def to_complex(estimate):
    return np.array([[complex(re, im) for re, im in row] for row in estimate]) / PORT_SCALE


def band_estimates(seed, rbs, amplitude=0.25, delay_spread=DELAY_SPREAD_S):
    """Quantized estimates [rb][tone] of a band whose channel is correlated across tones."""
    rng = np.random.RandomState(seed)
    estimates = quantize(rayleigh_band(rng, rbs * TONES, amplitude, delay_spread))
    return [estimates[TONES * rb:TONES * (rb + 1)] for rb in range(rbs)]

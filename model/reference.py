import argparse

import numpy as np

from model import channel
from model.qr import ROWS, COLUMNS, Slot, column_norms, sort_order, unpack

LANE_SCALE = 1 << 18
PACKED_LSB_IN_LANE = 1 << 6     # packed LSB at r_shift 0, in lane LSBs


def sorted_qr(rows):
    """Floating-point R and perm of complex rows (4x4 array), diagonal real and non-negative."""
    order = sort_order(column_norms([[(v.real, v.imag) for v in row] for row in rows]))
    _, factor = np.linalg.qr(rows[:, order])
    phases = np.exp(-1j * np.angle(np.diag(factor)))
    return phases[:, None] * factor, order


def word_factor(word):
    """R of a packed word, full scale 1.0, upper triangular in the word's column order, and its perm."""
    fields = unpack(word)
    scale = 2.0 ** (3 - fields["r_shift"]) / channel.PORT_SCALE       # packed LSB in port units
    factor = np.zeros((ROWS, COLUMNS), dtype=complex)
    for i in range(ROWS):
        factor[i, i] = fields["diagonal"][i] * scale
    upper = iter(fields["upper"])
    for i in range(ROWS):
        for k in range(i + 1, COLUMNS):
            re, im = next(upper)
            factor[i, k] = complex(re, im) * scale
    return factor, fields["perm"]


def gram_error(word, applied):
    """|R^H R - A^H A| / |A^H A| (Frobenius) of a packed word and the four applied port rows after its tone.

    Every QR of the applied rows A has R^H R = A^H A, whatever the phases of
    its rows, so this holds a word to the mathematics and not to the model."""
    factor, perm = word_factor(word)
    rows = channel.to_complex(applied)[:, perm]
    gram = rows.conj().T @ rows
    return np.linalg.norm(factor.conj().T @ factor - gram) / np.linalg.norm(gram)


def factor_array(factor):
    return np.array([[complex(*factor[i][k]) if k >= i else 0 for k in range(COLUMNS)] for i in range(ROWS)]) / LANE_SCALE


def rb_errors(estimates, r_shift=0):
    """Lane-LSB error of every upper-triangular R entry of every tone, and the tone results."""
    slot = Slot()
    errors = []
    tones = []
    for k, estimate in enumerate(estimates):
        tone = slot.tone(k, estimate, r_shift)
        applied = channel.to_complex(slot.applied)
        expected, order = sorted_qr(applied)
        assert order == tone.perm
        difference = (factor_array(tone.factor) - expected) * LANE_SCALE
        upper = np.triu_indices(ROWS)
        errors.append(np.concatenate([difference[upper].real, difference[upper].imag]))
        tones.append(tone)
    return np.array(errors), tones


def accuracy(channels=1000, seed=1, amplitude=0.25):
    """Error of the fixed-point R against the sorted floating-point QR, over random RBs."""
    rng = np.random.RandomState(seed)
    errors = []
    counts = {"tones": 0, "incremental": 0, "swapped": 0, "fallback": 0, "singular": 0, "saturated": 0}
    for _ in range(channels):
        estimates = channel.quantize(channel.rayleigh_band(rng, 12, amplitude))
        rb_error, tones = rb_errors(estimates)
        errors.append(rb_error)
        for k, tone in enumerate(tones):
            counts["tones"] += 1
            counts["incremental"] += k > 0 and not tone.status.full
            counts["swapped"] += bool(tone.rounds) and not tone.status.full
            counts["fallback"] += k > 0 and tone.status.full
            counts["singular"] += tone.status.singular
            counts["saturated"] += tone.status.saturated
    errors = np.array(errors)                     # (channel, tone, value)
    absolute = np.abs(errors)
    by_tone = [(np.abs(errors[:, k]).max(), np.sqrt(np.mean(errors[:, k] ** 2))) for k in range(errors.shape[1])]
    return {
        "max": absolute.max(),
        "rms": np.sqrt(np.mean(errors ** 2)),
        "p999": np.quantile(absolute, 0.999),
        "median": np.median(absolute),
        "over_packed_lsb": np.mean(absolute.max(axis=2) > PACKED_LSB_IN_LANE),
        "by_tone": by_tone,
        "counts": counts,
    }


def main():
    parser = argparse.ArgumentParser(description="Fixed-point R against the floating-point sorted QR")
    parser.add_argument("--channels", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--amplitude", type=float, default=0.25)
    arguments = parser.parse_args()
    result = accuracy(arguments.channels, arguments.seed, arguments.amplitude)
    scale = PACKED_LSB_IN_LANE
    print(f"channels {arguments.channels} seed {arguments.seed} amplitude {arguments.amplitude}")
    print(f"error in lane LSB: max {result['max']:.1f} rms {result['rms']:.2f} "
          f"median {result['median']:.1f} 99.9% {result['p999']:.1f}")
    print(f"tones with an entry off by more than one packed LSB: {100 * result['over_packed_lsb']:.1f}%")
    print(f"error in packed LSB at r_shift 0: max {result['max'] / scale:.2f} rms {result['rms'] / scale:.3f}")
    for k, (largest, rms) in enumerate(result["by_tone"]):
        print(f"tone {k:2d}: max {largest:8.1f} rms {rms:7.2f}")
    print(" ".join(f"{name} {count}" for name, count in result["counts"].items()))


if __name__ == "__main__":
    main()

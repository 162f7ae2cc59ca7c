#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import channel                                   # noqa: E402
from model.qr import TONES, ROWS, COLUMNS                   # noqa: E402
from model.stream import (Symbol, symbol_beats, symbol_tones, beat_line,  # noqa: E402
                          word_line, config_line)

FULL_SCALE = channel.PORT_MAX


# ESTIMATE BUILDERS

def to_port(matrix):
    """Complex 4x4 array, full scale 1.0, to rows of (I, Q) port values."""
    return channel.quantize(np.asarray(matrix)[None])[0]


def random_phases(rng, shape):
    return np.exp(2j * np.pi * rng.uniform(size=shape))


def from_energies(rng, energies, unit):
    """Entries of the given energies (in unit**2) with random phases."""
    return np.sqrt(np.asarray(energies, dtype=float)) * unit * random_phases(rng, np.shape(energies))


def reorder_rb(rng, norms, old_row, new_row, unit=0.07, tone=1):
    """An RB whose row r = tone mod 4 changes its column energies from old_row to new_row at the given tone."""
    r = tone % ROWS
    rest = np.asarray(norms, dtype=float) - np.asarray(old_row, dtype=float)
    shares = rng.dirichlet(np.ones(ROWS - 1), size=COLUMNS).T          # (3 rows, 4 columns)
    energies = np.insert(shares * rest, r, old_row, axis=0)
    estimates = []
    for k in range(TONES):
        matrix = from_energies(rng, energies, unit)
        if k == tone:
            matrix[r] = from_energies(rng, new_row, unit)
            energies[r] = new_row
        estimates.append(to_port(matrix))
    return estimates


def repeated_rb(rng, matrix):
    """The same channel on every tone, each row turned by a random quarter turn."""
    matrix = np.asarray(matrix, dtype=complex)
    return [to_port(1j ** rng.randint(4, size=(ROWS, 1)) * matrix) for _ in range(TONES)]


# CASES

def case_band(seed, band, r_shift, amplitude=0.25):
    return [Symbol(band, r_shift, channel.band_estimates(seed, band, amplitude))]


def case_reversal():
    rng = np.random.RandomState(4)
    estimates = [reorder_rb(rng, [10, 11, 12, 13], [0, 3, 6, 9], [9, 6, 3, 0]),
                 reorder_rb(rng, [10, 11, 12, 13], [0, 3, 6, 9], [9, 6, 3, 0], tone=6)]
    return [Symbol(2, 1, estimates)]


def case_adjacent_swaps():
    rng = np.random.RandomState(5)
    norms = [10, 12, 14, 16]
    row = [3, 3, 3, 3]
    estimates = []
    for j in range(COLUMNS - 1):
        new_row = list(row)
        new_row[j + 1] = 0
        estimates.append(reorder_rb(rng, norms, row, new_row))
        estimates.append(reorder_rb(rng, norms, row, new_row, tone=7))
    estimates.append(reorder_rb(rng, norms, row, [5.5, 3, 3, 0.5]))                # both pairs in one round
    estimates.append(reorder_rb(rng, norms, [3, 3, 6, 3], [3, 3, 1, 3]))           # two rounds, odd pair first
    estimates.append(reorder_rb(rng, norms, [3, 3, 3, 3], [8, 3, 3, 3]))           # two rounds, even pairs first
    estimates.append(reorder_rb(rng, norms, [3, 3, 3, 3], [10, 3, 3, 3], tone=2))  # three rounds
    return [Symbol(len(estimates), 0, estimates)]


def case_hyperbolic():
    rng = np.random.RandomState(6)
    estimates = []

    # scaled identity and 2x2 blocks
    estimates.append(repeated_rb(rng, 0.5 * np.eye(4)))
    blocks = np.zeros((4, 4), dtype=complex)
    blocks[:2, :2] = [[0.3 + 0.1j, -0.2j], [0.25, 0.35 - 0.05j]]
    blocks[2:, 2:] = [[0.4, 0.1 + 0.2j], [-0.15j, 0.45]]
    estimates.append(repeated_rb(rng, blocks))

    # upper triangular, so each row equals a row of R
    upper = np.triu(0.1 * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))), 1)
    upper += np.diag([0.2, 0.3, 0.4, 0.5])
    estimates.append(repeated_rb(rng, upper))

    # one row holding all or almost all of a column
    for column, spill in ((0, 0.0), (0, 0.002), (1, 0.005), (2, 0.01), (0, 0.03), (2, 0.1)):
        rb = []
        for k in range(TONES):
            matrix = 0.2 * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
            holder = k % ROWS if k else 1
            matrix[:, column] *= spill
            matrix[holder, column] = 0.6 * random_phases(rng, 1)[0]
            rb.append(to_port(matrix))
        estimates.append(rb)
    return [Symbol(len(estimates), 0, estimates)]


def dead_columns_rb(rng, columns, holder=1, amplitude=0.3, held=0.1, until=TONES):
    """Random rows with the given columns at zero before tone until; on tone 0 row holder, if any, holds them
    at rms held."""
    rb = []
    for k in range(TONES):
        matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        for column in columns:
            if k < until:
                matrix[:, column] = 0
            if k == 0 and holder is not None:
                matrix[holder, column] = held * random_phases(rng, 1)[0]
        rb.append(to_port(matrix))
    return rb


# Columns that fall to exactly zero, and columns at zero that come back. A
# dead column sorts to position 0, and its R(j,j) is zero, so every tone
# whose applied rows hold a column at zero before or after it runs the full
# factorization.
def case_rank_loss():
    rng = np.random.RandomState(11)
    estimates = [dead_columns_rb(rng, [0]),                          # rank 3 from tone 1
                 dead_columns_rb(rng, [2], holder=None),             # rank 3 from tone 0
                 dead_columns_rb(rng, [1, 3]),                       # rank 2 from tone 1
                 dead_columns_rb(rng, [3], holder=2),                # rank 3 from tone 2
                 dead_columns_rb(rng, [1], holder=None, until=5),    # rank 3 on tones 0 to 4
                 dead_columns_rb(rng, [3], holder=None, until=8),    # rank 3 on tones 0 to 7
                 dead_columns_rb(rng, [2])]                          # rank 3 from tone 1
    return [Symbol(len(estimates), 2, estimates)]


# The same four rows on every tone of one RB, with column 0 at zero.
def case_zero_column():
    rows = [[0, 16384, 3277, 6554],
            [0, 3277, 13107, 3277],
            [0, 6554, 3277, 19661],
            [0, 9830, 6554, 3277]]
    estimate = [[(value, 0) for value in row] for row in rows]
    return [Symbol(1, 0, [[estimate] * TONES])]


# The zero_column rows with column 0 a copy of column 2: R(1,1) is rounding
# from tone 0 on.
def case_copied_column():
    rows = [[3277, 16384, 3277, 6554],
            [13107, 3277, 13107, 3277],
            [3277, 6554, 3277, 19661],
            [6554, 9830, 6554, 3277]]
    estimate = [[(value, 0) for value in row] for row in rows]
    return [Symbol(1, 0, [[estimate] * TONES])]


def dependent_columns_rb(rng, kind, amplitude=0.25):
    """Random rows in which one column is an exact function of others on every tone."""
    rb = []
    for _ in range(TONES):
        matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        rows = to_port(matrix)
        for row in rows:
            (re0, im0), (re1, im1) = row[0], row[1]
            if kind == "equal":
                row[1] = (re0, im0)
            elif kind == "turned":
                row[1] = (-im0, re0)
            elif kind == "sum":
                row[0] = (re0 // 2, im0 // 2)
                row[1] = (re1 // 2, im1 // 2)
                row[2] = (row[0][0] + row[1][0], row[0][1] + row[1][1])
        rb.append(rows)
    return rb


# Columns that are exactly dependent without being zero: column 1 equal to
# column 0, column 1 equal to column 0 turned by 90 degrees, and column 2 the
# sum of columns 0 and 1. R(j,j) of the dependent column is only rounding,
# where a downdate cannot tell the removed row from the rest, so every tone
# after tone 0 runs the full factorization.
def case_dependent_columns():
    rng = np.random.RandomState(12)
    estimates = [dependent_columns_rb(rng, kind) for kind in ("equal", "turned", "sum", "equal")]
    return [Symbol(len(estimates), 0, estimates)]


def rank_drop_rb(rng, kind, amplitude=0.25):
    """Random rows with column 1 a function of column 0 on every row but row 0 of tone 0."""
    rb = []
    for k in range(TONES):
        matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        rows = to_port(matrix)
        for i, row in enumerate(rows):
            if k or i:
                re0, im0 = row[0]
                row[1] = (re0, im0) if kind == "equal" else (-im0, re0)
        rb.append(rows)
    return rb


# Channels that lose their rank when their last independent row leaves: row
# 0 of tone 0 alone holds column 1 apart from column 0, and tone 4 removes
# it. The downdate of tone 4 is singular in the dependent column with x
# equal to row j of R, as specified, and the update that follows pivots on
# the zero that the singular operation wrote and a rounding residue, which
# leaves R(1,1) within the diagonal limit, so tone 5 on run the full
# factorization. The four seeds are ones whose tone 4 meets the singular
# test.
def case_rank_drop():
    estimates = [rank_drop_rb(np.random.RandomState(seed), kind)
                 for seed, kind in ((8, "equal"), (8, "turned"), (21, "equal"), (24, "turned"))]
    return [Symbol(len(estimates), 0, estimates)]


def held_drop_rb(rng, kind, amplitude=0.25):
    """One channel on every tone with column 1 a function of column 0 in every row but one, which holds it apart on tone 0 only."""
    matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
    holder = rng.randint(ROWS)
    rows = to_port(matrix)
    for row in rows:
        re0, im0 = row[0]
        row[1] = (re0, im0) if kind == "equal" else (min(-im0, FULL_SCALE), re0)    # -(-1.0) clips
    first = [list(row) for row in rows]
    first[holder][1] = to_port(matrix)[holder][1]
    return [first] + [rows] * (TONES - 1)


# Channels held over the RB that lose their rank through a downdate: one
# row holds column 1 apart from column 0 on tone 0 only, and the tone that
# replaces it is singular in column 1. The singular downdate and its update
# leave R(1,1) at rounding above one port LSB, and every later tone must run
# the full factorization. RB 0 gives R(1,1) of 9 lane LSB after tone 2. The
# other RBs are seeds of held_drop_rb with a word over 10% off A^H A under a
# limit of 8 lane LSB (rms amplitude 0.25 or 0.5).
HELD_DROP_ROWS = [[(447, 5297), (447, 5297), (-5564, 2892), (2957, -7310)],
                  [(3894, -1279), (3894, -1279), (-7326, 5483), (-5993, 18859)],
                  [(-30, 225), (-30, 225), (-7746, -14018), (-2064, 15627)],
                  [(-1076, 2564), (-1076, 2564), (-7759, -9331), (-7443, -5978)]]
HELD_DROP_SEEDS = ((1003, "equal", 0.25), (733, "equal", 0.5), (1749, "equal", 0.5), (2280, "equal", 0.5),
                   (2313, "equal", 0.5), (2655, "equal", 0.5), (57, "turned", 0.5), (1224, "turned", 0.5),
                   (1333, "turned", 0.5), (2377, "turned", 0.5), (3491, "turned", 0.5))


def case_held_rank_drop():
    first = [list(row) for row in HELD_DROP_ROWS]
    first[2][1] = (18672, 11964)
    estimates = [[first] + [HELD_DROP_ROWS] * (TONES - 1)]
    estimates += [held_drop_rb(np.random.RandomState(seed), kind, amplitude) for seed, kind, amplitude in HELD_DROP_SEEDS]
    return [Symbol(len(estimates), 0, estimates)]


def case_saturation():
    rng = np.random.RandomState(7)
    corner = FULL_SCALE / channel.PORT_SCALE
    estimates = [repeated_rb(rng, np.full((4, 4), corner * (1 + 1j))),
                 [to_port(0.9 * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))) for _ in range(TONES)]]
    estimates.extend(channel.band_estimates(70, 2, amplitude=0.6))
    return [Symbol(len(estimates), 3, estimates)]


def case_two_symbols():
    return [Symbol(5, 0, channel.band_estimates(80, 5)),
            Symbol(14, 2, channel.band_estimates(81, 14, amplitude=0.2))]


def random_rbs(rng, rbs, amplitude=0.25):
    """Independent complex Gaussian estimates on every tone, rms amplitude per entry."""
    return [[to_port(amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))))
             for _ in range(TONES)] for _ in range(rbs)]


def case_lanes_12rb():
    rng = np.random.RandomState(9)
    return [Symbol(12, 0, random_rbs(rng, 12)),
            Symbol(12, 0, random_rbs(rng, 12)),
            Symbol(12, 0, channel.band_estimates(90, 12))]


# The last group of each band fills slot 10 (11 and 23 RBs) or stops short
# of it (34 RBs, after two full groups).
def case_lanes_mixed():
    rng = np.random.RandomState(10)
    return [Symbol(11, 2, random_rbs(rng, 11)),
            Symbol(23, 1, channel.band_estimates(91, 23)),
            Symbol(34, 3, random_rbs(rng, 34, amplitude=0.15))]


CASES = {
    "sustained_100rb": lambda: case_band(100, 100, 1),
    "band_1rb": lambda: case_band(1, 1, 0),
    "band_4rb": lambda: case_band(4, 4, 2),
    "band_273rb": lambda: case_band(273, 273, 1),
    "reversal": case_reversal,
    "adjacent_swaps": case_adjacent_swaps,
    "hyperbolic": case_hyperbolic,
    "saturation": case_saturation,
    "rank_loss": case_rank_loss,
    "zero_column": case_zero_column,
    "copied_column": case_copied_column,
    "dependent_columns": case_dependent_columns,
    "rank_drop": case_rank_drop,
    "held_rank_drop": case_held_rank_drop,
    "two_symbols": case_two_symbols,
    "lanes_12rb": case_lanes_12rb,
    "lanes_mixed": case_lanes_mixed,
}


# OUTPUT

def write_case(name, folder):
    symbols = CASES[name]()
    folder.mkdir(parents=True, exist_ok=True)
    header = f"// Generated by scripts/gen_cases.py --case {name}\n"
    beats = []
    words = []
    summary = {"tones": 0, "swapped": 0, "fallback": 0, "singular": 0, "saturated": 0}
    for symbol in symbols:
        beats.extend(beat_line(beat) for beat in symbol_beats(symbol))
        for t, tone in enumerate(symbol_tones(symbol)):
            words.append(word_line(tone.word))
            summary["tones"] += 1
            summary["swapped"] += bool(tone.rounds) and not tone.status.full
            summary["fallback"] += t % TONES != 0 and tone.status.full
            summary["singular"] += tone.status.singular
            summary["saturated"] += tone.status.saturated
    (folder / "beats.hex").write_text(header + "\n".join(beats) + "\n")
    (folder / "expected.hex").write_text(header + "\n".join(words) + "\n")
    (folder / "config.hex").write_text(header + "\n".join(config_line(symbol) for symbol in symbols) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the stream and expected factor words of the test cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES), help="one case; repeat for more (default: all)")
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per case")
    arguments = parser.parse_args()
    for name in arguments.case or CASES:
        summary = write_case(name, Path(arguments.out) / name)
        print(name, " ".join(f"{key} {value}" for key, value in summary.items()))


if __name__ == "__main__":
    main()

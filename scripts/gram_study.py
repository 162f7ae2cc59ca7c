#!/usr/bin/env python3
"""R^H R against A^H A on channels with columns at zero or exactly dependent.

Every QR of the applied rows A of a tone has R^H R = A^H A. For each kind of
channel below the reference model factors random RBs of complex Gaussian
entries (rms amplitude per entry from --rms, 0.25 by default, Q1.15), and
the script prints, over the incremental tones (1 to 11), how many ran the
full factorization and how many were singular, and the relative Frobenius
error of R^H R from the packed words. Over every tone (0 to 11) it also
prints how many RBs have a word more than 10% off and the largest error of
any word:

  zero          column 1 at zero on every tone
  zero_held     column 1 at zero, held by row 1 on tone 0 only
  two_held      columns 1 and 2 at zero, held by row 3 on tone 0 only
  zero_back     column 1 at zero on tones 0 to 4, live from tone 5 on
  equal         column 1 equal to column 0 on every tone
  turned        column 1 equal to column 0 turned by 90 degrees
  sum           column 2 the sum of columns 0 and 1 (both halved)
  random        no constraint
  held_equal    one channel on every tone, column 1 equal to column 0 in
                every row but a random one, which holds it apart on tone 0
                only
  held_turned   as held_equal, column 1 equal to column 0 turned by 90
                degrees
  held_random   one channel on every tone, no constraint

The kinds table uses the model's rule, or the rule named by --rule (see
below). --limit sets the model's diagonal limit for the run, in lane LSB.

With --rules it prints instead the largest error of any word under five
rules for the full factorization of an incremental tone (none; a column at
zero after the tone; before it; either; either, or a diagonal entry of the
slot's R before the tone at rounding level, which is the model's rule), on
the zero_column, rank_loss, copied_column and dependent_columns cases and
on one RB with column 1 at zero on tones 0 to 4 (seed 3).
"""
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import channel                                   # noqa: E402
from model import qr                                        # noqa: E402
from model.qr import Slot, TONES                            # noqa: E402
from model.reference import gram_error                      # noqa: E402

sys.path.insert(0, str(ROOT / "scripts"))
import gen_cases                                            # noqa: E402

RULES = {
    "none": lambda rounds, before, after, factor: len(rounds) > qr.MAX_SWAP_ROUNDS,
    "after": lambda rounds, before, after, factor: len(rounds) > qr.MAX_SWAP_ROUNDS or 0 in after,
    "before": lambda rounds, before, after, factor: len(rounds) > qr.MAX_SWAP_ROUNDS or 0 in before,
    "either": lambda rounds, before, after, factor: len(rounds) > qr.MAX_SWAP_ROUNDS or 0 in before or 0 in after,
    "diagonal": qr.runs_full,
}

KINDS = ("zero", "zero_held", "two_held", "zero_back", "equal", "turned", "sum", "random",
         "held_equal", "held_turned", "held_random")

WORD_LIMIT = 0.1               # a word off A^H A by more than this counts against its RB


def rb_estimates(rng, kind, amplitude=0.25):
    if kind in ("held_equal", "held_turned"):
        return gen_cases.held_drop_rb(rng, kind.removeprefix("held_"), amplitude)
    if kind == "held_random":
        matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        return [gen_cases.to_port(matrix)] * TONES

    rb = []
    for k in range(TONES):
        matrix = amplitude * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        if kind == "zero" or (kind == "zero_back" and k < 5):
            matrix[:, 1] = 0
        elif kind == "zero_held":
            matrix[:, 1] = 0 if k else [0, matrix[1, 1], 0, 0]
        elif kind == "two_held":
            for column in (1, 2):
                matrix[:, column] = 0 if k else [0, 0, 0, matrix[3, column]]
        rows = channel.quantize(matrix[None])[0]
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


def study(kind, rbs, seed, amplitude):
    rng = np.random.RandomState(seed)
    errors = []
    counts = {"tones": 0, "full": 0, "singular": 0, "rbs_over": 0}
    tone0 = []
    largest = 0.0
    for _ in range(rbs):
        estimates = rb_estimates(rng, kind, amplitude)
        slot = Slot()
        rb_largest = 0.0
        for k, estimate in enumerate(estimates):
            tone = slot.tone(k, estimate, 0)
            error = gram_error(tone.word, slot.applied)
            rb_largest = max(rb_largest, error)
            if k == 0:
                tone0.append(error)
                continue
            errors.append(error)
            counts["tones"] += 1
            counts["full"] += tone.status.full
            counts["singular"] += tone.status.singular
        counts["rbs_over"] += rb_largest > WORD_LIMIT
        largest = max(largest, rb_largest)
    errors = np.array(errors)
    return counts, max(tone0), errors, largest


def worst(estimates, r_shift):
    slot = Slot()
    errors = []
    for k, estimate in enumerate(estimates):
        tone = slot.tone(k, estimate, r_shift)
        errors.append(gram_error(tone.word, slot.applied))
    return max(errors)


def rules():
    (zero_column,) = gen_cases.case_zero_column()
    (rank_loss,) = gen_cases.case_rank_loss()
    (copied_column,) = gen_cases.case_copied_column()
    (dependent_columns,) = gen_cases.case_dependent_columns()
    rng = np.random.RandomState(3)
    back = []
    for k in range(TONES):
        matrix = 0.3 * np.sqrt(0.5) * (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4)))
        if k < 5:
            matrix[:, 1] = 0
        back.append(channel.quantize(matrix[None])[0])
    print("rule zero_column rank_loss column_back copied_column dependent_columns (largest error of a word, in percent)")
    for name, rule in RULES.items():
        qr.runs_full = rule
        figures = [worst(zero_column.estimates[0], zero_column.r_shift),
                   max(worst(rb, rank_loss.r_shift) for rb in rank_loss.estimates),
                   worst(back, 0),
                   worst(copied_column.estimates[0], copied_column.r_shift),
                   max(worst(rb, dependent_columns.r_shift) for rb in dependent_columns.estimates)]
        print(name, " ".join(f"{100 * value:.2f}" for value in figures))
    qr.runs_full = RULES["diagonal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rbs", type=int, default=200)
    parser.add_argument("--seed", type=int, default=12)
    parser.add_argument("--kind", action="append", choices=KINDS, help="one kind; repeat for more (default: all)")
    parser.add_argument("--rules", action="store_true", help="compare the rules for full tones on the cases")
    parser.add_argument("--rule", choices=sorted(RULES), default="diagonal",
                        help="rule of the kinds table (default: diagonal, the model's)")
    parser.add_argument("--rms", type=float, default=0.25, help="rms amplitude per entry (default: 0.25)")
    parser.add_argument("--limit", type=int, default=qr.DIAGONAL_LIMIT,
                        help=f"diagonal limit in lane LSB (default: the model's, {qr.DIAGONAL_LIMIT})")
    arguments = parser.parse_args()

    # Set in the module, because low_diagonal reads it on every call
    qr.DIAGONAL_LIMIT = arguments.limit

    if arguments.rules:
        rules()
        return
    qr.runs_full = RULES[arguments.rule]
    print(f"rbs {arguments.rbs} seed {arguments.seed} rule {arguments.rule} rms {arguments.rms} "
          f"limit {arguments.limit}; errors of R^H R relative to A^H A, in percent")
    print("kind incremental_tones full singular tone0_max max p99 median over_1%_share rbs_over_10% worst")
    for kind in arguments.kind or KINDS:
        counts, tone0, errors, largest = study(kind, arguments.rbs, arguments.seed, arguments.rms)
        print(f"{kind} {counts['tones']} {counts['full']} {counts['singular']} {100 * tone0:.3f} "
              f"{100 * errors.max():.3f} {100 * np.quantile(errors, 0.99):.3f} {100 * np.median(errors):.3f} "
              f"{100 * np.mean(errors > 0.01):.1f}% {counts['rbs_over']} {100 * largest:.3f}")


if __name__ == "__main__":
    main()

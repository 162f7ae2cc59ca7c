#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import channel, qr                                      # noqa: E402
from model.qr import (COLUMNS, ROWS, TONES,                        # noqa: E402
                      column_norms, magnitude_squared, sort_order,
                      swap_bits, swap_rounds)

GROUP = 12
MASK16 = 0xFFFF


# PACKING

def pack_row(row):
    value = 0
    for c, (re, im) in enumerate(row):
        value |= ((re & MASK16) | ((im & MASK16) << 16)) << (32 * c)
    return value


def pack_perm(perm):
    return sum(c << (2 * i) for i, c in enumerate(perm))


def beat_line(tlast, tuser, data):
    return "%065x" % ((tlast << 257) | (tuser << 256) | data)


# TONE RECORD
# rows 511:0 in the original column order, perm_new 519:512,
# perm_current 527:520, swaps 533:528, full 534, r_shift 536:535,
# addr 548:537, symbol 556:549, write-back word 812:557, write-back word
# index 813. The bench permutes the rows itself.

def tone_line(symbol, addr, r_shift, full, swaps, perm_new, perm_current, rows, writeback, word_index):
    value = 0
    for i, row in enumerate(rows):
        value |= pack_row(row) << (128 * i)
    value |= pack_perm(perm_new) << 512
    value |= pack_perm(perm_current) << 520
    value |= swaps << 528
    value |= int(full) << 534
    value |= r_shift << 535
    value |= addr << 537
    value |= symbol << 549
    value |= writeback << 557
    value |= word_index << 813
    return "%0204x" % value


class Slot:
    """Applied rows, norms and order of one RB slot, kept as the specification's sort order says."""

    def __init__(self):
        self.applied = None
        self.norms = None
        self.perm = None

    def tone(self, k, estimate):
        if k == 0:
            self.applied = [list(row) for row in estimate]
            self.norms = column_norms(self.applied)
            self.perm = sort_order(self.norms)
            rows = [list(row) for row in self.applied]
            return dict(full=True, swaps=0, perm_new=self.perm, perm_current=self.perm, rows=rows,
                        writeback=0, word_index=0, rounds=0)
        r = k % ROWS
        removed = self.applied[r]
        added = list(estimate[r])
        norms = [self.norms[c] - magnitude_squared(removed[c]) + magnitude_squared(added[c])
                 for c in range(COLUMNS)]
        perm = sort_order(norms)
        rounds = swap_rounds(self.perm, perm)
        current = self.perm
        self.applied[r] = added
        self.norms = norms
        self.perm = perm
        word_index = r // 2
        writeback = pack_row(self.applied[2 * word_index]) | (pack_row(self.applied[2 * word_index + 1]) << 128)
        if len(rounds) > qr.MAX_SWAP_ROUNDS:
            rows = [list(row) for row in self.applied]
            return dict(full=True, swaps=0, perm_new=perm, perm_current=current, rows=rows,
                        writeback=writeback, word_index=word_index, rounds=len(rounds))
        rows = [removed, added, [(0, 0)] * COLUMNS, [(0, 0)] * COLUMNS]
        return dict(full=False, swaps=swap_bits(rounds), perm_new=perm, perm_current=current, rows=rows,
                    writeback=writeback, word_index=word_index, rounds=len(rounds))


# CHANNELS

def correlated(seed, rbs):
    return channel.band_estimates(seed, rbs)


def random_rows(rng):
    return [[(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(COLUMNS)] for _ in range(ROWS)]


PATTERNS = [list(p) for p in itertools.permutations(range(COLUMNS))]


def pattern_estimates(seed, rbs, tries=600):
    """Rows searched so that the order changes cycle through every relative pattern.
    Every third RB repeats column 2 in column 3, so their norms tie."""
    rng = random.Random(seed)
    estimates = []
    wanted = 0
    for rb in range(rbs):
        tied = rb % 3 == 2
        slot = Slot()
        tones = []
        for k in range(TONES):
            choice = None
            for _ in range(tries if k else 1):
                estimate = random_rows(rng)
                for row in estimate:
                    for c in range(COLUMNS):
                        scale = rng.choice([1, 4, 16, 64])
                        row[c] = (row[c][0] // scale, row[c][1] // scale)
                    if tied:
                        row[3] = row[2]
                choice = estimate
                if k == 0:
                    break
                trial = Slot()
                trial.applied = [list(row) for row in slot.applied]
                trial.norms = list(slot.norms)
                trial.perm = list(slot.perm)
                trial.tone(k, estimate)
                if [trial.perm.index(c) for c in slot.perm] == PATTERNS[wanted % len(PATTERNS)]:
                    break
            if k:
                wanted += 1
            slot.tone(k, choice)
            tones.append(choice)
        estimates.append(tones)
    return estimates


def reversal_estimates():
    """The full reversal: norms 100, 109, 136, 181 become 181, 136, 109, 100 (in units of a squared)."""
    a = 1000
    flat = [(10 * a, 0)] * COLUMNS
    zero = [(0, 0)] * COLUMNS
    old_row = [(0, 0), (3 * a, 0), (6 * a, 0), (9 * a, 0)]
    new_row = [(9 * a, 0), (6 * a, 0), (3 * a, 0), (0, 0)]
    tone0 = [flat, old_row, zero, zero]
    tone1 = [flat, new_row, zero, zero]
    return [[tone0] + [tone1] * (TONES - 1)]


def single_swap_estimates():
    """One RB for each j whose tone 1 swaps exactly columns j and j + 1 of a sorted order."""
    a = 1000
    levels = [10 * a, 11 * a, 12 * a, 13 * a]
    zero = [(0, 0)] * COLUMNS
    tone0 = [[(v, 0) for v in levels], zero, zero, zero]
    rbs = []
    for j in range(3):
        above = levels[j + 2] ** 2 if j + 2 < COLUMNS else levels[j + 1] ** 2 + 2 * a * a
        target = (levels[j + 1] ** 2 + above) // 2
        extra = [(0, 0)] * COLUMNS
        extra[j] = (math.isqrt(target - levels[j] ** 2), 0)
        tone1 = [tone0[0], extra, zero, zero]
        rbs.append([tone0] + [tone1] * (TONES - 1))
    return rbs


# STREAM

def symbol_stream(estimates, band):
    """Tones in stream order: (rb, k, estimate) for each group, tone-major within the group."""
    order = []
    for first in range(0, band, GROUP):
        size = min(GROUP, band - first)
        for k in range(TONES):
            for slot in range(size):
                order.append((first + slot, k, estimates[first + slot][k]))
    return order


def write_case(path, symbols, errors=()):
    """symbols: list of (band, r_shift, estimates). errors: (symbol, beat, kind) with kind
    'user' (tuser on that beat), 'last' (tlast on that beat) or 'nolast' (no tlast on the last)."""
    os.makedirs(path, exist_ok=True)
    beats = []
    tones = []
    error_count = 0
    for number, (band, r_shift, estimates) in enumerate(symbols):
        slots = [Slot() for _ in range(GROUP)]
        order = symbol_stream(estimates, band)
        first_beat = len(beats)
        for rb, k, estimate in order:
            record = slots[rb % GROUP].tone(k, estimate)
            addr = TONES * rb + k
            tones.append(tone_line(number, addr, r_shift, record["full"], record["swaps"], record["perm_new"],
                                   record["perm_current"], record["rows"], record["writeback"],
                                   record["word_index"]))
            for half in range(2):
                data = pack_row(estimate[2 * half]) | (pack_row(estimate[2 * half + 1]) << 128)
                beats.append([0, 0, data])
        beats[first_beat][1] = 1
        beats[-1][0] = 1
        for symbol, beat, kind in errors:
            if symbol != number:
                continue
            index = first_beat + beat if beat >= 0 else len(beats) - 1
            if kind == "user":
                beats[index][1] = 1
            elif kind == "last":
                beats[index][0] = 1
            elif kind == "nolast":
                beats[index][0] = 0
            error_count += 1
    with open(os.path.join(path, "beats.hex"), "w") as handle:
        handle.write("\n".join(beat_line(*beat) for beat in beats) + "\n")
    with open(os.path.join(path, "tones.hex"), "w") as handle:
        handle.write("\n".join(tones) + "\n")
    with open(os.path.join(path, "config.hex"), "w") as handle:
        handle.write("\n".join("%03x" % ((band << 2) | r_shift) for band, r_shift, _ in symbols) + "\n")
    with open(os.path.join(path, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n%08x\n%08x\n" % (len(beats), len(tones), len(symbols), error_count))


CASES = {
    "band1": lambda: [(1, 0, correlated(11, 1)), (1, 1, correlated(12, 1))],
    "band4": lambda: [(4, 2, correlated(21, 4)), (4, 3, correlated(22, 4))],
    "bands": lambda: [(14, 0, correlated(31, 14)), (5, 1, correlated(32, 5)), (13, 2, correlated(33, 13))],
    "band100": lambda: [(100, 0, correlated(41, 100))],
    "band273": lambda: [(273, 1, correlated(51, 273)), (273, 0, correlated(52, 273))],
    "patterns": lambda: [(12, 0, pattern_estimates(61, 12)), (4, 0, reversal_estimates() + single_swap_estimates())],
    "errors": lambda: [(2, 0, correlated(71, 2)), (2, 1, correlated(72, 2)), (2, 2, correlated(73, 2))],
    "mbist": lambda: [(3, 0, correlated(81, 3)), (13, 1, correlated(82, 13)), (2, 2, correlated(83, 2))],
}

ERRORS = {
    "errors": [(0, 5, "user"), (1, 7, "last"), (2, -1, "nolast")],
}


def main():
    parser = argparse.ArgumentParser(description="Stream and expected tone starts for the control plane unit bench.")
    parser.add_argument("output", help="folder that receives one sub-folder per case")
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    parser.add_argument("--max-swap-rounds", type=int, default=qr.MAX_SWAP_ROUNDS,
                        help="swap rounds an incremental tone may run (default: the model's)")
    args = parser.parse_args()
    qr.MAX_SWAP_ROUNDS = args.max_swap_rounds
    for name in args.cases:
        write_case(os.path.join(args.output, name), CASES[name](), ERRORS.get(name, ()))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

from model import channel, cordic, qr  # noqa: E402
import gen_lane_program as lane_program  # noqa: E402

WORD_MASK = (1 << cordic.WORD_BITS) - 1
WORD_MAX = (1 << (cordic.WORD_BITS - 1)) - 1
WORD_MIN = -(1 << (cordic.WORD_BITS - 1))
ROM = ROOT / "rtl" / "sqrd_lane_program.sv"

# The model must fall back to a full factorization where the lane does.
qr.MAX_SWAP_ROUNDS = lane_program.MAX_SWAP_ROUNDS


# SINGLE OPERATIONS
def edge_operands(rng, mode):
    kind = rng.choice(["random", "small", "zero", "negative", "singular", "ratio", "large",
                       "extreme", "axis"])
    if kind == "random":
        return rng.randrange(WORD_MIN, WORD_MAX + 1), rng.randrange(WORD_MIN, WORD_MAX + 1)
    if kind == "small":
        return rng.randrange(-64, 65), rng.randrange(-64, 65)
    if kind == "zero":
        return 0, 0
    if kind == "negative":
        return -rng.randrange(1, 1 << 20), rng.randrange(-(1 << 20), 1 << 20)
    if kind == "singular":
        x = rng.randrange(0, 1 << 20)
        return x, min(WORD_MAX, x + rng.randrange(0, 3))
    if kind == "ratio":
        # either side of the singular test, ratio 1 - 2**-16
        x = rng.randrange(1 << 17, 1 << 20)
        edge = x - (x >> 16)
        return x, edge + rng.randrange(-2, 2)
    if kind == "large":
        return rng.choice([1, -1]) * rng.randrange(1 << 20, 1 << 21), \
            rng.choice([1, -1]) * rng.randrange(1 << 20, 1 << 21)
    if kind == "extreme":
        return rng.choice([WORD_MIN, WORD_MAX]), rng.choice([WORD_MIN, WORD_MAX, 0])
    return rng.randrange(0, 1 << 21), 0


def operation_cases(rng, groups):
    """Pivot groups of two contexts interleaved, with PASS operations and gaps."""
    lines = []
    for _ in range(groups):
        heads = []
        used = set()
        for _ in range(2):
            while True:
                key = (rng.randrange(3), rng.randrange(lane_program.TAGS))
                if key not in used:
                    used.add(key)
                    break
            mode = rng.choice([cordic.CIRC, cordic.HYP])
            x, y = edge_operands(rng, mode)
            out = cordic.pivot(mode, x, y)
            heads.append((key, mode, out))
            lines.append((mode, 1, key, x, y, out, rng.randrange(3) == 0))
        followers = []
        for head in heads:
            followers += [head] * rng.randrange(0, 7)
        rng.shuffle(followers)
        for key, mode, head in followers:
            if rng.randrange(5) == 0:
                x, y = edge_operands(rng, cordic.CIRC)
                lines.append((cordic.PASS, 0, (rng.randrange(3), 0), x, y,
                              cordic.pass_through(x, y), False))
            x, y = edge_operands(rng, mode)
            lines.append((mode, 0, key, x, y, cordic.follower(head.directions, x, y),
                          rng.randrange(4) == 0))
    return lines


def write_operations(path, lines):
    with open(path, "w") as f:
        f.write(f"{len(lines):x}\n")
        for mode, pivot, (ctx, tag), x, y, out, gap in lines:
            singular = int(pivot and out.singular)
            f.write(f"{lane_program.MODE_CODE[mode]:x} {pivot:x} {ctx:x} {tag:x} {int(gap):x} "
                    f"{x & WORD_MASK:06x} {y & WORD_MASK:06x} {out.x & WORD_MASK:06x} "
                    f"{out.y & WORD_MASK:06x} {int(out.saturated):x} {singular:x}\n")


# GAIN STAGE
DATA_MASK = (1 << cordic.DATA_BITS) - 1
DATA_MAX = (1 << (cordic.DATA_BITS - 1)) - 1
DATA_MIN = -(1 << (cordic.DATA_BITS - 1))
GAIN_SHIFT = cordic.GAIN_FRACTION + cordic.ENTRY_SHIFT


def gain_values(rng, mode):
    """Datapath values for one mode: random, rounding ties and clamp edges."""
    gain = cordic.GAIN[mode]
    limit = (WORD_MAX << GAIN_SHIFT) // gain      # largest unclamped magnitude, about
    values = [0, 1, -1, DATA_MIN, DATA_MAX]
    values += [rng.randrange(DATA_MIN, DATA_MAX + 1) for _ in range(400)]
    values += [rng.randrange(-limit, limit + 1) for _ in range(1200)]

    # The product plus the rounding half lands within a few units of a
    # multiple of 2**27, so that the dropped bits carry or just fail to.
    # The hyperbolic gain is 4 times an odd number, so its ties are sparse
    # and all those below the clamp are taken.
    zeros = (gain & -gain).bit_length() - 1
    modulus = 1 << (GAIN_SHIFT - zeros)
    inverse = pow(gain >> zeros, -1, modulus)
    ties = []
    for offset in range(-3, 4):
        residue = ((offset << zeros) - (1 << (GAIN_SHIFT - 1))) >> zeros
        base = (residue * inverse) % modulus
        for step in range(-(limit // modulus) - 1, limit // modulus + 2):
            ties.append(base + step * modulus)
    values += rng.sample(ties, min(len(ties), 1500))

    for edge in (WORD_MAX, WORD_MAX + 1, WORD_MIN, WORD_MIN - 1):
        centre = ((edge << GAIN_SHIFT) - (1 << (GAIN_SHIFT - 1))) // gain
        values += range(centre - 4, centre + 5)
    return [min(DATA_MAX, max(DATA_MIN, value)) for value in values]


def gain_cases(rng):
    """Gain-stage operations: mode, pivot, singular, both inputs, both rounded results."""
    lines = []
    for mode in (cordic.CIRC, cordic.HYP):
        values = gain_values(rng, mode)
        rng.shuffle(values)
        for x, y in zip(values[0::2], values[1::2]):
            out_x = cordic._gain(mode, x)
            out_y = cordic._gain(mode, y)
            lines.append((mode, rng.randrange(4) == 0, rng.randrange(8) == 0, x, y, out_x, out_y))
    # PASS sees lane words only, and returns them exactly.
    for _ in range(400):
        x, y = edge_operands(rng, cordic.CIRC)
        lines.append((cordic.PASS, False, False, x << cordic.ENTRY_SHIFT, y << cordic.ENTRY_SHIFT,
                      (x, False), (y, False)))
    rng.shuffle(lines)
    return lines


def write_gain(path, lines, corrupt=False):
    with open(path, "w") as f:
        f.write(f"{len(lines):x}\n")
        flipped = not corrupt
        for mode, pivot, singular, x, y, (out_x, clamp_x), (out_y, clamp_y) in lines:
            # One hyperbolic result unclamped and not hidden by zeroing is
            # made one unit wrong, for the run that must fail.
            if not flipped and mode == cordic.HYP and not (singular or clamp_x):
                out_x += 1
                flipped = True
            f.write(f"{lane_program.MODE_CODE[mode]:x} {int(pivot):x} {int(singular):x} "
                    f"{x & DATA_MASK:09x} {y & DATA_MASK:09x} {out_x & WORD_MASK:06x} "
                    f"{int(clamp_x):x} {out_y & WORD_MASK:06x} {int(clamp_y):x}\n")


# TONES
def row_bits(row):
    bits = 0
    for c, (re, im) in enumerate(row):
        bits |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * c)
    return bits


class Tone:
    def __init__(self, ctx, full, swaps, rows, factor, status):
        self.ctx = ctx
        self.full = full
        self.swaps = swaps
        self.rows = rows                  # (load_index, port row in tone order)
        self.factor = factor
        self.singular = status.singular
        self.saturated = status.saturated
        self.start = None
        self.loop = 0


class Context:
    """One lane context as the scheduler would drive it, checked step by step
    with the reference model."""

    def __init__(self, number):
        self.number = number
        self.factor = None
        self.perm = None
        self.applied = None
        self.norms = None

    def full(self, estimate, perm=None):
        self.applied = [list(row) for row in estimate]
        self.norms = qr.column_norms(self.applied)
        self.perm = perm if perm is not None else qr.sort_order(self.norms)
        return self._full_tone()

    def _full_tone(self):
        status = qr.Status()
        rows = [qr.permute(row, self.perm) for row in self.applied]
        self.factor = qr.full_factorization([qr.to_lane(row) for row in rows], status)
        return Tone(self.number, True, 0, list(enumerate(rows)), qr.copy_factor(self.factor),
                    status)

    def incremental(self, r, added, rounds=None):
        removed = self.applied[r]
        norms = [self.norms[c] - qr.magnitude_squared(removed[c]) + qr.magnitude_squared(added[c])
                 for c in range(qr.COLUMNS)]
        if rounds is None:
            new_perm = qr.sort_order(norms)
            rounds = qr.swap_rounds(self.perm, new_perm)
        else:
            new_perm = list(self.perm)
            for chosen in rounds:
                for j in chosen:
                    new_perm[j], new_perm[j + 1] = new_perm[j + 1], new_perm[j]
        self.applied[r] = list(added)
        self.norms = norms
        if len(rounds) > lane_program.MAX_SWAP_ROUNDS:
            self.perm = new_perm
            return self._full_tone()
        status = qr.Status()
        x = qr.permute(removed, self.perm)
        y = qr.permute(added, self.perm)
        qr.downdate(self.factor, qr.to_lane(x), status)
        qr.update(self.factor, qr.to_lane(y), status)
        for chosen in rounds:
            for j in chosen:
                qr.swap(self.factor, j, status)
        if rounds:
            qr.closing_phase(self.factor, status)
        self.perm = new_perm
        return Tone(self.number, False, qr.swap_bits(rounds), [(0, x), (1, y)],
                    qr.copy_factor(self.factor), status)


def realistic_rb(ctx, estimates, forced=None):
    """Twelve tones of one RB; forced maps a tone index to a swap list."""
    context = Context(ctx)
    tones = [context.full(estimates[0])]
    for k in range(1, qr.TONES):
        rounds = forced.get(k) if forced else None
        tones.append(context.incremental(k % 4, estimates[k][k % 4], rounds))
    return tones


def check_against_slot(estimates):
    """Our tone sequence must reproduce the model's own RB-level results."""
    reference = qr.factor_rb(estimates, 0)
    ours = realistic_rb(0, estimates)
    for k, (a, b) in enumerate(zip(reference, ours)):
        if qr.done_r(a.factor) != qr.done_r(b.factor):
            raise SystemExit(f"tone {k}: lane vectors disagree with the model's RB sequence")


def singular_tones(ctx, rng):
    """A rank-one RB, then the downdate of its only row: column 0 is singular."""
    row = [(rng.randrange(2000, 12000), rng.randrange(-8000, 8000)) for _ in range(4)]
    zero = [(0, 0)] * 4
    context = Context(ctx)
    first = context.full([row, zero, zero, zero], perm=[0, 1, 2, 3])
    added = [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000)) for _ in range(4)]
    second = context.incremental(0, added, rounds=[])
    assert second.singular, "singular case did not hit the singular rule"
    return [first, second]


def saturating_tones(ctx, rng):
    """A downdate whose row nearly equals row 0 of R in column 0 only."""
    h0 = [(20000, 0), (-15000, 9000), (12000, -7000), (3000, 16000)]
    small = [[(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(4)]
             for _ in range(3)]
    context = Context(ctx)
    first = context.full([h0] + small, perm=[0, 1, 2, 3])
    removed = [(19990, 0), (15000, -9000), (-12000, 7000), (-3000, -16000)]
    context.applied[1] = removed
    added = [(rng.randrange(-300, 300), rng.randrange(-300, 300)) for _ in range(4)]
    second = context.incremental(1, added, rounds=[])
    assert second.saturated, "saturation case did not clamp"
    return [first, second]


def program_key(tone):
    return "full" if tone.full else tone.swaps


def schedule(tones, programs):
    """Starts as in the lane's real load, then the loop each tone should take."""
    starts = []
    for tone in tones:
        starts.append((tone.start, tone.ctx, programs[program_key(tone)]))
    horizon = max(t.start for t in tones) + 2 * lane_program.ROUND
    results = lane_program.simulate(starts, horizon)
    by_start = {(r["context"], r["start"]): r for r in results}
    for tone in tones:
        result = by_start.get((tone.ctx, tone.start))
        tone.loop = lane_program.loop_of(result) if result else 0


def write_tones(path, tones):
    with open(path, "w") as f:
        f.write(f"{len(tones):x}\n")
        for n, tone in enumerate(tones):
            f.write(f"{n:x} {tone.ctx:x} {int(tone.full):x} {tone.swaps:02x} {tone.start:x} "
                    f"{tone.loop:x} {len(tone.rows):x} {int(tone.singular):x} "
                    f"{int(tone.saturated):x} {qr.done_r(tone.factor):088x}\n")
            for index, row in tone.rows:
                f.write(f"{index:x} {row_bits(row):032x}\n")


def alone_tones(rng, seed):
    """Every program once or more, one tone in the lane at a time."""
    estimates = channel.band_estimates(seed, 3)
    check_against_slot(estimates[0])
    tones = []
    patterns = [list(map(list, p)) for p in lane_program.swap_patterns()]
    for ctx in range(3):
        forced = {k: patterns[(3 * ctx + k) % len(patterns)] for k in range(1, qr.TONES)}
        tones += realistic_rb(ctx, estimates[ctx], forced)
    tones += singular_tones(rng.randrange(3), rng)
    tones += saturating_tones(rng.randrange(3), rng)
    for n, tone in enumerate(tones):
        tone.start = 8 + 450 * n
    return tones


def interleaved_tones(rng, seed, rbs=6):
    """RB slots s, s + 4 and s + 8 of one lane, started 128 cycles apart."""
    estimates = channel.band_estimates(seed, rbs * 3, amplitude=rng.choice([0.2, 0.3]))
    patterns = [list(map(list, p)) for p in lane_program.swap_patterns()]
    tones = []
    for group in range(rbs):
        sequences = []
        for ctx in range(3):
            forced = None
            if group % 2:
                forced = {k: rng.choice(patterns) for k in range(1, qr.TONES) if rng.randrange(2)}
            sequences.append(realistic_rb(ctx, estimates[3 * group + ctx], forced))
        for k in range(qr.TONES):
            for ctx in range(3):
                tone = sequences[ctx][k]
                tone.start = 8 + (group * qr.TONES + k) * lane_program.ROUND + ctx * 128
                tones.append(tone)
    return tones


def main():
    parser = argparse.ArgumentParser(description="Vectors for the lane unit benches.")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    programs = lane_program.read_rom(ROM)

    write_operations(args.out / "operations.txt", operation_cases(rng, 400))

    tones = alone_tones(rng, args.seed)
    schedule(tones, programs)
    write_tones(args.out / "alone.txt", tones)

    tones = interleaved_tones(rng, args.seed)
    schedule(tones, programs)
    write_tones(args.out / "interleaved.txt", tones)
    over = [t.loop for t in tones if t.loop > lane_program.ROUND]
    print(f"interleaved: {len(tones)} tones, longest loop {max(t.loop for t in tones)}, "
          f"{len(over)} over {lane_program.ROUND}")

    gain = gain_cases(rng)
    write_gain(args.out / "gain.txt", gain)
    write_gain(args.out / "gain_corrupt.txt", gain, corrupt=True)


if __name__ == "__main__":
    main()

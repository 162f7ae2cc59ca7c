from dataclasses import dataclass, field

from model.cordic import CIRC, HYP, WORD_BITS, lane_word, saturate, phase_step, givens_step

# SIZES
COLUMNS = 4
ROWS = 4
TONES = 12                     # tones of one RB
MAX_SWAP_ROUNDS = 1            # odd-even rounds that an incremental tone may run
PACKED_BITS = 15               # Q3.12
ZERO = (0, 0)


@dataclass
class Status:
    full: bool = False
    singular: bool = False
    saturated: bool = False
    singular_columns: list = field(default_factory=list)

    def merge(self, step):
        self.singular |= step.singular
        self.saturated |= step.saturated


def new_factor():
    return [[ZERO] * COLUMNS for _ in range(ROWS)]


def copy_factor(factor):
    return [list(row) for row in factor]


# ORDER AND NORMS

def magnitude_squared(value):
    return value[0] * value[0] + value[1] * value[1]


def column_norms(rows):
    return [sum(magnitude_squared(row[c]) for row in rows) for c in range(COLUMNS)]


def sort_order(norms):
    return sorted(range(COLUMNS), key=lambda c: (norms[c], c))


def permute(row, perm):
    return [row[c] for c in perm]


def to_lane(row):
    return [(lane_word(re), lane_word(im)) for re, im in row]


def swap_rounds(old_perm, new_perm):
    """Odd-even transposition rounds from old_perm to new_perm, each a list of j (swap j, j+1)."""
    rank = [new_perm.index(c) for c in old_perm]
    rounds = []
    even = [0, 2]
    odd = [1]
    pairs = even if any(rank[j] > rank[j + 1] for j in even) else odd
    while any(rank[j] > rank[j + 1] for j in range(COLUMNS - 1)):
        chosen = [j for j in pairs if rank[j] > rank[j + 1]]
        assert chosen, "empty round"
        for j in chosen:
            rank[j], rank[j + 1] = rank[j + 1], rank[j]
        rounds.append(chosen)
        pairs = odd if pairs is even else even
    return rounds


def swap_bits(rounds):
    """Lane start_swaps field: bit 3q + j for round q swapping columns j and j + 1."""
    bits = 0
    for q, chosen in enumerate(rounds):
        for j in chosen:
            bits |= 1 << (3 * q + j)
    return bits


# ROW UPDATE AND DOWNDATE

def _apply_row(factor, row, mode, status):
    row = list(row)
    for j in range(COLUMNS):
        phase = phase_step(row[j], row[j + 1:])
        status.merge(phase)
        row[j] = phase.pivot
        row[j + 1:] = phase.followers

        pairs = [(factor[j][k], row[k]) for k in range(j + 1, COLUMNS)]
        givens = givens_step(mode, factor[j][j][0], row[j][0], pairs)
        status.saturated |= givens.saturated

        # Column 3 loses its rank on every downdate of four rows to three,
        # so only an earlier singular column is reported.
        if givens.singular:
            status.singular_columns.append(j)
            status.singular |= j < COLUMNS - 1
        factor[j][j] = (givens.pivot[0], factor[j][j][1])
        row[j] = (givens.pivot[1], row[j][1])
        for k, (upper, lower) in zip(range(j + 1, COLUMNS), givens.followers):
            factor[j][k] = upper
            row[k] = lower
    return row


def update(factor, row, status):
    return _apply_row(factor, row, CIRC, status)


def downdate(factor, row, status):
    return _apply_row(factor, row, HYP, status)


# COLUMN SWAP

def swap(factor, j, status):
    for i in range(j):
        factor[i][j], factor[i][j + 1] = factor[i][j + 1], factor[i][j]

    later = range(j + 2, COLUMNS)
    upper = phase_step(factor[j][j + 1], [factor[j][j]] + [factor[j][k] for k in later])
    lower = phase_step(factor[j + 1][j + 1], [factor[j + 1][k] for k in later])
    status.merge(upper)
    status.merge(lower)
    factor[j][j] = upper.pivot
    factor[j][j + 1] = upper.followers[0]
    for k, value in zip(later, upper.followers[1:]):
        factor[j][k] = value
    scratch = lower.pivot
    for k, value in zip(later, lower.followers):
        factor[j + 1][k] = value

    pairs = [(factor[j][j + 1], ZERO)] + [(factor[j][k], factor[j + 1][k]) for k in later]
    givens = givens_step(CIRC, factor[j][j][0], scratch[0], pairs)
    status.merge(givens)
    factor[j][j] = (givens.pivot[0], factor[j][j][1])
    factor[j][j + 1], factor[j + 1][j + 1] = givens.followers[0]
    for k, (upper_value, lower_value) in zip(later, givens.followers[1:]):
        factor[j][k] = upper_value
        factor[j + 1][k] = lower_value


def closing_phase(factor, status):
    for i in range(1, ROWS):
        phase = phase_step(factor[i][i], factor[i][i + 1:])
        status.merge(phase)
        factor[i][i] = phase.pivot
        factor[i][i + 1:] = phase.followers


# FULL FACTORIZATION

def full_factorization(rows, status):
    """rows: four rows of lane words, already in the new column order."""
    factor = new_factor()
    phase = phase_step(rows[0][0], rows[0][1:])
    status.merge(phase)
    factor[0] = [phase.pivot] + phase.followers
    for row in rows[1:]:
        update(factor, row, status)
    return factor


# PACKED WORD

def pack_value(word, r_shift):
    value = (word + (1 << (5 - r_shift))) >> (6 - r_shift)
    return saturate(value, PACKED_BITS)


def factor_fields(factor):
    """The sixteen real values in packed and done_r order."""
    values = [factor[i][i][0] for i in range(ROWS)]
    for i in range(ROWS):
        for k in range(i + 1, COLUMNS):
            values.extend(factor[i][k])
    return values


def pack(factor, perm, r_shift, status):
    word = 0
    for index, value in enumerate(factor_fields(factor)):
        packed, clamped = pack_value(value, r_shift)
        status.saturated |= clamped
        word |= (packed & 0x7FFF) << (PACKED_BITS * index)
    for position, column in enumerate(perm):
        word |= column << (240 + 2 * position)
    word |= r_shift << 248
    word |= int(status.full) << 250
    word |= int(status.singular) << 251
    word |= int(status.saturated) << 252
    return word


def unpack(word):
    def signed(value):
        return value - (1 << PACKED_BITS) if value >> (PACKED_BITS - 1) else value

    values = [signed((word >> (PACKED_BITS * index)) & 0x7FFF) for index in range(16)]
    return {
        "diagonal": values[:4],
        "upper": [(values[4 + 2 * n], values[5 + 2 * n]) for n in range(6)],
        "perm": [(word >> (240 + 2 * position)) & 3 for position in range(COLUMNS)],
        "r_shift": (word >> 248) & 3,
        "full": (word >> 250) & 1,
        "singular": (word >> 251) & 1,
        "saturated": (word >> 252) & 1,
        "zero": (word >> 253) & 7,
    }


def done_r(factor):
    """The lane's done_r bus: sixteen 22-bit lane words, lowest first."""
    bus = 0
    for index, value in enumerate(factor_fields(factor)):
        bus |= (value & ((1 << WORD_BITS) - 1)) << (WORD_BITS * index)
    return bus


# TONE LEVEL

DIAGONAL_LIMIT = 64            # lane LSB: 8 port LSB, 2**-12


def low_diagonal(factor):
    """Whether a diagonal entry R(j,j) of a factor is at rounding level: at most DIAGONAL_LIMIT lane LSB."""
    return any(factor[j][j][0] <= DIAGONAL_LIMIT for j in range(COLUMNS))


def runs_full(rounds, norms_before, norms_after, factor_before):
    """Whether an incremental tone runs the full factorization instead.

    A downdate can tell the removed row from the rest only where every R(j,j)
    stands clear of rounding. A tone runs the full factorization when its
    applied rows hold a column at zero before it or after it, or when a
    diagonal entry of the slot's R before it is at rounding level, as it is
    for a column that is an exact combination of the columns before it."""
    return (len(rounds) > MAX_SWAP_ROUNDS or 0 in norms_before or 0 in norms_after
            or low_diagonal(factor_before))


@dataclass
class Tone:
    word: int
    factor: list
    perm: list
    status: Status
    rounds: list = field(default_factory=list)


class Slot:
    """One RB slot: applied rows, column norms, order and R, carried from tone to tone."""

    def __init__(self):
        self.applied = None
        self.norms = None
        self.perm = None
        self.factor = None

    def tone(self, k, estimate, r_shift):
        """estimate: four rows of four complex port values (I, Q), by original column."""
        status = Status()
        rounds = []
        if k == 0:
            self.applied = [list(row) for row in estimate]
            self.norms = column_norms(self.applied)
            self.perm = sort_order(self.norms)
            status.full = True
            self.factor = full_factorization([to_lane(permute(row, self.perm)) for row in self.applied], status)
        else:
            r = k % ROWS
            removed = self.applied[r]
            added = list(estimate[r])
            norms = [self.norms[c] - magnitude_squared(removed[c]) + magnitude_squared(added[c]) for c in range(COLUMNS)]
            perm = sort_order(norms)
            rounds = swap_rounds(self.perm, perm)
            self.applied[r] = added

            if runs_full(rounds, self.norms, norms, self.factor):
                status.full = True
                self.factor = full_factorization([to_lane(permute(row, perm)) for row in self.applied], status)
            else:
                downdate(self.factor, to_lane(permute(removed, self.perm)), status)
                update(self.factor, to_lane(permute(added, self.perm)), status)
                for chosen in rounds:
                    for j in chosen:
                        swap(self.factor, j, status)
                if rounds:
                    closing_phase(self.factor, status)
            self.norms = norms
            self.perm = perm

        word = pack(self.factor, self.perm, r_shift, status)
        return Tone(word, copy_factor(self.factor), list(self.perm), status, rounds)


def factor_rb(estimates, r_shift):
    """The twelve tones of one RB; estimates[k] is the 4x4 estimate of tone k."""
    slot = Slot()
    return [slot.tone(k, estimates[k], r_shift) for k in range(len(estimates))]

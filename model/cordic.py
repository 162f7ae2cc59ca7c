from dataclasses import dataclass

# NUMBER FORMATS
PORT_BITS = 16        # Q1.15 estimate at the port
WORD_BITS = 22        # Q4.18 lane word
DATA_BITS = 36        # Q7.29 CORDIC datapath
ENTRY_SHIFT = 11      # lane word to datapath

# MODES
CIRC = "CIRC"
HYP = "HYP"
PASS = "PASS"

# STAGE TABLES
EXPANSION_SHIFTS = (5, 4, 3, 2)
CIRC_SHIFTS = tuple(range(18))
HYP_SHIFTS = (1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13, 14, 15, 16)
STAGES = 25           # PRE, EXP0 to EXP3, ROT0 to ROT17, two gain cycles

GAIN = {CIRC: 39797, HYP: 2863124}
GAIN_FRACTION = 16
SINGULAR_SHIFT = 16


def wrap(value, bits=None):
    bits = DATA_BITS if bits is None else bits
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def in_range(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def lane_word(port_value):
    assert in_range(port_value, PORT_BITS)
    return port_value << 3


@dataclass(frozen=True)
class Directions:
    mode: str
    negate: bool = False          # PRE of a circular pivot
    singular: bool = False        # PRE of a hyperbolic pivot
    expansion: tuple = (0, 0, 0, 0)
    rotation: tuple = (0,) * 18

    @property
    def bits(self):
        return self.expansion + self.rotation


@dataclass(frozen=True)
class Output:
    x: int
    y: int
    directions: Directions
    saturated: bool = False       # a written value was clamped by the gain stage

    @property
    def singular(self):
        return self.directions.singular


def _gain(mode, value):
    shift = GAIN_FRACTION + ENTRY_SHIFT
    return saturate((value * GAIN[mode] + (1 << (shift - 1))) >> shift, WORD_BITS)


def _run(mode, x, y, directions=None, trace=None):
    """One CORDIC operation on lane words. Pivot when directions is None."""
    assert mode in (CIRC, HYP)
    assert in_range(x, WORD_BITS) and in_range(y, WORD_BITS)
    is_pivot = directions is None
    x = wrap(x << ENTRY_SHIFT)
    y = wrap(y << ENTRY_SHIFT)

    # PRE
    negate = False
    singular = False
    if mode == CIRC:
        negate = (x < 0) if is_pivot else directions.negate
        if negate:
            x = wrap(-x)
            y = wrap(-y)
    else:
        if is_pivot:
            singular = y >= x - (x >> SINGULAR_SHIFT)
        else:
            singular = directions.singular
    if trace is not None:
        trace.append((x, y))

    # EXP0 TO EXP3
    expansion = []
    for stage, shift in enumerate(EXPANSION_SHIFTS):
        if mode == HYP:
            d = int(y < 0) if is_pivot else directions.expansion[stage]
            ty = y - (y >> shift)
            tx = x - (x >> shift)
            if d:
                x, y = wrap(x + ty), wrap(y + tx)
            else:
                x, y = wrap(x - ty), wrap(y - tx)
        else:
            d = 0
        expansion.append(d)
        if trace is not None:
            trace.append((x, y))

    # ROT0 TO ROT17
    rotation = []
    shifts = CIRC_SHIFTS if mode == CIRC else HYP_SHIFTS
    for stage, shift in enumerate(shifts):
        d = int(y < 0) if is_pivot else directions.rotation[stage]
        if mode == CIRC:
            if d:
                x, y = wrap(x - (y >> shift)), wrap(y + (x >> shift))
            else:
                x, y = wrap(x + (y >> shift)), wrap(y - (x >> shift))
        else:
            if d:
                x, y = wrap(x + (y >> shift)), wrap(y + (x >> shift))
            else:
                x, y = wrap(x - (y >> shift)), wrap(y - (x >> shift))
        rotation.append(d)
        if trace is not None:
            trace.append((x, y))

    if is_pivot:
        directions = Directions(mode, negate, singular, tuple(expansion), tuple(rotation))

    # GAIN
    out_x, clamp_x = _gain(mode, x)
    out_y, clamp_y = _gain(mode, y)
    if trace is not None:
        trace.append((out_x, out_y))

    # Only written values count as clamped, because the pivot's y and both
    # outputs of a singular operation are replaced by zero.
    if directions.singular:
        return Output(0, 0, directions, False)
    if is_pivot:
        return Output(out_x, 0, directions, clamp_x)
    return Output(out_x, out_y, directions, clamp_x or clamp_y)


def pivot(mode, x, y, trace=None):
    return _run(mode, x, y, None, trace)


def follower(directions, x, y, trace=None):
    return _run(directions.mode, x, y, directions, trace)


def pass_through(x, y):
    assert in_range(x, WORD_BITS) and in_range(y, WORD_BITS)
    return Output(x, y, Directions(PASS))


# STEPS ON COMPLEX LANE WORDS

@dataclass
class Step:
    pivot: tuple                  # complex (re, im)
    followers: list               # complex results, or pairs of complex results
    saturated: bool
    singular: bool


def phase_step(p, followers):
    """Turn p real and non-negative, and every follower by the same angle."""
    head = pivot(CIRC, p[0], p[1])
    results = []
    saturated = head.saturated
    for re, im in followers:
        out = follower(head.directions, re, im)
        results.append((out.x, out.y))
        saturated |= out.saturated
    return Step((head.x, 0), results, saturated, False)


def givens_step(mode, a, b, pairs):
    """Pivot on real (a, b); each pair (A, B) of complex words turns with it."""
    head = pivot(mode, a, b)
    results = []
    saturated = head.saturated
    for upper, lower in pairs:
        real = follower(head.directions, upper[0], lower[0])
        imag = follower(head.directions, upper[1], lower[1])
        results.append(((real.x, imag.x), (real.y, imag.y)))
        saturated |= real.saturated or imag.saturated
    return Step((head.x, 0), results, saturated, head.singular)

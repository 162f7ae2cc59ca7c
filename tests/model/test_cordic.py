import cmath
import math
import random

import pytest

from model import cordic
from model.cordic import CIRC, HYP, pivot, follower, pass_through, phase_step, givens_step, wrap

SCALE = 1 << 18


def random_word(generator, limit=0.9):
    return int(generator.uniform(-limit, limit) * SCALE)


def test_stage_count():
    assert 1 + len(cordic.EXPANSION_SHIFTS) + len(cordic.CIRC_SHIFTS) + 2 == cordic.STAGES
    assert len(cordic.HYP_SHIFTS) == len(cordic.CIRC_SHIFTS)


def test_gain_constants_match_cordic_gains():
    circular = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in cordic.CIRC_SHIFTS)
    hyperbolic = math.prod(math.sqrt(1 - (1 - 2.0 ** -s) ** 2) for s in cordic.EXPANSION_SHIFTS)
    hyperbolic *= math.prod(math.sqrt(1 - 2.0 ** (-2 * i)) for i in cordic.HYP_SHIFTS)
    assert cordic.GAIN[CIRC] == round(2 ** 16 / circular)
    assert cordic.GAIN[HYP] == round(2 ** 16 / hyperbolic)


def test_wrap_and_saturate():
    top = 1 << (cordic.DATA_BITS - 1)
    assert wrap(top) == -top
    assert wrap(-top - 1) == top - 1
    assert cordic.saturate(1 << 21, 22) == ((1 << 21) - 1, True)
    assert cordic.saturate(-(1 << 21), 22) == (-(1 << 21), False)


def test_phase_step_against_float():
    generator = random.Random(11)
    for _ in range(300):
        p = (random_word(generator), random_word(generator))
        f = (random_word(generator), random_word(generator))
        if abs(complex(*p)) < 0.1 * SCALE:
            continue
        step = phase_step(p, [f])
        exact = complex(*f) * cmath.exp(-1j * cmath.phase(complex(*p)))
        assert step.pivot[1] == 0
        assert abs(step.pivot[0] - abs(complex(*p))) <= 8
        assert abs(step.followers[0][0] - exact.real) <= 16
        assert abs(step.followers[0][1] - exact.imag) <= 16


def test_follower_repeats_pivot():
    generator = random.Random(12)
    for mode in (CIRC, HYP):
        for _ in range(100):
            x = abs(random_word(generator))
            y = random_word(generator) if mode == CIRC else int(x * generator.uniform(0, 0.95))
            head = pivot(mode, x, y)
            again = follower(head.directions, x, y)
            assert again.x == head.x
            assert abs(again.y) <= (8 if mode == CIRC else 512)


def test_circular_vectoring_of_real_value_is_close_to_identity():
    for x in (1, 1000, 131072, (1 << 21) - 1):
        head = pivot(CIRC, x, 0)
        assert abs(head.x - x) <= 8
        assert not head.directions.negate


def test_negative_pivot_negates_followers():
    head = pivot(CIRC, -100000, 0)
    assert head.directions.negate
    out = follower(head.directions, 50000, 0)
    assert abs(out.x + 50000) <= 4 and abs(out.y) <= 4


def test_hyperbolic_givens_against_float():
    generator = random.Random(13)
    worst = 0
    for _ in range(300):
        a = int(generator.uniform(0.1, 1.5) * SCALE)
        b = int(a * generator.uniform(0, 0.9))
        upper = (random_word(generator, 0.5), random_word(generator, 0.5))
        lower = (random_word(generator, 0.5), random_word(generator, 0.5))
        step = givens_step(HYP, a, b, [(upper, lower)])
        radius = math.sqrt(a * a - b * b)
        cosh, sinh = a / radius, b / radius
        expected = [radius, cosh * upper[0] - sinh * lower[0], -sinh * upper[0] + cosh * lower[0]]
        measured = [step.pivot[0], step.followers[0][0][0], step.followers[0][1][0]]
        worst = max(worst, max(abs(m - e) / cosh for m, e in zip(measured, expected)))
        assert step.pivot[1] == 0 and not step.singular
    # The Q7.19 datapath loses about five bits to the expansion stages.
    assert worst < 1024


def test_singular_threshold():
    x = 1 << 17
    bound = ((x << 1) - ((x << 1) >> 16)) >> 1
    assert pivot(HYP, x, bound).singular
    assert not pivot(HYP, x, bound - 1).singular
    step = givens_step(HYP, x, x, [((1000, 2000), (3000, 4000))])
    assert step.singular
    assert step.pivot == (0, 0)
    assert step.followers == [((0, 0), (0, 0))]
    assert not step.saturated


def test_zero_pivot_is_singular():
    assert pivot(HYP, 0, 0).singular


def test_saturation_only_on_written_values():
    x = 1 << 17
    near = x - 40
    step = givens_step(HYP, x, near, [((x, 0), (0, 0))])
    assert not step.singular
    assert step.saturated
    rails = {(1 << 21) - 1, -(1 << 21)}
    assert {step.followers[0][0][0], step.followers[0][1][0]} & rails
    assert not pivot(HYP, x, near).saturated


def test_pass_copies():
    out = pass_through(-5, (1 << 21) - 1)
    assert (out.x, out.y) == (-5, (1 << 21) - 1)


def test_input_range_is_checked():
    with pytest.raises(AssertionError):
        pivot(CIRC, 1 << 21, 0)


def test_trace_has_one_entry_per_stage():
    trace = []
    pivot(HYP, 100000, 50000, trace)
    assert len(trace) == cordic.STAGES - 1

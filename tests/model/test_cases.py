import sys
from pathlib import Path

import pytest

from model.qr import TONES, ROWS, column_norms, unpack
from model import cordic, qr
from model.reference import gram_error
from model.stream import parse_beat, symbols_from_beats, expected_words, symbol_tones

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import gen_cases  # noqa: E402


def read_lines(path):
    return [line for line in path.read_text().splitlines() if line and not line.startswith("//")]


def read_case(name):
    folder = CASES / name
    configs = [(int(line[:3], 16), int(line[3], 16)) for line in read_lines(folder / "config.hex")]
    beats = [parse_beat(line) for line in read_lines(folder / "beats.hex")]
    words = [int(line, 16) for line in read_lines(folder / "expected.hex")]
    return configs, beats, words


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_case_is_current(name, tmp_path):
    gen_cases.write_case(name, tmp_path)
    for file in ("beats.hex", "expected.hex", "config.hex"):
        assert (tmp_path / file).read_text() == (CASES / name / file).read_text(), file


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_expected_words_follow_from_beats(name):
    configs, beats, words = read_case(name)
    assert len(beats) == 24 * sum(band for band, _ in configs)
    symbols = symbols_from_beats(beats, configs)
    assert words == [word for symbol in symbols for word in expected_words(symbol)]


def words_by_rb(name):
    _, _, words = read_case(name)
    return [[unpack(word) for word in words[TONES * rb:TONES * (rb + 1)]] for rb in range(len(words) // TONES)]


def test_reversal_case_falls_back():
    rbs = words_by_rb("reversal")
    assert rbs[0][0]["perm"] == [0, 1, 2, 3] and rbs[0][1]["perm"] == [3, 2, 1, 0] and rbs[0][1]["full"]
    assert rbs[1][6]["perm"] == [3, 2, 1, 0] and rbs[1][6]["full"]


def test_adjacent_swap_case():
    rbs = words_by_rb("adjacent_swaps")
    for j in range(3):
        expected = [0, 1, 2, 3]
        expected[j], expected[j + 1] = expected[j + 1], expected[j]
        assert rbs[2 * j][1]["perm"] == expected and not rbs[2 * j][1]["full"]
        assert rbs[2 * j + 1][7]["perm"] == expected and not rbs[2 * j + 1][7]["full"]
    assert rbs[6][1]["perm"] == [1, 0, 3, 2]
    assert rbs[7][1]["perm"] == [2, 0, 1, 3] and rbs[7][1]["full"]
    assert rbs[8][1]["perm"] == [1, 2, 0, 3] and rbs[8][1]["full"]
    assert rbs[9][2]["perm"] == [1, 2, 3, 0] and rbs[9][2]["full"]


def test_hyperbolic_case_hits_singular_pivots():
    rbs = words_by_rb("hyperbolic")
    assert sum(word["singular"] for word in rbs[0]) >= 3
    assert sum(word["singular"] for word in rbs[1]) >= 1
    assert sum(word["singular"] for word in rbs[2]) >= 3
    assert sum(word["singular"] for rb in rbs for word in rb) >= 15


def test_saturation_case_saturates():
    assert all(word["saturated"] for rb in words_by_rb("saturation") for word in rb)


GRAM_LIMIT = 0.005    # tone 0 of these cases stays within 0.03% (model notes, Accuracy)


def applied_after_each_tone(estimates):
    """The four applied port rows of one RB after each of its tones."""
    applied = [list(row) for row in estimates[0]]
    tones = [[list(row) for row in applied]]
    for k in range(1, TONES):
        applied[k % ROWS] = list(estimates[k][k % ROWS])
        tones.append([list(row) for row in applied])
    return tones


def gram_errors(name):
    """R^H R against A^H A for every word of a case's one symbol, by RB and tone."""
    (symbol,) = gen_cases.CASES[name]()
    _, _, words = read_case(name)
    return [[gram_error(words[TONES * rb + k], rows) for k, rows in enumerate(applied_after_each_tone(estimates))]
            for rb, estimates in enumerate(symbol.estimates)]


def test_rank_loss_case_loses_rank():
    configs, _, _ = read_case("rank_loss")
    assert configs == [(7, 2)]
    rbs = words_by_rb("rank_loss")
    # A dead column sorts first and R(0,0) packs to zero.
    for rb, first, last in ((0, 1, 11), (1, 0, 11), (2, 1, 11), (3, 2, 11), (4, 0, 4), (5, 0, 7), (6, 1, 11)):
        assert all(word["diagonal"][0] == 0 for word in rbs[rb][first:last + 1])
        assert rbs[rb][last + 1:] == [] or rbs[rb][last + 1]["diagonal"][0] != 0


def test_tones_with_a_column_at_zero_run_full():
    (symbol,) = gen_cases.case_rank_loss()
    rbs = words_by_rb("rank_loss")
    for rb, estimates in enumerate(symbol.estimates):
        applied = applied_after_each_tone(estimates)
        for k in range(1, TONES):
            zero = any(0 in column_norms(applied[tone]) for tone in (k - 1, k))
            assert not zero or rbs[rb][k]["full"], (rb, k)
    assert sum(not word["full"] for rb in rbs for word in rb) >= 5


def test_tones_after_a_low_diagonal_run_full():
    """copied_column and dependent_columns leave R(j,j) at rounding on every tone."""
    for name in ("copied_column", "dependent_columns"):
        for rb in words_by_rb(name):
            assert all(word["full"] for word in rb), name
            assert not any(word["singular"] for word in rb), name
    for rb in words_by_rb("rank_drop"):
        assert rb[4]["singular"] and not rb[4]["full"]
        assert all(word["full"] for word in rb[5:])


@pytest.mark.parametrize("name", ["rank_loss", "zero_column", "copied_column", "dependent_columns", "rank_drop",
                                  "held_rank_drop"])
def test_words_are_a_qr_of_their_rows(name):
    errors = gram_errors(name)
    assert max(max(rb) for rb in errors) < GRAM_LIMIT


def test_gram_check_sees_the_singular_rule_on_zero_columns(monkeypatch):
    """With the full factorization on zero columns taken away, the same check fails."""
    (symbol,) = gen_cases.case_zero_column()
    monkeypatch.setattr(qr, "runs_full", lambda rounds, before, after, factor: len(rounds) > qr.MAX_SWAP_ROUNDS)
    words = [tone.word for tone in symbol_tones(symbol)]
    applied = applied_after_each_tone(symbol.estimates[0])
    errors = [gram_error(word, rows) for word, rows in zip(words, applied)]
    assert errors[0] < GRAM_LIMIT and min(errors[1:]) > 0.05


def test_gram_check_sees_the_diagonal_rule(monkeypatch):
    """With the full factorization after a diagonal entry at rounding taken away, the same check fails."""
    monkeypatch.setattr(qr, "runs_full", lambda rounds, before, after, factor:
                        len(rounds) > qr.MAX_SWAP_ROUNDS or 0 in before or 0 in after)
    (copied,) = gen_cases.case_copied_column()
    words = [tone.word for tone in symbol_tones(copied)]
    errors = [gram_error(word, rows) for word, rows in zip(words, applied_after_each_tone(copied.estimates[0]))]
    assert errors[0] < GRAM_LIMIT and max(errors[1:]) > 0.3
    (dependent,) = gen_cases.case_dependent_columns()
    words = [tone.word for tone in symbol_tones(dependent)]
    errors = [gram_error(words[TONES * rb + k], rows)
              for rb, estimates in enumerate(dependent.estimates)
              for k, rows in enumerate(applied_after_each_tone(estimates))]
    assert max(errors) > 0.3


def test_held_rank_drop_runs_full_after_the_drop():
    """RB 0's tone 2 is singular in column 1 and leaves R(1,1) at 9 lane LSB, so tones 3 to 11 run full."""
    (symbol,) = gen_cases.case_held_rank_drop()
    slot = qr.Slot()
    for k, estimate in enumerate(symbol.estimates[0][:3]):
        tone = slot.tone(k, estimate, 0)
    assert tone.status.singular and tone.status.singular_columns == [2]
    assert 8 < min(slot.factor[j][j][0] for j in range(ROWS)) <= qr.DIAGONAL_LIMIT
    rbs = words_by_rb("held_rank_drop")
    assert all(word["full"] for word in rbs[0][3:])


def test_gram_check_sees_a_limit_of_one_port_lsb(monkeypatch):
    """Under a diagonal limit of 8 lane LSB every RB of held_rank_drop has a word over 10% off."""
    monkeypatch.setattr(qr, "DIAGONAL_LIMIT", 8)
    (symbol,) = gen_cases.case_held_rank_drop()
    words = [tone.word for tone in symbol_tones(symbol)]
    worst = [max(gram_error(words[TONES * rb + k], rows) for k, rows in enumerate(applied_after_each_tone(estimates)))
             for rb, estimates in enumerate(symbol.estimates)]
    assert min(worst) > 0.1


def test_rank_drop_case_shows_singular_zeros(monkeypatch):
    """Singular operations that wrote all ones in x instead of zero would change the packed words."""
    symbols = gen_cases.case_rank_drop()
    expected = [tone.word for symbol in symbols for tone in symbol_tones(symbol)]
    run = cordic._run

    def ones_in_x(mode, x, y, directions=None, trace=None):
        out = run(mode, x, y, directions, trace)
        if out.directions.singular:
            return cordic.Output(-1, 0, out.directions, False)
        return out

    monkeypatch.setattr(cordic, "_run", ones_in_x)
    changed = [tone.word for symbol in symbols for tone in symbol_tones(symbol)]
    singular = [word for word in expected if unpack(word)["singular"]]
    differ = [a for a, b in zip(expected, changed) if a != b]
    assert len(singular) == 4 and len(differ) >= len(singular)


def test_two_symbols_case():
    configs, _, words = read_case("two_symbols")
    assert configs == [(5, 0), (14, 2)]
    assert len(words) == 12 * 19
    assert {unpack(word)["r_shift"] for word in words[60:]} == {2}


def test_lanes_cases_fill_slots_10_and_11():
    configs, _, _ = read_case("lanes_12rb")
    assert configs == [(12, 0)] * 3
    configs, _, _ = read_case("lanes_mixed")
    assert [band % 12 for band, _ in configs] == [11, 11, 10]

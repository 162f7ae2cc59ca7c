import numpy as np

from model import channel
from model.qr import factor_rb
from model.stream import (Symbol, processing_order, symbol_beats, symbols_from_beats, expected_words,
                          beat_line, parse_beat, config_line)


def test_processing_order_groups_of_twelve():
    order = list(processing_order(13))
    assert len(order) == 13 * 12
    assert order[:13] == [(rb, 0) for rb in range(12)] + [(0, 1)]
    assert order[12 * 12:] == [(12, k) for k in range(12)]


def test_beats_carry_rows_in_place():
    estimates = channel.band_estimates(31, 2)
    symbol = Symbol(2, 1, estimates)
    beats = symbol_beats(symbol)
    assert len(beats) == 48
    assert [beat.user for beat in beats].count(True) == 1 and beats[0].user
    assert [beat.last for beat in beats].count(True) == 1 and beats[-1].last
    row = estimates[1][0][1]                            # rb 1, tone 0, row 1 is the upper half of beat 2
    entry = (beats[2].data >> (128 + 32 * 3)) & 0xFFFFFFFF
    assert entry & 0xFFFF == row[3][0] & 0xFFFF
    assert entry >> 16 == row[3][1] & 0xFFFF


def test_beats_round_trip():
    symbols = [Symbol(3, 0, channel.band_estimates(32, 3)), Symbol(13, 2, channel.band_estimates(33, 13))]
    beats = [parse_beat(beat_line(beat)) for symbol in symbols for beat in symbol_beats(symbol)]
    rebuilt = symbols_from_beats(beats, [(3, 0), (13, 2)])
    assert [s.estimates for s in rebuilt] == [s.estimates for s in symbols]


def test_expected_words_by_address():
    estimates = channel.band_estimates(34, 2)
    words = expected_words(Symbol(2, 3, estimates))
    assert words[12:] == [tone.word for tone in factor_rb(estimates[1], 3)]


def test_line_formats():
    assert len(beat_line(symbol_beats(Symbol(1, 0, channel.band_estimates(35, 1)))[-1])) == 65
    assert config_line(Symbol(273, 3, channel.band_estimates(36, 273))) == "1113"

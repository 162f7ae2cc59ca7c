from dataclasses import dataclass

from model.qr import TONES, factor_rb

SLOTS = 12                      # RBs in flight, one group
MAX_BAND = 273
ADDRESSES = MAX_BAND * TONES


@dataclass
class Symbol:
    band: int                   # RBs, 1 to 273
    r_shift: int
    estimates: list             # [rb][tone] four rows of four (I, Q) port values

    def __post_init__(self):
        assert 1 <= self.band <= MAX_BAND
        assert 0 <= self.r_shift <= 3
        assert len(self.estimates) == self.band
        assert all(len(tones) == TONES for tones in self.estimates)


@dataclass
class Beat:
    data: int
    user: bool
    last: bool


def processing_order(band):
    """(rb, tone) in stream order: groups of twelve RBs, tone 0 of each RB, then tone 1, and so on."""
    for first in range(0, band, SLOTS):
        group = range(first, min(first + SLOTS, band))
        for k in range(TONES):
            for rb in group:
                yield rb, k


def row_bits(row):
    bits = 0
    for c, (re, im) in enumerate(row):
        bits |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * c)
    return bits


def tone_beats(estimate):
    return [row_bits(estimate[0]) | (row_bits(estimate[1]) << 128),
            row_bits(estimate[2]) | (row_bits(estimate[3]) << 128)]


def symbol_beats(symbol):
    data = []
    for rb, k in processing_order(symbol.band):
        data.extend(tone_beats(symbol.estimates[rb][k]))
    return [Beat(value, index == 0, index == len(data) - 1) for index, value in enumerate(data)]


def symbol_tones(symbol):
    """Model results of every tone of a symbol, indexed by tone address 12 * rb + k."""
    tones = []
    for rb in range(symbol.band):
        tones.extend(factor_rb(symbol.estimates[rb], symbol.r_shift))
    return tones


def expected_words(symbol):
    return [tone.word for tone in symbol_tones(symbol)]


# CASE FILE LINES

def beat_line(beat):
    return f"{(int(beat.last) << 257) | (int(beat.user) << 256) | beat.data:065x}"


def word_line(word):
    return f"{word:064x}"


def config_line(symbol):
    return f"{symbol.band:03x}{symbol.r_shift:01x}"


def parse_beat(line):
    value = int(line, 16)
    return Beat(value & ((1 << 256) - 1), bool((value >> 256) & 1), bool((value >> 257) & 1))


def parse_row(bits):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value

    return [(signed((bits >> (32 * c)) & 0xFFFF), signed((bits >> (32 * c + 16)) & 0xFFFF)) for c in range(4)]


def symbols_from_beats(beats, configs):
    """Rebuild the symbols from a beat list and (band, r_shift) pairs, as the ingest sees them."""
    symbols = []
    position = 0
    for band, r_shift in configs:
        estimates = [[None] * TONES for _ in range(band)]
        for rb, k in processing_order(band):
            low, high = beats[position].data, beats[position + 1].data
            mask = (1 << 128) - 1
            estimates[rb][k] = [parse_row(low & mask), parse_row(low >> 128), parse_row(high & mask), parse_row(high >> 128)]
            position += 2
        symbols.append(Symbol(band, r_shift, estimates))
    assert position == len(beats)
    return symbols

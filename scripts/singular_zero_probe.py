#!/usr/bin/env python3
"""How far each test case shows the zeros of a singular operation.

For every case of scripts/gen_cases.py, the reference model runs once as
specified and once with each singular operation writing all ones (-1) in x
in place of zero, and the script prints how many tones change in their lane
words (the largest change too) and in their packed words.
"""
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "scripts"))

from model import cordic                                    # noqa: E402
from model.qr import factor_fields                          # noqa: E402
from model.stream import symbol_tones                       # noqa: E402
import gen_cases                                            # noqa: E402


def tones(name):
    return [(tone.word, factor_fields(tone.factor)) for symbol in gen_cases.CASES[name]()
            for tone in symbol_tones(symbol)]


def ones_in_x(run):
    def mutated(mode, x, y, directions=None, trace=None):
        out = run(mode, x, y, directions, trace)
        if out.directions.singular:
            return cordic.Output(-1, 0, out.directions, False)
        return out
    return mutated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", action="append", choices=sorted(gen_cases.CASES), help="one case; repeat for more (default: all)")
    names = parser.parse_args().case or list(gen_cases.CASES)
    run = cordic._run
    print("case tones lane_words_changed largest_lsb packed_words_changed")
    for name in names:
        cordic._run = run
        expected = tones(name)
        cordic._run = ones_in_x(run)
        changed = tones(name)
        cordic._run = run
        lane = [max(abs(a - b) for a, b in zip(x[1], y[1])) for x, y in zip(expected, changed)]
        packed = sum(x[0] != y[0] for x, y in zip(expected, changed))
        print(name, len(expected), sum(d > 0 for d in lane), max(lane), packed)


if __name__ == "__main__":
    main()

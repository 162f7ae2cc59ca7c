#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"
SUMMARY_PREFIXES = ("flat netlist:", "parasitics:", "session:")


def run_corner(corner, out, timeout):
    log = out / f"{corner}.log"
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)]
    environment = dict(os.environ, CORNER=corner)
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return corner, False, ["FLAT TIMING FAIL: sta is not installed"]
        except subprocess.TimeoutExpired:
            return corner, False, [f"FLAT TIMING FAIL: {corner} ran past {timeout} s (log {log})"]
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("FLAT TIMING ")]
    passed = result.returncode == 0 and verdicts == ["FLAT TIMING PASS"]
    if not verdicts:
        verdicts = [f"FLAT TIMING FAIL: {corner} stopped without a verdict (exit {result.returncode}, log {log})"]
    figures = [line for line in lines if line.startswith(SUMMARY_PREFIXES) or line.startswith(f"{corner} ")]
    return corner, passed, figures + verdicts


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every lane, one sta session a corner.")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()

    out = Path(os.environ.get("BUILD") or "build") / "flat_timing"
    if not out.is_absolute():
        out = ROOT / out
    out.mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, out, arguments.timeout), arguments.corners))

    failed = []
    for corner, passed, lines in results:
        print(f"== {corner}")
        print("\n".join(lines))
        if not passed:
            failed.append(corner)
    if failed:
        print(f"FLAT TIMING FAIL at {' '.join(failed)} (logs in {out})")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

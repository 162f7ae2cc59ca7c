#!/usr/bin/env python3
import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH_TOP = "mbist_netlist_tb"
BENCH_FILES = [Path("tests/netlist/mbist_access_pkg.sv"), Path("tests/netlist/mbist_access_monitor.sv"),
               Path("tests/netlist/mbist_netlist_tb.sv")]
FAULT_PACKAGE = Path("tb/sqrd_sram_fault_pkg.sv")
MODELS = Path("tb/models")
ICG_MODEL = MODELS / "ICGx1_ASAP7_75t_R.sv"
KIT_MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = ("R", "L", "SL")
TESTS = {"apb": "APB start", "tap": "TAP start", "stuck": "APB start with stuck bits"}

# Physical-only cells carry no logic and are one line each in the flow's netlist.
PHYSICAL_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_[A-Z]+\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1",
            "tri", "logic"}


def fail(message):
    print(f"NETLIST BENCH FAIL {message}")
    sys.exit(1)


def run(command, log_path, timeout, what):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, see {log_path}")
    seconds = time.monotonic() - start
    print(f"netlist: {what} took {seconds:.0f} s")
    if result.returncode != 0:
        print("\n".join(Path(log_path).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{what} exited with {result.returncode}, see {log_path}")
    return seconds


# NETLISTS
# Fill and tap cells are dropped, which leaves a tenth of the top's lines.
# Every other instance must find a model.
def strip_netlist(source, target):
    masters = set()
    modules = set()
    with open(source, errors="replace") as text, open(target, "w") as out:
        for line in text:
            if PHYSICAL_CELL.match(line):
                continue
            match = re.match(r"^\s*module\s+([A-Za-z_][\w$]*)", line)
            if match:
                modules.add(match.group(1))
            else:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
            out.write(line)
    if not modules:
        fail(f"{source}: no module found")
    return modules, masters


# CELL MODELS
# The kit ships RVT models only, so LVT and SLVT copies are made by renaming.
# Its user-defined primitives go into a file of their own, read first,
# because Verilator needs a primitive declared before its first use. The
# clock gates come from tb/models instead of the kit, every drive strength
# from the one model.
def cell_models(build, masters):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    cells = build / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    primitives = []
    bodies = []
    for group in KIT_MODEL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} RVT model in {stdcell}, found {len(found)}")
        text = found[0].read_text(errors="replace")
        primitives += re.findall(r"^primitive\b.*?^endprimitive\b", text, flags=re.S | re.M)
        text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        text = re.sub(r"^module\s+ICGx\w+.*?^endmodule\b", "", text, flags=re.S | re.M)
        bodies.append((group, text))
    if not primitives:
        fail(f"no primitives found in the kit models of {stdcell}")

    paths = [cells / "primitives.v"]
    paths[0].write_text("\n\n".join(primitives) + "\n")
    defined = set()
    for flavor in FLAVORS:
        for group, text in bodies:
            if flavor != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            defined.update(re.findall(r"^module\s+(\w+)", text, flags=re.M))
            path = cells / f"{group}_{flavor}.v"
            path.write_text(text)
            paths.append(path)

    if not ICG_MODEL.is_file():
        fail(f"{ICG_MODEL} not found")
    icg = ICG_MODEL.read_text()
    for master in sorted(masters):
        if master.startswith("ICGx"):
            path = cells / f"{master}.sv"
            path.write_text(icg.replace(ICG_MODEL.stem, master))
            paths.append(path)
            defined.add(master)
    return paths, defined


# VERDICT
# The bench judges its run itself. Its log must also show the run complete
# and, except in the activity run, its results read back.
def verdict(lines, name, results=True):
    failures = [line for line in lines if line.startswith("MBIST NETLIST FAIL")]
    problems = []
    if not any(line.startswith(f"netlist: {name} held the ports") for line in lines):
        problems.append(f"no complete run '{name}' in the log")
    if results and not any(line.startswith(f"netlist: {name} MBIST_FAIL") for line in lines):
        problems.append(f"no results of the run '{name}' in the log")
    if "MBIST NETLIST PASS" not in lines:
        problems.append(f"the bench printed no MBIST NETLIST PASS for '{name}'")
    return failures + problems


# ACTIVITY WINDOW
# Verilator counts a SAIF file's time from zero however late the dump
# starts, and gives the time before the start to T0. The duration and T0 are
# taken back to the run alone. A net that is high at the start also gets
# one toggle too many, which is left as it is.
def trim_saif(path, start_ns):
    trimmed = path.with_suffix(".trimmed")
    duration = None
    start = None
    with open(path) as source, open(trimmed, "w") as out:
        for line in source:
            if start is None:
                match = re.match(r"\s*\(TIMESCALE (\d+)\s*(fs|ps|ns)\)", line)
                if match:
                    unit_ns = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
                    start = round(start_ns / unit_ns)
            elif duration is None:
                match = re.match(r"(\s*)\(DURATION (\d+)\)", line)
                if match:
                    duration = int(match.group(2)) - start
                    line = f"{match.group(1)}(DURATION {duration})\n"
            elif "(T0 " in line:
                line = re.sub(r"\(T0 (\d+)\)", lambda found: f"(T0 {int(found.group(1)) - start})", line, count=1)
            out.write(line)
    if duration is None or duration <= 0:
        fail(f"{path} has no time scale or no duration after {start_ns} ns")
    trimmed.replace(path)
    return duration * unit_ns


# The power check's own reader must take the file. Each macro's access rate
# is the share of the run in which its ce_in pin is high.
def read_back(saif):
    specification = importlib.util.spec_from_file_location("mbist_power", Path("scripts/mbist_power.py"))
    mbist_power = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(mbist_power)
    try:
        activity, length = mbist_power.read_saif(saif, f"{BENCH_TOP}/dut")
    except (mbist_power.CheckError, OSError, ValueError, TypeError) as error:
        return [f"activity: scripts/mbist_power.py cannot read {saif}: {error}"]
    rates = {}
    for name, (_, duty) in activity.items():
        match = re.match(r"(u_factor_store/g_macro\[(\d+)\]|u_history)\S*/u_macro/ce_in$", name)
        if match:
            rates[int(match.group(2)) if match.group(2) else 13] = duty
    print(f"netlist: {len(activity)} nets over {length * 1e9:.1f} ns as scripts/mbist_power.py reads them")
    for macro, rate in sorted(rates.items()):
        print(f"netlist: macro {macro} access rate {rate:.4f}")
    if sorted(rates) != list(range(14)):
        return [f"activity: ce_in of macros {sorted(set(range(14)) - set(rates))} not found in {saif}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Memory BIST simulation of sqrd on its final netlist.")
    parser.add_argument("netlist", type=Path, help="the top's final Verilog netlist")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="final netlist of a hardened block that the top places, once for each block")
    parser.add_argument("--build", type=Path, default=Path("build/checks/netlist_bench"))
    parser.add_argument("--seed", type=int, default=1, help="bench seed and random start state")
    parser.add_argument("--tests", default=",".join(TESTS),
                        help="runs to simulate, each after its own bring-up: " + ", ".join(TESTS))
    parser.add_argument("--saif", type=Path,
                        help="instead of the tests, write the activity of one clean APB-started run here as SAIF")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs and simulations at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool step")
    args = parser.parse_args()

    tests = [test for test in args.tests.split(",") if test]
    unknown = [test for test in tests if test not in TESTS]
    if unknown or not tests:
        fail(f"--tests {args.tests}: expected a list of {', '.join(TESTS)}")
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    for path in [args.netlist, *args.block, FAULT_PACKAGE, *BENCH_FILES]:
        if not path.is_file():
            fail(f"{path} not found")

    # NETLISTS
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    netlists = []
    defined = set()
    masters = set()
    for index, source in enumerate([*args.block, args.netlist]):
        target = build / ("top.v" if source == args.netlist else f"block_{index}.v")
        found, used = strip_netlist(source, target)
        if "sqrd" in found and source != args.netlist:
            fail(f"block {source} defines the top module sqrd")
        defined |= found
        masters |= used
        netlists.append(target)
    if "sqrd" not in defined:
        fail(f"{args.netlist} defines no module sqrd")

    # MODELS
    macro_models = sorted(MODELS.glob("fakeram7_*.sv"))
    models, cells = cell_models(build, masters)
    defined |= cells | {path.stem for path in macro_models}
    missing = sorted(masters - defined)
    if missing:
        hint = " (is the block's netlist given with --block?)" if any(not m.endswith(("_R", "_L", "_SL")) for m in missing) else ""
        fail(f"no model for {len(missing)} masters, first {missing[0]}{hint}")
    print(f"netlist: {len(masters)} masters, all with a model")

    # BUILD
    # The bench's packages come first, then the models and the netlists. A
    # hardened block is verilated as a block of its own, which took the
    # build from 15 to 10 minutes on three jobs. Verilator 5.046 aborts on a
    # SAIF dump across such blocks, so the activity build is flat. It traces
    # the netlists' own nets and the bench's, since the top is inlined into
    # the bench and takes its setting. DFG optimisation is left out, because it
    # took a third of the flat verilation time, more than it saves in one
    # run. The macro models are traced too, for each one's ce_in pin.
    sources = [FAULT_PACKAGE, BENCH_FILES[0], *macro_models, *models, *netlists, *BENCH_FILES[1:]]
    if args.saif:
        folder = build / "obj_activity"
        config = build / "activity.vlt"
        config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "*{path}"\n' for path in sources
                                                          if path not in netlists + macro_models + [BENCH_FILES[2]]))
        options = ["--trace-saif", "-fno-dfg", str(config)]
    else:
        folder = build / "obj"
        blocks = sorted(defined - cells - {"sqrd"} - {path.stem for path in macro_models})
        config = build / "blocks.vlt"
        config.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n' for name in blocks))
        options = ["--hierarchical", str(config)] if blocks else []
    program = folder / BENCH_TOP
    stamp = folder / "options.txt"
    newest = max(path.stat().st_mtime for path in sources)
    if program.exists() and program.stat().st_mtime > newest and stamp.is_file() \
            and stamp.read_text() == config.read_text():
        print("netlist: bench build is up to date")
    else:
        shutil.rmtree(folder, ignore_errors=True)
        command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), *options,
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP,
                   "-Mdir", str(folder), "-o", BENCH_TOP, *map(str, sources)]
        run(command, build / f"{folder.name}.log", args.timeout, "verilator build")
        if not program.exists():
            fail(f"the bench did not build, see {build / f'{folder.name}.log'}")
        stamp.write_text(config.read_text())

    # RUNS
    # Every run starts from a random state in every flip-flop and variable,
    # as from power-up, and the runs go side by side.
    start_state = [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    runs = [(test, [f"+test={test}"]) for test in tests]
    if args.saif:
        args.saif.parent.mkdir(parents=True, exist_ok=True)
        args.saif.unlink(missing_ok=True)
        runs = [("activity", ["+test=apb", f"+saif={args.saif.resolve()}"])]
    pending = list(runs)
    active = {}
    finished = {}
    start = time.monotonic()
    while pending or active:
        while pending and len(active) < max(args.jobs, 1):
            name, plusargs = pending.pop(0)
            log = open(build / f"{name}.log", "w")
            process = subprocess.Popen([str(program), f"+seed={args.seed}", *plusargs, *start_state],
                                       stdout=log, stderr=subprocess.STDOUT)
            active[name] = (process, log, time.monotonic())
        time.sleep(1)
        for name, (process, log, began) in list(active.items()):
            if process.poll() is None and time.monotonic() - began > args.timeout:
                process.kill()
                process.wait()
            if process.poll() is not None:
                log.close()
                finished[name] = (process.returncode, time.monotonic() - began)
                del active[name]
    print(f"netlist: {len(runs)} runs took {time.monotonic() - start:.0f} s")

    # VERDICT
    problems = []
    for name, _ in runs:
        log_path = build / f"{name}.log"
        lines = log_path.read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith("netlist:") or line.startswith("MBIST NETLIST FAIL"):
                print(f"{name}: {line}")
        returncode, seconds = finished[name]
        print(f"netlist: {name} run took {seconds:.0f} s")
        found = verdict(lines, TESTS["apb" if name == "activity" else name], results=name != "activity")
        if seconds > args.timeout:
            found.append(f"{name} run timed out after {args.timeout} s")
        elif returncode != 0:
            found.append(f"{name} run exited with {returncode}")
        problems += [f"{name}: {problem}" for problem in found]

        # ACTIVITY
        if name == "activity" and not found:
            window = [float(line.split()[-2]) for line in lines
                      if re.match(r"netlist: activity (from|to) [\d.]+ ns$", line)]
            if len(window) != 2 or not args.saif.is_file():
                problems.append(f"activity: no SAIF file {args.saif} or no window in {log_path}")
                continue
            duration = trim_saif(args.saif, window[0])
            print(f"netlist: activity of the APB-started run in {args.saif}, {duration / 1e3:.3f} us "
                  f"from {window[0]:.3f} ns, scope {BENCH_TOP}/dut")
            problems += read_back(args.saif)

    if problems:
        for problem in problems:
            if "MBIST NETLIST FAIL" not in problem:
                print(f"NETLIST BENCH FAIL {problem}")
        sys.exit(1)
    print(f"NETLIST BENCH PASS {args.netlist}")


if __name__ == "__main__":
    main()

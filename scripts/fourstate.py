#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

BENCH = Path("tests/fourstate/fourstate_tb.sv")
KIT_MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    print(f"FOURSTATE FAIL {message}")
    sys.exit(1)


# Icarus 13 rejects the initial values of the package's unpacked arrays.
# The copy drops them, which changes nothing because bit and int start at 0.
def fault_package(build):
    source = Path("tb/sqrd_sram_fault_pkg.sv")
    if not source.is_file():
        fail(f"{source} not found")
    copy = build / source.name
    copy.write_text(re.sub(r"\s*=\s*'\{default:[^}]*\};", ";", source.read_text()))
    return copy


def run(command, log_path, timeout, what):
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, see {log_path}")
    print(f"fourstate: {what} took {time.monotonic() - start:.0f} s")
    if result.returncode != 0:
        tail = Path(log_path).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{what} exited with {result.returncode}, see {log_path}")


# The kit ships RVT models only. LVT and SLVT copies are made by renaming.
def kit_cell_models(build):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = []
    for group in KIT_MODEL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} RVT model in {stdcell}, found {len(found)}")
        models.append(found[0])
    models.append(stdcell / "empty.v")          # fill, decap and tap cells
    if not models[-1].is_file():
        fail(f"{models[-1]} not found")
    cells = build / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    renamed = []
    for flavor in ("L", "SL"):
        for model in models:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", model.read_text())
            target = cells / (model.name.replace("_RVT_", f"_{flavor}VT_") if "_RVT_" in model.name
                              else f"{model.stem}_{flavor}{model.suffix}")
            target.write_text(text)
            renamed.append(target)
    return models + renamed


# Icarus 13 cannot read the RTL as written, so Yosys elaborates it into one
# flat Verilog module first, with the models of tb/models as black boxes.
def elaborate_rtl(design, build, timeout):
    stubs = build / "model_stubs.v"
    with open(stubs, "w") as out:
        for model in sorted(Path("tb/models").glob("*.sv")):
            header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", model.read_text(), re.S)
            if not header:
                fail(f"no module header in {model}")
            out.write(f"(* blackbox *)\n{header.group(0)}\nendmodule\n\n")

    elaborated = build / "sqrd_rtl.v"
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -sv {stubs}",
        f"read_slang --top {design['top']} --ignore-assertions " + " ".join(design["files"]),
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "memory_collect",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-l", str(build / "elaborate.log"), str(script)],
        build / "elaborate.out", timeout, "yosys elaboration")
    return elaborated


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of sqrd in Icarus, on the RTL or a netlist.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist; the RTL of design.json without it")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="netlist of a hardened block that the netlist places, once for each block")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--build", type=Path, default=Path("build/checks/fourstate"))
    parser.add_argument("--cycles", type=int, default=3000, help="clk cycles after the last reset release")
    parser.add_argument("--stagger", action="store_true", help="assert all resets at time zero, release each on its own")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool step")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp") + (() if args.netlist else ("yosys",)):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not args.design.is_file():
        fail(f"{args.design} not found")
    design = json.loads(args.design.read_text())

    build = args.build / ("netlist" if args.netlist else "rtl")
    build.mkdir(parents=True, exist_ok=True)
    if args.block and not args.netlist:
        fail("--block needs --netlist")
    for path in [BENCH, Path("tb/sqrd_sram_fault_pkg.sv")] + args.block:
        if not path.is_file():
            fail(f"{path} not found")

    # MACROS
    # A hardened block is simulated from its own netlist and an RTL block from
    # its RTL. Only the remaining macros need a model in tb/models.
    if args.netlist:
        given = set()
        for block in args.block:
            names = defined_modules([block])
            if not names & set(design["macros"]):
                fail(f"block {block} defines none of the macros {', '.join(design['macros'])}")
            given |= names
    else:
        given = defined_modules(Path(source) for source in design["files"])
    macro_models = []
    for name in design["macros"]:
        model = Path(f"tb/models/{name}.sv")
        if name in given:
            continue
        if not model.is_file():
            hint = ", or give its netlist with --block" if args.netlist else ""
            fail(f"{model} not found{hint}")
        macro_models.append(model)

    # SOURCES
    # The bench comes first so that its timescale holds for the files without one.
    sources = [BENCH, fault_package(build)] + macro_models
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"netlist {args.netlist} not found")
        if args.netlist.suffix != ".v":
            fail(f"{args.netlist} is not a Verilog netlist (.v)")
        sources += kit_cell_models(build) + args.block + [args.netlist]
    else:
        sources += [Path("tb/models/ICGx1_ASAP7_75t_R.sv"), elaborate_rtl(design, build, args.timeout)]

    # COMPILE AND RUN
    image = build / "fourstate.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb"] + [str(path) for path in sources],
        build / "compile.log", args.timeout, "iverilog")
    plusargs = [f"+cycles={args.cycles}"] + (["+stagger"] if args.stagger else [])
    log_path = build / ("run_stagger.log" if args.stagger else "run.log")
    run(["vvp", "-n", str(image)] + plusargs, log_path, args.timeout, "vvp")

    # VERDICT
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("fourstate:") or line.startswith("FOURSTATE FAIL"):
            print(line)
    verdicts = [line for line in lines if line.startswith("FOURSTATE")]
    if not verdicts:
        fail(f"the bench printed no verdict, see {log_path}")
    if verdicts[-1] != "FOURSTATE PASS" or any("FAIL" in line for line in verdicts):
        sys.exit(1)
    print(f"FOURSTATE PASS {args.netlist or 'rtl'}")


if __name__ == "__main__":
    main()

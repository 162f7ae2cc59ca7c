#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
KIT_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;.:=#]|\S")


def fail(message):
    print(f"VT FAIL {message}")
    sys.exit(1)


# NETLIST
def netlist_masters(path, top):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    current = None
    statement = []
    for token in tokens:
        if current is None:
            if token == "module":
                current = Counter()
                statement = ["module"]
                continue
            fail(f"{path}: '{token}' outside a module")
        if token == "endmodule" and not statement:
            modules[name] = current
            current = None
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            name = statement[1]
        elif head not in DECLARATIONS:
            if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
                fail(f"{path}: unreadable statement '{' '.join(statement[:8])}'")
            current[head] += 1
        statement = []
    if current is not None or statement:
        fail(f"{path}: the last module has no endmodule")
    if top not in modules:
        fail(f"{path}: no module {top}")

    # Submodules of a hierarchical netlist count once for each instance.
    def flatten(module, depth):
        if depth > 64:
            fail(f"{path}: module hierarchy deeper than 64 levels")
        counts = Counter()
        for master, count in modules[module].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    counts[leaf] += count * leaf_count
            else:
                counts[master] += count
        return counts

    return flatten(top, 0), set()


# DATABASE
def database_masters(path, build):
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    build.mkdir(parents=True, exist_ok=True)
    script = build / "vt_masters.tcl"
    script.write_text("\n".join([
        f"read_db {path}",
        "set counts [dict create]",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  set master [$inst getMaster]",
        "  dict incr counts \"[$master getName] [$master isBlock]\"",
        "}",
        "dict for {key count} $counts { puts \"vt_master $key $count\" }",
        "puts vt_masters_done",
    ]) + "\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out reading {path}")
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "vt_masters_done" not in lines:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"openroad could not read {path}")
    counts = Counter()
    blocks = set()
    for line in lines:
        if line.startswith("vt_master "):
            _, master, is_block, count = line.split()
            counts[master] += int(count)
            if is_block == "1":
                blocks.add(master)
    return counts, blocks


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances among the logic cells of a netlist or database.")
    parser.add_argument("design", type=Path, help="a Verilog netlist or an OpenDB database (.odb)")
    parser.add_argument("--top", default="sqrd")
    parser.add_argument("--config", type=Path, default=Path("design.json"), help="names the macros")
    parser.add_argument("--build", type=Path, default=Path("build/checks/vt"))
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} not found")
    if not args.config.is_file():
        fail(f"{args.config} not found")
    macros = set(json.loads(args.config.read_text())["macros"])
    if args.design.suffix == ".odb":
        counts, blocks = database_masters(args.design, args.build)
    else:
        counts, blocks = netlist_masters(args.design, args.top)

    # CLASSES
    flavors = Counter()
    excluded = Counter()
    for master, count in counts.items():
        match = KIT_CELL.match(master)
        if master in macros or master in blocks:
            excluded["macro"] += count
        elif match and PHYSICAL_ONLY.match(match.group("base")):
            excluded["physical"] += count
        elif match:
            flavors[match.group("flavor")] += count
        else:
            fail(f"{master} is neither a kit cell nor a macro of {args.config}")

    logic = sum(flavors.values())
    if logic == 0:
        fail(f"{args.design} has no logic cells")
    share = 100.0 * flavors["SL"] / logic
    print(f"vt: logic cells {logic}: RVT {flavors['R']}, LVT {flavors['L']}, SLVT {flavors['SL']}; "
          f"not counted: {excluded['physical']} fill, decap and tap, {excluded['macro']} macros")
    print(f"slvt_pct {share:.2f}")
    if share > SLVT_LIMIT_PCT:
        fail(f"SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
    print(f"VT PASS {args.design}")


if __name__ == "__main__":
    main()

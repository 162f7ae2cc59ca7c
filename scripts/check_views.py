#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_views.tcl"

MESSAGE = re.compile(r"^(\[(WARNING|ERROR|CRITICAL)[^\]]*\]|(Warning|Error)\b)")
MARKER = re.compile(r"^VIEWS (READ \S+|DO) (.*)$")
SUMMARY_PREFIXES = ("netlist:", "flat netlist:", "parasitics:", "pins:", "abstract:", "constraints:", "layout:",
                    "session:")

# Warnings that do not matter, each only while a file of the kit is read.
ALLOWED = [
    (re.compile(r"/platforms/asap7/lib/NLDM/"),
     re.compile(r"(STA-|Warning )1212\b.* line \d+, timing group from output port"),
     "the kit's Liberty puts timing groups on output ports"),
]


# The top's SDC holds setup false to its SI pins and to the lanes' scan
# inputs, for the lanes' views. Flat, the lanes' scan inputs are no
# endpoints, and the false path goes to every SI pin, as the modes' own files
# name them.
LANE_SCAN_INPUT = re.compile(r"^g_lane\[\d+\]\.u_lane/scan_in\[\d+\]$")


def scan_false_path(line):
    if not line.startswith("set_false_path -setup ") or "-from" in line or "-through" in line:
        return False
    pins = re.findall(r"\[get_pins \{([^}]*)\}\]", line)
    return (any(LANE_SCAN_INPUT.match(pin) for pin in pins)
            and all(LANE_SCAN_INPUT.match(pin) or pin.endswith("/SI") for pin in pins))


# GDS IN KLAYOUT
# The top's stream must hold one top cell with the routed lanes merged in.
# Only the SRAM masters may be empty, since the kit has no layout for them.
# The layout must lie inside each abstract's outline and reach its edges.
GDS_SCRIPT = """import os
import time

import pya

started = time.time()
path = os.environ["VIEWS_GDS"]
lanes = int(os.environ["VIEWS_LANES"])
sizes = {}
for entry in os.environ["VIEWS_SIZES"].split(";"):
    name, width, height = entry.split()
    sizes[name] = (float(width), float(height))
failures = []

print(f"VIEWS READ gds {path}", flush=True)
layout = pya.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["sqrd"]:
    failures.append(f"sqrd.gds has the top cells {', '.join(tops) or 'none'}, not sqrd alone")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram7_")]
if unexpected:
    failures.append(f"sqrd.gds has {len(unexpected)} empty cells: {', '.join(unexpected[:10])}")

for name, (width, height) in sizes.items():
    cell = layout.cell(name)
    if cell is None:
        failures.append(f"sqrd.gds has no cell {name}")
        continue
    box = cell.dbbox()
    if box.empty():
        failures.append(f"sqrd.gds: {name} has no layout")
        continue
    inside = box.left > -0.001 and box.bottom > -0.001 and box.right < width + 0.001 and box.top < height + 0.001
    reaches = box.left < 1.0 and box.bottom < 1.0 and box.right > width - 1.0 and box.top > height - 1.0
    if not inside or not reaches:
        failures.append(f"sqrd.gds: {name} spans {box}, its abstract 0,0 to {width:.3f},{height:.3f} um")
    print(f"layout: {name} spans {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f})")

top = layout.cell("sqrd")
if top is not None:
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "sqrd_lane")
    if placed != lanes:
        failures.append(f"sqrd.gds places sqrd_lane {placed} times, the netlist {lanes} times")
    print(f"layout: sqrd places sqrd_lane {placed} times, empty cells {', '.join(empty) or 'none'}")

print(f"session: {time.time() - started:.0f} s")
if failures:
    print("CHECK VIEWS FAIL: " + "; ".join(failures))
else:
    print("CHECK VIEWS DONE")
"""


def abstract_size(lef, macro):
    """The SIZE of a macro in a LEF, in um."""
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;",
                      lef.read_text(errors="replace"), re.M | re.S)
    if not found:
        raise ValueError(f"{lef} gives no SIZE for {macro}")
    return f"{macro} {found[1]} {found[2]}"


def lane_count(netlist):
    with netlist.open(errors="replace") as stream:
        return sum(1 for line in stream if re.match(r"^\s*sqrd_lane\s+\S+\s*\(", line))


def logical_lines(text):
    lines = []
    pending = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        lines.append(pending)
    return lines


def port_constraints(sdc, model):
    """The SDC with every port delay at 0 against its clock's ideal edge,
    and for the top's Liberty view only what names ports and clocks."""
    kept = []
    dropped = {}
    for line in logical_lines(sdc.read_text()):
        command = line.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_\w+_delay) -?[0-9.]+(e-?\d+)? ", r"\1 0.0 ", line)
            if "-reference_pin" in line or not re.match(r"^set_\w+_delay 0\.0 -clock \[get_clocks \{\S+\}\]", line):
                raise ValueError(f"{sdc}: cannot read the port delay '{line[:160]}'")
        elif not model and scan_false_path(line):
            line = "set_false_path -setup -to [get_pins -hierarchical */SI]"
        elif model and (command == "current_design"
                        or re.search(r"\[(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins)\b", line)):
            dropped[command] = dropped.get(command, 0) + 1
            continue
        kept.append(line)
    return "\n".join(kept) + "\n", dropped


def declarations(netlist, module):
    """The port declarations of a module from the head of a written netlist."""
    found = []
    with netlist.open(errors="replace") as stream:
        started = False
        for line in stream:
            text = line.strip()
            if text.startswith("module "):
                if started:
                    break
                started = text.split()[1].rstrip("(") == module
                continue
            if not started:
                continue
            match = re.match(r"^(input|output|inout)\s*(\[\d+:\d+\])?\s*(\\?\S+?)\s*;$", text)
            if match:
                found.append(match.groups())
            elif text.startswith(("wire", "endmodule")) or re.match(r"^\S+\s+\S+\s*\(", text):
                break
    if not found:
        raise ValueError(f"{netlist} declares no port of module {module}")
    return found


def port_bits(found):
    lines = []
    for direction, width, name in found:
        name = name.lstrip("\\")
        if not width:
            lines.append(f"{name} {direction}")
            continue
        high, low = map(int, width[1:-1].split(":"))
        step = 1 if high >= low else -1
        lines += [f"{{{name}[{bit}]}} {direction}" for bit in range(low, high + step, step)]
    return "\n".join(lines) + "\n"


def wrapper(found):
    """A module that holds one sqrd, with its ports."""
    names = [name for _, _, name in found]
    lines = ["module sqrd_wrapper (" + ",\n    ".join(names) + ");"]
    lines += [f" {direction} {width + ' ' if width else ''}{name} ;" for direction, width, name in found]
    lines.append(" sqrd u_sqrd (" + ",\n    ".join(f".{name.lstrip(chr(92))}({name} )" for name in names) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_session(name, tool, environment, out, timeout):
    log = out / f"{name}.log"
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", "1", str(SCRIPT)]
    if tool == "klayout":
        command = [tool, "-b", "-r", str(out / "read_gds.py")]
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=dict(os.environ, **environment), stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except FileNotFoundError:
            return name, [f"{tool} is not installed"], []
        except subprocess.TimeoutExpired:
            return name, [f"ran past {timeout} s (log {log})"], []
    return (name, *judge(log, code))


def judge(log, code):
    failures = []
    figures = []
    source = ("", "")
    done = False
    for line in log.read_text(errors="replace").splitlines():
        marker = MARKER.match(line)
        if marker:
            source = marker.groups()
            continue
        if line.startswith("CHECK VIEWS FAIL: "):
            failures.append(line[len("CHECK VIEWS FAIL: "):])
        elif line == "CHECK VIEWS DONE":
            done = True
        elif line.startswith(SUMMARY_PREFIXES):
            figures.append(line)
        elif MESSAGE.match(line):
            kind, path = source
            allowed = kind.startswith("READ") and any(
                file.search(path) and message.search(line) for file, message, _ in ALLOWED)
            if not allowed:
                failures.append(f"{line.strip()} ({'while ' + kind.lower() + ' ' + path if kind else 'at start'})")
    if code != 0 and not failures:
        failures.append(f"exit {code} without a verdict (log {log})")
    elif not done and not failures:
        failures.append(f"stopped without a verdict (log {log})")
    return failures, figures


def read_table(path):
    slacks = {}
    for line in path.read_text().splitlines():
        mode, port, direction, side, slack = line.split("\t")
        slacks[(mode, side, port)] = (direction, None if slack == "untimed" else float(slack))
    return slacks


def compare(out, corner, modes):
    """Lines of the comparison at one corner, and its failures."""
    flat = read_table(out / f"flat_{corner}.tsv")
    model = {}
    for mode in modes:
        model.update(read_table(out / f"model_{corner}_{mode}.tsv"))
    lines = []
    failures = []
    with (out / f"difference_{corner}.tsv").open("w") as listing:
        listing.write("mode\tcheck\tport\tflat_ps\tmodel_ps\tdifference_ps\n")
        for mode in modes:
            for side, check in (("max", "setup"), ("min", "hold")):
                keys = sorted({key[2] for key in flat if key[:2] == (mode, side)}
                              | {key[2] for key in model if key[:2] == (mode, side)})
                differences = []
                missing = []
                extra = []
                for port in keys:
                    flat_slack = flat.get((mode, side, port), (None, None))[1]
                    model_slack = model.get((mode, side, port), (None, None))[1]
                    if flat_slack is not None and model_slack is None:
                        missing.append(port)
                    elif flat_slack is None and model_slack is not None:
                        extra.append(port)
                    elif flat_slack is not None:
                        differences.append((model_slack - flat_slack, port))
                        listing.write(f"{mode}\t{check}\t{port}\t{flat_slack:.1f}\t{model_slack:.1f}\t"
                                      f"{model_slack - flat_slack:.1f}\n")
                if not keys:
                    failures.append(f"{corner} {mode} {check}: no port in either table")
                    continue
                head = f"{corner} {mode} {check}: {len(differences)} ports"
                if differences:
                    high, high_port = max(differences)
                    low, low_port = min(differences)
                    middle = statistics.median(value for value, _ in differences)
                    head += (f", model minus flat from {low:+.1f} ps ({low_port}) to {high:+.1f} ps ({high_port}),"
                             f" median {middle:+.1f} ps")
                if missing:
                    head += f"; {len(missing)} timed flat but not by the view (first: {', '.join(missing[:5])})"
                    failures.append(f"{corner} {mode} {check}: the view times {len(missing)} ports less than flat "
                                    f"timing (first: {', '.join(missing[:5])})")
                if extra:
                    head += f"; {len(extra)} timed by the view but not flat (first: {', '.join(extra[:5])})"
                    failures.append(f"{corner} {mode} {check}: the view times {len(extra)} ports that flat timing "
                                    f"does not (first: {', '.join(extra[:5])})")
                lines.append(head)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and time the top's Liberty views "
                                                 "against both levels timed flat.")
    parser.add_argument("--top", type=Path, required=True, help="the top's hand-off folder")
    parser.add_argument("--lane", type=Path, required=True, help="the lane's hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        choices=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes with Liberty views")
    parser.add_argument("--sdc-modes", nargs="*", default=["mbist"], help="further modes of the top, SDC only")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    top = arguments.top.resolve()
    lane = arguments.lane.resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in [*out.glob("*.tsv"), *out.glob("*.log")]:
        stale.unlink()

    failures = []
    try:
        for mode in arguments.modes:
            text, _ = port_constraints(top / f"sqrd_{mode}.sdc", model=False)
            (out / f"flat_{mode}.sdc").write_text(text)
            text, dropped = port_constraints(top / f"sqrd_{mode}.sdc", model=True)
            (out / f"model_{mode}.sdc").write_text(text)
            print(f"constraints: the view's {mode} SDC leaves out "
                  + (", ".join(f"{count} {command}" for command, count in sorted(dropped.items())) or "nothing")
                  + " on the top's own objects")
        top_ports = declarations(top / "sqrd.v", "sqrd")
        (out / "wrapper.v").write_text(wrapper(top_ports))
        (out / "sqrd_ports.txt").write_text(port_bits(top_ports))
        (out / "sqrd_lane_ports.txt").write_text(port_bits(declarations(lane / "sqrd_lane.v", "sqrd_lane")))
        (out / "read_gds.py").write_text(GDS_SCRIPT)
        layout = {"VIEWS_GDS": str(top / "sqrd.gds"), "VIEWS_LANES": str(lane_count(top / "sqrd.v")),
                  "VIEWS_SIZES": ";".join([abstract_size(top / "sqrd.lef", "sqrd"),
                                           abstract_size(lane / "sqrd_lane.lef", "sqrd_lane")])}
    except (OSError, ValueError) as error:
        print(f"CHECK VIEWS FAIL: {error}")
        return 1

    common = {"VIEWS_TOP": str(top), "VIEWS_LANE": str(lane), "VIEWS_OUT": str(out),
              "VIEWS_CORNERS": " ".join(arguments.corners), "VIEWS_MODES": " ".join(arguments.modes),
              "VIEWS_TOP_SDC_MODES": " ".join(arguments.sdc_modes)}
    sessions = [(f"flat_{corner}", "sta", dict(common, VIEWS_STEP="flat", VIEWS_CORNER=corner))
                for corner in arguments.corners]
    sessions += [("top_gds", "klayout", dict(common, **layout)),
                 ("top_layout", "openroad", dict(common, VIEWS_STEP="top_layout")),
                 ("lane_layout", "openroad", dict(common, VIEWS_STEP="lane_layout")),
                 ("top_sdc", "sta", dict(common, VIEWS_STEP="top_sdc")),
                 ("lane_sdc", "sta", dict(common, VIEWS_STEP="lane_sdc"))]
    sessions += [(f"top_liberty_{mode}", "openroad", dict(common, VIEWS_STEP="top_liberty", VIEWS_MODE=mode))
                 for mode in arguments.modes]
    sessions += [(f"model_{corner}_{mode}", "sta", dict(common, VIEWS_STEP="model", VIEWS_CORNER=corner, VIEWS_MODE=mode))
                 for corner in arguments.corners for mode in arguments.modes]

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda session: run_session(*session, out, arguments.timeout), sessions))

    for name, problems, figures in results:
        print(f"== {name}")
        for line in figures:
            print(line)
        for problem in problems:
            print(f"FAIL: {problem}")
            failures.append(f"{name}: {problem}")

    print("== the top's Liberty views against flat timing, with every port delay at 0")
    for corner in arguments.corners:
        tables = [out / f"flat_{corner}.tsv", *(out / f"model_{corner}_{mode}.tsv" for mode in arguments.modes)]
        if not all(table.exists() for table in tables):
            failures.append(f"{corner}: no slack table to compare")
            continue
        lines, problems = compare(out, corner, arguments.modes)
        print("\n".join(lines))
        failures += problems

    if failures:
        print(f"CHECK VIEWS FAIL: {len(failures)} problems, first: {failures[0]} (logs in {out})")
        return 1
    print("CHECK VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

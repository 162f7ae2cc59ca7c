#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

BENCH = Path("tests/scan/scan_flush_tb.sv")
KIT_MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MAX_CHAINS = 16                  # the bench's pattern has room for 16
TEST_CONTROLS = ("test_mode", "cg_test")
BENCH_PORTS = ("clk", "pclk", "scan_en", "scan_in", "scan_out")

# The TAP stays in reset with tck stopped, and every other input idles at 0.
SHIFT_MODE_INPUTS = {"rst_n": "1'b1", "presetn": "1'b1", "trst_n": "1'b0", "tap_tms": "1'b1"}

SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_GATE = re.compile(r"^AND\d")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
FLIP_FLOP = re.compile(r"module (DFF|SDF)")
FLOP_OUTPUT = re.compile(r"(?m)^(\s*buf )\((QN?), ")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>\S)
""", re.X)


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


# NETLIST
# A structural netlist as the flow or Yosys writes it: declarations, assigns
# of nets and constants, and cell instances with named pins. Any other
# statement stops the check. An instance of a module read from one of the
# netlists is a hardened block, and its chains are traced and simulated
# inside it.

class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.kinds = {}              # name: input, output, wire, supply0 ...
        self.instances = []          # (master, name, {pin bit: net bit})
        self.aliases = []            # (net bit, net bit)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "other":
            raise ValueError(f"unexpected character '{value}'")
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])(\S+)", token)
    if match:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "d":
            value = format(int(digits), "b")
        else:
            size = {"b": 1, "o": 3, "h": 4}[base]
            value = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b")
                            for digit in digits)
    else:
        width = 32
        value = format(int(token), "b")
    return [f"1'b{bit}" for bit in value[-width:].rjust(width, "0")]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise ValueError("unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, end):
        while self.take() != end:
            pass

    def range_pair(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Net bits of an expression, most significant first
    def bits(self, module):
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(module)
                if self.take() == "}":
                    return result
        kind = self.tokens[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise ValueError(f"module {module.name} has parameters")
        self.skip_to(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword is None:
                raise ValueError(f"module {module.name} has no endmodule")
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                if self.peek() in ("wire", "reg", "logic"):
                    self.take()
                span = self.range_pair() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire" or name not in module.kinds:
                        module.kinds[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                self.take()
                left = self.bits(module)
                self.take("=")
                right = self.bits(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.aliases += list(zip(left, right))
            else:
                master = self.take()
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    nets = self.bits(module) if self.peek() != ")" else []
                    self.take(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
        self.take("endmodule")
        return module


def read_modules(path):
    modules = {}
    try:
        parser = Parser(tokenize(path.read_text()))
    except ValueError as error:
        fail(f"{path}: {error}")
    try:
        while parser.peek() is not None:
            module = parser.module()
            modules[module.name] = module
    except ValueError as error:
        context = " ".join(value for _, value in parser.tokens[max(parser.position - 6, 0):parser.position + 2])
        fail(f"{path}: unreadable statement near '{context}': {error}")
    return modules


def read_design(path, top, block_paths=()):
    modules = {}
    origin = {}
    for source in [path, *block_paths]:
        for name, module in read_modules(source).items():
            if name in modules:
                fail(f"{source}: module {name} is also defined in {origin[name]}")
            modules[name] = module
            origin[name] = source
    if top not in modules:
        fail(f"{path}: no module {top}")
    return modules


def read_netlist(path, top):
    return read_design(path, top)[top]


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def chain_count(module):
    if module.kinds.get("scan_in") != "input" or module.kinds.get("scan_out") != "output":
        fail(f"module {module.name} has no scan_in input or no scan_out output")
    count = len(port_bits(module, "scan_in"))
    if len(port_bits(module, "scan_out")) != count:
        fail(f"module {module.name} has {count} scan_in bits but {len(port_bits(module, 'scan_out'))} scan_out bits")
    return count


# CHAINS

class Connectivity:
    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = defaultdict(list)
        self.instances = {}
        for master, name, pins in module.instances:
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                self.loads[self.find(net)].append((name, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master]["module"].kinds.get(pin.split("[")[0]) == "output"
        return is_output(master, pin)

    def drivers(self, net):
        net = self.find(net)
        count = sum(1 for instance, pin in self.loads[net] if self.is_output(self.instances[instance][0], pin))
        constants = sum(1 for left, right in self.module.aliases
                        if right.startswith("1'b") and self.find(left) == net)
        return count + constants + (1 if net.startswith("1'b") else 0)

    def pin_net(self, instance, pin):
        master, pins = self.instances[instance]
        if pin not in pins:
            fail(f"{instance} ({master}) has no connection on {pin}")
        return self.find(pins[pin])

    # Nets, flip-flop scan inputs and block scan_in pins that net reaches
    # through buffers and inverters, and through the output AND gate when
    # asked, with the inversions on the way.
    def reach(self, net, through_gates):
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found.append(("net", net, inversions))
            for instance, pin in self.loads[net]:
                master, pins = self.instances[instance]
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, inversions))
                elif master in self.blocks:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("block", (instance, int(match.group(1))), inversions))
                elif pin == "A" and (PASS_THROUGH.match(master) or INVERTING.match(master)) and "Y" in pins:
                    step = 1 if INVERTING.match(master) else 0
                    pending.append((self.find(pins["Y"]), inversions + step))
                elif through_gates and OUTPUT_GATE.match(master) and "Y" in pins:
                    pending.append((self.find(pins["Y"]), inversions))
        return found


def stage_name(name):
    return name if isinstance(name, str) else f"{name[0]} scan_in[{name[1]}]"


# A chain that enters a block's scan_in[j] pin runs through the block's own
# chain j and leaves by the instance's scan_out[j] pin. Every chain of every
# block instance must be entered exactly once.
def trace_chains(module, blocks=None, label=""):
    blocks = blocks or {}
    connectivity = Connectivity(module, blocks)
    scan_flops = {name for name, (master, _) in connectivity.instances.items() if SCAN_FLOP.match(master)}
    segments = {(name, index) for name, (master, _) in connectivity.instances.items() if master in blocks
                for index in range(len(blocks[master]["chains"]))}
    flops = len(scan_flops) + sum(blocks[master]["flops"] for master, _ in connectivity.instances.values()
                                  if master in blocks)
    chained = {}
    chains = []
    for chain in range(chain_count(module)):
        where = f"{label}chain {chain}"
        members = []
        inversions = 0
        net = connectivity.find(f"scan_in[{chain}]")
        while True:
            stages = [(kind, name, steps) for kind, name, steps in connectivity.reach(net, False)
                      if kind in ("flop", "block")]
            if not stages:
                break
            if len(stages) > 1:
                names = ", ".join(stage_name(name) for _, name, _ in stages[:4])
                fail(f"{where}: net {net} reaches the scan input of {len(stages)} flip-flops or blocks ({names})")
            kind, name, steps = stages[0]
            if name in chained:
                fail(f"{where}: {stage_name(name)} is already in chain {chained[name]}")
            chained[name] = chain
            if kind == "flop":
                members.append(name)
                inversions += steps + 1
                net = connectivity.pin_net(name, "QN")
            else:
                instance, index = name
                segment = blocks[connectivity.instances[instance][0]]["chains"][index]
                members += [f"{instance}/{member}" for member in segment["members"]]
                inversions += steps + segment["invert"]
                net = connectivity.pin_net(instance, f"scan_out[{index}]")
        if not members:
            reached = [found_net for kind, found_net, _ in connectivity.reach(net, False) if kind == "net"]
            unknown = [instance for found_net in reached for instance, pin in connectivity.loads[found_net]
                       if pin.startswith("scan_in[")]
            hint = ""
            if unknown:
                master = connectivity.instances[unknown[0]][0]
                hint = f" (it reaches {unknown[0]}, a {master}: is its netlist given with --block?)"
            fail(f"{where}: scan_in[{chain}] reaches no scan flip-flop{hint}")
        port = connectivity.find(f"scan_out[{chain}]")
        ends = [steps for kind, found_net, steps in connectivity.reach(net, True) if kind == "net" and found_net == port]
        if len(ends) != 1:
            fail(f"{where}: scan_out[{chain}] is not driven from {members[-1]}, the last flip-flop found")
        if connectivity.drivers(port) != 1:
            fail(f"{where}: scan_out[{chain}] has {connectivity.drivers(port)} drivers")
        chains.append({"members": members, "invert": (inversions + ends[0]) % 2})
    unchained = sorted(scan_flops - set(chained))
    if unchained:
        fail(f"{label}{len(unchained)} scan flip-flops are on no chain, first {unchained[0]}")
    unused = sorted(segments - set(chained))
    if unused:
        fail(f"{label}{len(unused)} block chains are on no chain, first {stage_name(unused[0])}")
    return chains, flops


# Blocks are traced before the modules that place them, and each master once.
def trace_design(modules, top):
    traced = {}

    def visit(name, parents):
        if name in traced:
            return
        if name in parents:
            fail(f"module {name} instantiates itself")
        module = modules[name]
        masters = sorted({master for master, _, _ in module.instances if master in modules})
        for master in masters:
            visit(master, parents + [name])
        blocks = {master: traced[master] for master in masters}
        chains, flops = trace_chains(module, blocks, "" if name == top else f"{name} ")
        traced[name] = {"module": module, "chains": chains, "flops": flops, "blocks": blocks}

    visit(top, [])
    return traced


# The report takes its names from the database, which puts a backslash
# before each bracket of a hierarchical name. The netlist has them plain.
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# A chain that runs through a block has no flip-flops of the top's own, so
# the report names only the block pin it leaves by, and the chain must be
# exactly that block's chain.
def compare_report(traced, top, report, pclk_chain):
    chains = traced[top]["chains"]
    placed = {name: master for master, name, _ in traced[top]["module"].instances if master in traced}
    lines = [line.split() for line in report.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["chain", "clock", "length", "first", "last"]:
        fail(f"{report}: the first line is not the column heading 'chain clock length first last'")
    rows = {}
    for fields in lines[1:]:
        through = len(fields) == 4 and fields[2] == "through"
        if not (through or len(fields) == 5 and fields[2].isdigit()) or not fields[0].isdigit():
            fail(f"{report}: unreadable line '{' '.join(fields)}'")
        rows[int(fields[0])] = fields
    if sorted(rows) != list(range(len(chains))):
        fail(f"{report}: chains {sorted(rows)} listed, expected 0 to {len(chains) - 1}")
    for chain, found in enumerate(chains):
        clock = rows[chain][1]
        expected_clock = "pclk" if chain == pclk_chain else "clk"
        members = found["members"]
        if clock != expected_clock:
            fail(f"chain {chain}: the report puts it on {clock}, expected {expected_clock}")
        if rows[chain][2] == "through":
            pin = unescape(rows[chain][3])
            match = re.fullmatch(r"(.+)/scan_out\[(\d+)\]", pin)
            if not match or match.group(1) not in placed \
                    or int(match.group(2)) >= len(traced[placed[match.group(1)]]["chains"]):
                fail(f"chain {chain}: the report runs it through {pin}, which is no block's scan output")
            instance, index = match.group(1), int(match.group(2))
            segment = traced[placed[instance]]["chains"][index]["members"]
            expected = [f"{instance}/{member}" for member in segment]
            if members != expected:
                fail(f"chain {chain}: the report runs it through {pin} alone, {len(expected)} flip-flops "
                     f"from {expected[0]} to {expected[-1]}, the netlist {len(members)} "
                     f"from {members[0]} to {members[-1]}")
            continue
        _, _, length, first, last = rows[chain]
        first, last = unescape(first), unescape(last)
        if (int(length), first, last) != (len(members), members[0], members[-1]):
            fail(f"chain {chain}: the report gives {length} flip-flops from {first} to {last}, "
                 f"the netlist {len(members)} from {members[0]} to {members[-1]}")


# SHIFT CONE
# Only the cells that can reach a scan flip-flop's SI, SE or CLK pin, or a
# scan_out port, take part in a shift. The simulation keeps those and drops
# the rest, which leaves the D pins of the scan flip-flops undriven. SDFH
# ignores D while SE is 1, so a working chain shifts exactly as in the whole
# netlist, and a flip-flop whose SE is not 1 takes an unknown and fails.
# A block instance is always kept, and of its inputs only those that its own
# cone uses are followed back. A block output outside the block's own cone
# is left undriven, so a scan pin fed from one shows as unknown and fails.

SCAN_PINS = ("SI", "SE", "CLK")


def is_output(master, pin):
    return pin.split("[")[0] in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def shift_cone(module, blocks=None):
    connectivity = Connectivity(module, blocks)
    blocks = connectivity.blocks
    drivers = defaultdict(list)
    for name, (master, pins) in connectivity.instances.items():
        for pin, net in pins.items():
            if connectivity.is_output(master, pin):
                drivers[connectivity.find(net)].append(name)

    def followed(master, pins):
        if master in blocks:
            return [net for pin, net in pins.items() if pin in blocks[master]["inputs"]]
        return [net for pin, net in pins.items() if not connectivity.is_output(master, pin)]

    pending = port_bits(module, "scan_out")
    kept = set()
    for name, (master, pins) in connectivity.instances.items():
        if SCAN_FLOP.match(master):
            pending += [pins[pin] for pin in SCAN_PINS if pin in pins]
            kept.add(name)
        elif master in blocks:
            pending += followed(master, pins)
            kept.add(name)
    seen = set()
    while pending:
        net = connectivity.find(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        for name in drivers[net]:
            if name in kept:
                continue
            kept.add(name)
            pending += followed(*connectivity.instances[name])
    inputs = {bit for name, kind in module.kinds.items() if kind == "input"
              for bit in port_bits(module, name) if connectivity.find(bit) in seen}
    return kept, inputs


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def net_text(module, net):
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        return f"{identifier(match.group(1))}[{match.group(2)}]"
    return identifier(net)


# A bus output with bits left open needs a wire on each of them, because a
# constant is no target for an output port.
def connection_text(module, pins, outputs, open_wires):
    buses = defaultdict(dict)
    for pin, net in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = net
        else:
            buses[pin] = None
    parts = []
    for pin, bits in buses.items():
        if bits is None:
            parts.append(f".{pin}({net_text(module, pins[pin])})")
            continue
        nets = []
        for index in range(max(bits), -1, -1):
            if index in bits:
                nets.append(net_text(module, bits[index]))
            elif pin in outputs:
                open_wires.append(f"scan_open_{len(open_wires)}")
                nets.append(open_wires[-1])
            else:
                nets.append("1'bz")
        parts.append(f".{pin}({{{', '.join(nets)}}})")
    return ", ".join(parts)


def cone_text(module, kept, blocks=None):
    blocks = blocks or {}
    instances = [(master, name, pins) for master, name, pins in module.instances if name in kept]
    used = {net for _, _, pins in instances for net in pins.values()}
    used |= {net for pair in module.aliases for net in pair}
    used_bases = {re.sub(r"\[\d+\]$", "", net) for net in used}
    ports = [name for name, kind in module.kinds.items() if kind in ("input", "output", "inout")]
    lines = [f"module {module.name} ({', '.join(identifier(name) for name in ports)});"]

    # DECLARATIONS
    declared = set()
    for name, kind in module.kinds.items():
        if name in ports or name in used or name in used_bases:
            kind = "wire" if kind in ("reg", "tri") else kind
            span = f" [{module.ranges[name][0]}:{module.ranges[name][1]}]" if name in module.ranges else ""
            lines.append(f"  {kind}{span} {identifier(name)};")
            declared.add(name)
    for net in sorted(used - declared):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if not net.startswith("1'b") and not (match and match.group(1) in module.ranges):
            lines.append(f"  wire {identifier(net)};")

    # CONNECTIONS
    open_wires = []
    for left, right in module.aliases:
        lines.append(f"  assign {net_text(module, left)} = {net_text(module, right)};")
    for master, name, pins in instances:
        outputs = set()
        if master in blocks:
            outputs = {port for port, kind in blocks[master]["module"].kinds.items() if kind == "output"}
        lines.append(f"  {master} {identifier(name)} ({connection_text(module, pins, outputs, open_wires)});")
    lines[1:1] = [f"  wire {wire};" for wire in open_wires]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Each block is written once, ahead of the modules that place it.
def write_design(traced, path, whole):
    texts = []
    for name, entry in traced.items():
        module = entry["module"]
        if whole:
            kept = {instance for _, instance, _ in module.instances}
        else:
            kept, entry["inputs"] = shift_cone(module, entry["blocks"])
            print(f"scan: simulating the shift cone of {name}, {len(kept)} of {len(module.instances)} cells")
        texts.append(cone_text(module, kept, entry["blocks"]))
    path.write_text("".join(texts))


# HARNESS
# The bench drives a fixed set of signals, and the harness joins them to the
# design's ports of the same name. The test control is held at 1 like
# scan_en, and every other input takes its shift-mode value.
def write_harness(module, chains, test_control, path):
    connections = []
    for name, kind in module.kinds.items():
        if kind not in ("input", "output", "inout"):
            continue
        if name in BENCH_PORTS:
            connections.append(f".{name}({name})")
        elif name == test_control:
            connections.append(f".{name}(test_control)")
        elif kind == "input":
            value = SHIFT_MODE_INPUTS.get(name, "'0")
            connections.append(f".{identifier(name)}({value})")
        else:
            connections.append(f".{identifier(name)}()")
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic pclk,",
        "  input  logic scan_en,",
        "  input  logic test_control,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output wire  [{chains - 1}:0] scan_out",
        ");",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


# SIMULATION

# Every cell switches in zero time, so a flip-flop whose clock passes more
# buffers than its predecessor's (the tree's alignment chains) would take the
# predecessor's new output on the same edge. The copies therefore delay each
# flip-flop's output by 10 ps, which lets the whole clock tree settle first.
# Hold in shift is left to static timing.
def delayed_flip_flops(text):
    modules = re.split(r"(?m)^(?=module )", text)
    delayed = [FLOP_OUTPUT.sub(r"\1#0.01 (\2, ", module) if FLIP_FLOP.match(module) else module
               for module in modules]
    changed = sum(before != after for before, after in zip(modules, delayed))
    flip_flops = sum(1 for module in modules if FLIP_FLOP.match(module))
    if flip_flops == 0 or changed != flip_flops:
        fail(f"the kit's sequential models have {flip_flops} flip-flops, {changed} of them with an output to delay")
    return "".join(delayed)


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
    sources = []
    for model in models:
        text = model.read_text()
        if "_SEQ_" in model.name:
            text = delayed_flip_flops(text)
            sources.append(cells / model.name)
            sources[-1].write_text(text)
        else:
            sources.append(model)
        for flavor in ("L", "SL"):
            target = cells / (model.name.replace("_RVT_", f"_{flavor}VT_") if "_RVT_" in model.name
                              else f"{model.stem}_{flavor}{model.suffix}")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            sources.append(target)
    return sources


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
    print(f"scan: {what} took {time.monotonic() - start:.0f} s")
    if result.returncode != 0:
        print("\n".join(Path(log_path).read_text(errors="replace").splitlines()[-15:]))
        fail(f"{what} exited with {result.returncode}, see {log_path}")


def netlist_from_database(database, build, timeout, name):
    if shutil.which("openroad") is None:
        fail("openroad is not on PATH")
    netlist = build / f"{name}.v"
    script = build / f"write_{name}.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], build / f"write_{name}.log", timeout, "openroad")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    parser.add_argument("netlist", type=Path, help="the stitched design as a Verilog netlist or an OpenDB database")
    parser.add_argument("--report", type=Path, help="the flow's chain report (chain clock length first last)")
    parser.add_argument("--top", default="sqrd")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="netlist or database of a hardened block that the design places, once for each block")
    parser.add_argument("--pclk-chain", default="auto",
                        help="the chain on pclk, or none (auto: the last chain when the design has a pclk input)")
    parser.add_argument("--test-control",
                        help="the input held at 1 with scan_en (default: test_mode, or else cg_test)")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--pattern-bits", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool step")
    parser.add_argument("--whole-netlist", action="store_true",
                        help="simulate every cell, not only the shift cone (three times slower)")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in [args.netlist, BENCH, *args.block] + ([args.report] if args.report else []):
        if not path.is_file():
            fail(f"{path} not found")

    # READ
    build = args.build
    build.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if netlist.suffix == ".odb":
        netlist = netlist_from_database(netlist, build, args.timeout, netlist.stem)
    blocks = [netlist_from_database(block, build, args.timeout, f"block_{index}") if block.suffix == ".odb" else block
              for index, block in enumerate(args.block)]
    modules = read_design(netlist, args.top, blocks)
    module = modules[args.top]
    chains_wanted = chain_count(module)
    if chains_wanted > MAX_CHAINS:
        fail(f"{args.top} has {chains_wanted} chains, the bench shifts at most {MAX_CHAINS}")
    inputs = {name for name, kind in module.kinds.items() if kind == "input"}
    if "clk" not in inputs:
        fail(f"{args.top} has no clk input")
    if args.pclk_chain == "auto":
        pclk_chain = chains_wanted - 1 if "pclk" in inputs else -1
    elif args.pclk_chain == "none":
        pclk_chain = -1
    elif args.pclk_chain.isdigit() and int(args.pclk_chain) < chains_wanted:
        pclk_chain = int(args.pclk_chain)
    else:
        fail(f"--pclk-chain {args.pclk_chain}: expected auto, none or a chain from 0 to {chains_wanted - 1}")
    if pclk_chain >= 0 and "pclk" not in inputs:
        fail(f"{args.top} has no pclk input for chain {pclk_chain}")
    test_control = args.test_control or next((name for name in TEST_CONTROLS if name in inputs), None)
    if test_control not in inputs:
        fail(f"{args.top} has no test control input {test_control or ' or '.join(TEST_CONTROLS)}")

    # TRACE
    traced = trace_design(modules, args.top)
    chains = traced[args.top]["chains"]
    flops = traced[args.top]["flops"]
    if args.report:
        compare_report(traced, args.top, args.report, pclk_chain)
    for name, entry in traced.items():
        if name != args.top:
            print(f"scan: block {name} has {len(entry['chains'])} chains and {entry['flops']} scan flip-flops")
    for chain, found in enumerate(chains):
        print(f"scan: chain {chain} length {len(found['members'])} "
              f"{'inverting' if found['invert'] else 'non-inverting'} "
              f"from {found['members'][0]} to {found['members'][-1]}")
    print(f"scan: {flops} scan flip-flops, all on a chain, {test_control} and scan_en held at 1, "
          f"{'chain ' + str(pclk_chain) if pclk_chain >= 0 else 'no chain'} on pclk")

    # SIMULATE
    # A netlist may connect a block's bus pins bit by bit (.\scan_in[0] (net)),
    # which Icarus cannot join to the block's bus ports, so a design with
    # blocks is written out again even when every cell is simulated.
    simulated = netlist
    if not args.whole_netlist or len(traced) > 1:
        simulated = build / ("whole_netlist.v" if args.whole_netlist else "shift_cone.v")
        write_design(traced, simulated, args.whole_netlist)
    harness = build / "scan_dut.sv"
    write_harness(module, chains_wanted, test_control, harness)
    del modules, module, traced
    macro_models = sorted(Path("tb/models").glob("fakeram7_*.sv"))
    sources = [BENCH, harness, fault_package(build)] + macro_models + kit_cell_models(build) + [simulated]
    image = build / "scan_flush.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", f"-Pscan_flush_tb.CHAINS={chains_wanted}"]
        + [str(path) for path in sources], build / "compile.log", args.timeout, "iverilog")
    plusargs = [f"+pattern_bits={args.pattern_bits}", f"+pclk_chain={pclk_chain}"]
    for chain, found in enumerate(chains):
        plusargs += [f"+length{chain}={len(found['members'])}", f"+invert{chain}={found['invert']}"]
    log_path = build / "run.log"
    run(["vvp", "-n", str(image)] + plusargs, log_path, args.timeout, "vvp")

    # VERDICT
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("SCAN FAIL") or line.startswith("scan:"):
            print(line)
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if not verdicts:
        fail(f"the bench printed no verdict, see {log_path}")
    if verdicts[-1] != "SCAN PASS" or any(line.startswith("SCAN FAIL") for line in verdicts):
        sys.exit(1)
    print(f"SCAN PASS {args.netlist}")


if __name__ == "__main__":
    main()

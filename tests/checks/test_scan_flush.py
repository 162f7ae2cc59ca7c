import importlib.util
import re

import pytest

from conftest import ROOT, path_setting, run_script

BUILD = path_setting("CHECKS_BUILD", "build/checks/tests")
HIERARCHY = ROOT / "tests/cases/scan_hierarchy"
TOY_TOP = HIERARCHY / "top.v"
TOY_BLOCK = HIERARCHY / "block.v"
TOY_REPORT = HIERARCHY / "scan_chains.txt"
LANE_NETLIST = path_setting("SCAN_LANE_NETLIST", "build/sqrd_lane/6_final.v")

# The chains that each broken copy spoils, and the pclk chain. The top's
# chains 0 to 11 run through the lanes, so its own flip-flops are on 12 to 15.
DESIGNS = {
    "top": {
        "netlist": path_setting("SCAN_NETLIST", "build/sqrd/6_final.v"),
        "report": path_setting("SCAN_REPORT", "build/sqrd/scan_chains.txt"),
        "top": "sqrd",
        "blocks": [LANE_NETLIST],
        "cut": 13,
        "exchanged": (12, 13),
        "scan_enable": 14,
        "report_chain": 7,
        "pclk_chain": 15,
    },
    "lane": {
        "netlist": LANE_NETLIST,
        "report": path_setting("SCAN_LANE_REPORT", "build/sqrd_lane/scan_chains.txt"),
        "top": "sqrd_lane",
        "blocks": [],
        "cut": 1,
        "exchanged": (0, 1),
        "scan_enable": 2,
        "report_chain": 2,
        "pclk_chain": None,
    },
}

specification = importlib.util.spec_from_file_location("scan_flush", ROOT / "scripts/scan_flush.py")
scan_flush = importlib.util.module_from_spec(specification)
specification.loader.exec_module(scan_flush)


# CHECKS_BUILD moves the broken copies of the netlist, about 100 MB each,
# out of the default folder.
@pytest.fixture
def build(request):
    folder = BUILD / re.sub(r"[^\w.-]", "_", request.node.name)
    folder.mkdir(parents=True, exist_ok=True)
    return folder


@pytest.fixture(scope="module", params=sorted(DESIGNS))
def design(request):
    settings = dict(DESIGNS[request.param])
    netlist = settings["netlist"]
    for path in [netlist, *settings["blocks"]]:
        assert path.is_file(), f"{path} is missing: run the flow through scan stitching first"
    modules = scan_flush.read_design(netlist, settings["top"], settings["blocks"])
    settings["chains"] = scan_flush.trace_design(modules, settings["top"])[settings["top"]]["chains"]
    settings["options"] = [option for block in settings["blocks"] for option in ("--block", block)]
    return settings


def instance_span(text, name):
    match = re.search(r"[ \t]\\?" + re.escape(name) + r"\s*\(", text)
    assert match, f"{name} not found"
    return match.start(), text.index(";", match.end())


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    # An escaped net name starts with a backslash, which re.sub would read as
    # a group reference, and ends only at white space.
    pattern = r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)"
    statement, count = re.subn(pattern, lambda _: f".{pin}({net} )", text[start:end], count=1)
    assert count == 1, f"{name} has no {pin} connection"
    return text[:start] + statement + text[end:]


def si_net(text, name):
    start, end = instance_span(text, name)
    return re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[start:end]).group(1)


def scan(netlist, build, top, *extra):
    return run_script("scan_flush.py", netlist, "--top", top, "--build", build / "run", *extra)


# FINAL NETLISTS
# The top with the hardened lane as its block, and the lane on its own

def test_netlist_passes(build, design):
    extra = ["--report", design["report"]] if design["report"].is_file() else []
    result = scan(design["netlist"], build, design["top"], *design["options"], *extra)
    assert result.returncode == 0, result.stdout[-3000:]
    assert "SCAN PASS" in result.stdout


def test_cut_chain_fails(build, design):
    chain = design["cut"]
    members = design["chains"][chain]["members"]
    broken = build / "cut.v"
    broken.write_text(reconnect(design["netlist"].read_text(), members[len(members) // 2], "SI", "1'b0"))
    result = scan(broken, build, design["top"], *design["options"])
    assert result.returncode == 1
    assert f"SCAN FAIL chain {chain}:" in result.stdout


def test_exchanged_links_fail(build, design):
    # The second flip-flops of two chains trade scan inputs, so each chain
    # continues into the other one.
    text = design["netlist"].read_text()
    first_chain, second_chain = design["exchanged"]
    first = design["chains"][first_chain]["members"][1]
    second = design["chains"][second_chain]["members"][1]
    first_net = si_net(text, first)
    second_net = si_net(text, second)
    text = reconnect(reconnect(text, first, "SI", second_net), second, "SI", first_net)
    broken = build / "exchanged.v"
    broken.write_text(text)
    result = scan(broken, build, design["top"], *design["options"])
    assert result.returncode == 1
    assert f"SCAN FAIL chain {first_chain}: scan_out[{first_chain}] is not driven" in result.stdout, \
        result.stdout[-3000:]


def test_scan_enable_tied_low_fails_in_simulation(build, design):
    # The chain stays whole, so only the simulation can find this flip-flop,
    # which captures its functional input instead of shifting.
    chain = design["scan_enable"]
    members = design["chains"][chain]["members"]
    broken = build / "scan_enable.v"
    broken.write_text(reconnect(design["netlist"].read_text(), members[len(members) // 2], "SE", "1'b0"))
    result = scan(broken, build, design["top"], *design["options"])
    assert result.returncode == 1
    assert f"SCAN FAIL chain {chain}: after shift" in result.stdout


def test_wrong_report_fails(build, design):
    lines = ["chain clock length first last"]
    for chain, traced in enumerate(design["chains"]):
        length = len(traced["members"]) + (1 if chain == design["report_chain"] else 0)
        clock = "pclk" if chain == design["pclk_chain"] else "clk"
        lines.append(f"{chain} {clock} {length} {traced['members'][0]} {traced['members'][-1]}")
    report = build / "scan_chains.txt"
    report.write_text("\n".join(lines) + "\n")
    result = scan(design["netlist"], build, design["top"], *design["options"], "--report", report)
    assert result.returncode == 1
    assert f"chain {design['report_chain']}: the report gives" in result.stdout


# HARDENED BLOCKS
# A toy top places two instances of a toy block of three chains. Its chains
# 0 to 5 run through the blocks, chain 5 going on into a flip-flop of the
# top, and chain 6 runs on pclk through the top's own flip-flops.

TOY_LENGTHS = [3, 2, 3, 3, 2, 4, 2]
TOY_INVERTING = [1, 1, 1, 1, 1, 0, 0]


def toy_scan(top, build, *extra, block=TOY_BLOCK):
    return scan(top, build, "scan_toy_top", "--block", block, *extra)


def test_hierarchy_traces_through_blocks():
    modules = scan_flush.read_design(TOY_TOP, "scan_toy_top", [TOY_BLOCK])
    traced = scan_flush.trace_design(modules, "scan_toy_top")
    chains = traced["scan_toy_top"]["chains"]
    assert [len(chain["members"]) for chain in chains] == TOY_LENGTHS
    assert [chain["invert"] for chain in chains] == TOY_INVERTING
    assert chains[3]["members"][0] == "g_block[1].u_block/u_regs/value[0]$_DFF_P_"
    assert chains[5]["members"][-2:] == ["g_block[1].u_block/tag_reg_2", "local_reg_2"]
    assert traced["scan_toy_top"]["flops"] == 19


@pytest.mark.parametrize("mode", ["cone", "whole"])
def test_hierarchy_passes(build, mode):
    extra = ["--whole-netlist"] if mode == "whole" else []
    result = toy_scan(TOY_TOP, build, *extra)
    assert result.returncode == 0, result.stdout[-3000:]
    for chain, length in enumerate(TOY_LENGTHS):
        assert f"scan: chain {chain} shifted 64 bits through {length} flip-flops, 0 mismatches" in result.stdout
    assert "chain 6 on pclk" in result.stdout
    assert "SCAN PASS" in result.stdout


def test_block_alone_passes(build):
    result = scan(TOY_BLOCK, build, "scan_toy_block")
    assert result.returncode == 0, result.stdout[-3000:]
    assert "cg_test and scan_en held at 1, no chain on pclk" in result.stdout
    assert "SCAN PASS" in result.stdout


def test_missing_block_netlist_fails(build):
    result = scan(TOY_TOP, build, "scan_toy_top")
    assert result.returncode == 1
    assert "SCAN FAIL chain 0: scan_in[0] reaches no scan flip-flop (it reaches g_block[0].u_block" in result.stdout


def test_cut_chain_in_block_fails(build):
    broken = build / "block.v"
    broken.write_text(reconnect(TOY_BLOCK.read_text(), "tag_reg_1", "SI", "1'b0"))
    result = toy_scan(TOY_TOP, build, block=broken)
    assert result.returncode == 1
    assert "SCAN FAIL scan_toy_block chain 2: scan_out[2] is not driven" in result.stdout, result.stdout[-3000:]


def test_block_chain_entered_twice_fails(build):
    # The second block's chain 0 takes the first block's scan input, so two
    # block chains hang on one net and the second block's chain 0 is on none.
    broken = build / "top.v"
    broken.write_text(TOY_TOP.read_text().replace(
        "{scan_in_buffered_5, scan_in_buffered_4, scan_in_buffered_3}",
        "{scan_in_buffered_5, scan_in_buffered_4, scan_in_buffered_0}"))
    result = toy_scan(broken, build)
    assert result.returncode == 1
    assert "SCAN FAIL chain 0: net scan_in[0] reaches the scan input of 2 flip-flops or blocks" in result.stdout, \
        result.stdout[-3000:]


def test_block_scan_enable_low_fails_in_simulation(build):
    broken = build / "top.v"
    broken.write_text(reconnect(TOY_TOP.read_text(), "g_block[1].u_block", "scan_en", "1'b0"))
    result = toy_scan(broken, build)
    assert result.returncode == 1
    for chain in (3, 4, 5):
        assert f"SCAN FAIL chain {chain}: after shift" in result.stdout, result.stdout[-3000:]
    assert "SCAN FAIL chain 0:" not in result.stdout


def test_block_output_ungated_fails_in_simulation(build):
    # The trace passes through an output gate whatever holds its other input,
    # so only the simulation sees this chain stuck at 0.
    broken = build / "top.v"
    broken.write_text(reconnect(TOY_TOP.read_text(), "scan_out_gate_1", "B", "1'b0"))
    result = toy_scan(broken, build)
    assert result.returncode == 1
    assert "SCAN FAIL chain 1: after shift" in result.stdout, result.stdout[-3000:]


# The flow reports a chain that runs through a block by the block pin alone.
def test_hierarchy_report_passes(build):
    result = toy_scan(TOY_TOP, build, "--report", TOY_REPORT)
    assert result.returncode == 0, result.stdout[-3000:]
    assert "SCAN PASS" in result.stdout


@pytest.mark.parametrize("line, message", [
    ("5 clk through g_block\\[1\\].u_block/scan_out[2]",
     "SCAN FAIL chain 5: the report runs it through g_block[1].u_block/scan_out[2] alone, 3 flip-flops from "
     "g_block[1].u_block/tag_reg_0 to g_block[1].u_block/tag_reg_2, the netlist 4 "
     "from g_block[1].u_block/tag_reg_0 to local_reg_2"),
    ("3 clk through g_block\\[0\\].u_block/scan_out[0]",
     "SCAN FAIL chain 3: the report runs it through g_block[0].u_block/scan_out[0] alone"),
    ("3 clk through g_block\\[2\\].u_block/scan_out[0]",
     "SCAN FAIL chain 3: the report runs it through g_block[2].u_block/scan_out[0], which is no block's scan output"),
    ("3 clk through g_block\\[1\\].u_block/scan_out[3]",
     "SCAN FAIL chain 3: the report runs it through g_block[1].u_block/scan_out[3], which is no block's scan output"),
    ("3 clk through", "scan_chains.txt: unreadable line '3 clk through'"),
])
def test_wrong_through_line_fails(build, line, message):
    lines = TOY_REPORT.read_text().splitlines()
    chain = int(line.split()[0])
    lines[chain + 1] = line
    report = build / "scan_chains.txt"
    report.write_text("\n".join(lines) + "\n")
    result = toy_scan(TOY_TOP, build, "--report", report)
    assert result.returncode == 1
    assert message in result.stdout, result.stdout[-3000:]


# The flip-flop models switch after 10 ps, so a chain whose next flip-flop
# is clocked six buffers later still shifts one bit an edge (run 52's chain
# 14 failed in zero-delay simulation), while a clock held off still fails.
ALIGNED = ROOT / "tests/cases/scan_aligned_clock"


def test_aligned_clock_passes(build):
    result = scan(ALIGNED / "aligned.v", build, "sqrd")
    assert result.returncode == 0, result.stdout[-3000:]
    assert "scan: chain 0 shifted 64 bits through 2 flip-flops, 0 mismatches" in result.stdout
    assert "SCAN PASS" in result.stdout


def test_held_clock_fails(build):
    result = scan(ALIGNED / "held.v", build, "sqrd")
    assert result.returncode == 1
    assert "SCAN FAIL" in result.stdout

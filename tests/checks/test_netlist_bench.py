import re

import pytest

from conftest import ROOT, path_setting, run_script

BUILD = path_setting("CHECKS_BUILD", "build/checks/tests")
NETLIST = path_setting("NETLIST_BENCH_NETLIST", "build/sqrd/6_final.v")
LANE_NETLIST = path_setting("NETLIST_BENCH_LANE_NETLIST", "build/sqrd_lane/6_final.v")
NO_BIST = ROOT / "tests/cases/netlist_no_bist/sqrd.v"
FAIL_FLAG_STUCK = ROOT / "tests/cases/netlist_fail_flag_stuck/edit.txt"


@pytest.fixture
def build(request):
    folder = BUILD / re.sub(r"[^\w.-]", "_", request.node.name)
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def bench(netlist, build, *extra):
    return run_script("netlist_bench.py", netlist, "--build", build / "run", *extra)


# SMALL CASES
# A top with the block's ports and no logic behind them: the bench builds
# and runs in seconds, and must see no memory BIST at all.

def test_missing_bist_fails(build):
    result = bench(NO_BIST, build, "--tests", "apb")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "MBIST NETLIST FAIL" in result.stdout
    assert "0 macro models found, expected 14" in result.stdout, result.stdout[-3000:]
    assert "APB start: no memory BIST run seen within 4000 cycles" in result.stdout, result.stdout[-3000:]
    assert "NETLIST BENCH FAIL apb: no complete run 'APB start' in the log" in result.stdout, result.stdout[-3000:]
    assert "NETLIST BENCH PASS" not in result.stdout


def test_cell_without_model_fails(build):
    netlist = build / "sqrd.v"
    netlist.write_text(NO_BIST.read_text().replace("BUFx2_ASAP7_75t_R ready_buffer", "BUFx9_ASAP7_75t_R ready_buffer"))
    result = bench(netlist, build)
    assert result.returncode == 1, result.stdout[-3000:]
    assert "NETLIST BENCH FAIL no model for 1 masters, first BUFx9_ASAP7_75t_R" in result.stdout, result.stdout[-3000:]


def test_unreadable_netlist_fails(build):
    netlist = build / "sqrd.v"
    netlist.write_text(NO_BIST.read_text().replace(" wire zero;\n", " wire zero\n"))
    result = bench(netlist, build)
    assert result.returncode == 1, result.stdout[-3000:]
    assert "NETLIST BENCH FAIL verilator build exited with 1" in result.stdout, result.stdout[-3000:]


def test_missing_block_fails(build):
    result = bench(NO_BIST, build, "--block", build / "sqrd_lane.v")
    assert result.returncode == 1, result.stdout[-3000:]
    assert f"NETLIST BENCH FAIL {build / 'sqrd_lane.v'} not found" in result.stdout, result.stdout[-3000:]


# FINAL NETLISTS
# The top with the four lanes resolved to the lane's netlist, about 12
# minutes a check on three jobs, most of it the build.

def reconnect(text, name, pin, net):
    match = re.search(r"[ \t]\\?" + re.escape(name) + r"\s*\(", text)
    assert match, f"{name} not found"
    end = text.index(";", match.end())
    pattern = r"\." + re.escape(pin) + r"\(\s*[^()]*?\s*\)"
    statement, count = re.subn(pattern, lambda _: f".{pin}({net})", text[match.start():end], count=1)
    assert count == 1, f"{name} has no {pin} connection"
    return text[:match.start()] + statement + text[end:]


def test_final_netlist_passes(build):
    for path in (NETLIST, LANE_NETLIST):
        assert path.is_file(), f"{path} is missing: run the flow first"
    result = bench(NETLIST, build, "--block", LANE_NETLIST, "--jobs", "3")
    assert result.returncode == 0, result.stdout[-3000:]
    assert "NETLIST BENCH PASS" in result.stdout


# The history macro's bit of the result register is tied low, so its stuck
# bit is found by the wrapper but never reaches MBIST_FAIL.
def test_fail_flag_stuck_fails(build):
    for path in (NETLIST, LANE_NETLIST):
        assert path.is_file(), f"{path} is missing: run the flow first"
    text = NETLIST.read_text()
    for line in FAIL_FLAG_STUCK.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, pin, net = line.split()
            text = reconnect(text, name, pin, net)
    broken = build / "sqrd.v"
    broken.write_text(text)
    result = bench(broken, build, "--block", LANE_NETLIST, "--jobs", "3")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "APB start with stuck bits: MBIST_FAIL (0x01c under 0xffffffff): got 0x" in result.stdout, \
        result.stdout[-3000:]
    assert "APB start: MBIST_FAIL" not in result.stdout

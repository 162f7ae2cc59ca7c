import json
import re
import shutil
import subprocess

import pytest

from conftest import ROOT, path_setting, run_script

DESIGN = path_setting("FOURSTATE_DESIGN", "design.json")
NETLIST = path_setting("FOURSTATE_NETLIST", "build/sqrd/6_final.v")
LANE_NETLIST = path_setting("FOURSTATE_LANE_NETLIST", "build/sqrd_lane/6_final.v")
BUILD = path_setting("CHECKS_BUILD", "build/checks/tests")
PATCH = ROOT / "tests/cases/fourstate_request_unreset/sqrd_mbist.patch"


@pytest.fixture
def build(request):
    folder = BUILD / request.node.name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def test_unreset_request_fails(build):
    design = json.loads(DESIGN.read_text())
    for source in design["files"]:
        target = build / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)
    subprocess.run(["patch", "-p1", "-i", str(PATCH)], cwd=build, check=True, capture_output=True)
    design["files"] = [str(build / source) for source in design["files"]]
    patched = build / "design.json"
    patched.write_text(json.dumps(design, indent=2))

    result = run_script("fourstate.py", "--design", patched, "--build", build / "run")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "FOURSTATE FAIL" in result.stdout
    assert "fourstate: s_axis_tready bad in" in result.stdout, result.stdout[-3000:]


def test_netlist_passes(build):
    for path in (NETLIST, LANE_NETLIST):
        assert path.is_file(), f"{path} is missing: run the flow first"
    result = run_script("fourstate.py", "--netlist", NETLIST, "--block", LANE_NETLIST, "--build", build / "run")
    assert result.returncode == 0, result.stdout[-3000:]
    assert "FOURSTATE PASS" in result.stdout


def test_lane_without_block_fails(build):
    assert NETLIST.is_file(), f"{NETLIST} is missing: run the flow first"
    result = run_script("fourstate.py", "--netlist", NETLIST, "--build", build / "run")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "sqrd_lane.sv not found, or give its netlist with --block" in result.stdout, result.stdout[-3000:]


def test_block_of_another_design_fails(build):
    assert NETLIST.is_file(), f"{NETLIST} is missing: run the flow first"
    result = run_script("fourstate.py", "--netlist", NETLIST, "--block", NETLIST, "--build", build / "run")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "defines none of the macros" in result.stdout, result.stdout[-3000:]


def test_open_ready_flop_fails(build):
    # With its D pin open the flip-flop behind det_addr_ready never leaves the
    # unknown state it starts in, as a register without reset would.
    assert NETLIST.is_file(), f"{NETLIST} is missing: run the flow first"
    text = NETLIST.read_text()
    match = re.search(r"\s\\u_read_port/det_addr_ready\$\S*\s*\(", text)
    assert match, f"no flip-flop u_read_port/det_addr_ready in {NETLIST}"
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D()", text[match.start():end])
    assert count == 1
    broken = build / "open_ready.v"
    broken.write_text(text[:match.start()] + statement + text[end:])

    result = run_script("fourstate.py", "--netlist", broken, "--block", LANE_NETLIST, "--build", build / "run")
    assert result.returncode == 1, result.stdout[-3000:]
    assert "fourstate: det_addr_ready bad in" in result.stdout, result.stdout[-3000:]

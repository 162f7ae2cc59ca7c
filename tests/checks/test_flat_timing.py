import os
import re
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT, path_setting

BUILD = path_setting("CHECKS_BUILD", "build/checks/tests") / "flat_timing"
CASES = ROOT / "tests/cases"


@pytest.fixture
def design(request):
    folder = BUILD / request.node.name
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(CASES / "flat_timing_tiny", folder / "inputs")
    return folder


def run(folder, *corners):
    inputs = folder / "inputs"
    environment = dict(os.environ, FLAT_TOP=str(inputs / "sqrd"), FLAT_LANE=str(inputs / "sqrd_lane"),
                       FLAT_CONSTRAINTS=str(inputs / "constraints"), BUILD=str(folder))
    command = [sys.executable, str(ROOT / "scripts/flat_timing.py")]
    if corners:
        command += ["--corners", *corners]
    return subprocess.run(command, cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_tiny_design_passes(design):
    result = run(design)
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("FLAT TIMING PASS")
    assert "lanes g_lane[0].u_lane, g_lane[1].u_lane" in result.stdout
    for mode in ("func", "shift", "mbist"):
        assert f"SS {mode}: 0 unconstrained endpoints" in result.stdout
        assert f"SS {mode} setup: worst" in result.stdout
        assert f"FF {mode} hold: worst" in result.stdout
    assert "FF func setup" not in result.stdout
    # The port delays count from the top's own registers, never from a lane's.
    for corner in ("SS", "FF"):
        assert result.stdout.count(f"{corner} func: ports of clk against u_capture/CLK") == 1
    assert "against g_lane" not in result.stdout
    # The launch register's hold, with 100 ps of input delay, at the slow corner.
    assert "SS func hold: worst 56.0 ps" in result.stdout
    assert (design / "flat_timing/SS_func_setup.rpt").stat().st_size > 0


def test_missing_lane_module_fails(design):
    shutil.copy(CASES / "flat_timing_missing_lane/sqrd_lane/layout/final.v",
                design / "inputs/sqrd_lane/layout/final.v")
    result = run(design, "SS")
    assert result.returncode == 1
    assert "FLAT TIMING FAIL: linking sqrd: Warning 199" in result.stdout
    assert "module sqrd_lane not found" in result.stdout


def test_missing_spef_fails(design):
    (design / "inputs/sqrd_lane/parasitics/FF.spef").unlink()
    result = run(design)
    assert result.returncode == 1
    assert "sqrd_lane/parasitics/FF.spef is missing" in result.stdout
    assert "FLAT TIMING FAIL at FF" in result.stdout


def test_truncated_spef_fails(design):
    spef = design / "inputs/sqrd_lane/parasitics/SS.spef"
    text = spef.read_text()
    spef.write_text(text[:text.index("*D_NET d_buf") + 40])
    result = run(design, "SS")
    assert result.returncode == 1
    assert re.search(r"FLAT TIMING FAIL: .*sqrd_lane/parasitics/SS.spef line \d+, syntax error", result.stdout)


def test_net_without_parasitics_fails(design):
    spef = design / "inputs/sqrd_lane/parasitics/SS.spef"
    text = spef.read_text()
    start = text.index("*D_NET d_buf")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    result = run(design, "SS")
    assert result.returncode == 1
    assert "2 loaded nets without parasitics" in result.stdout
    assert "(first: g_lane[0].u_lane/u_buf/Y, g_lane[1].u_lane/u_buf/Y)" in result.stdout


def test_setup_violation_fails(design):
    edit(design / "inputs/constraints/sqrd_mbist.sdc", "-period 1000", "-period 250")
    result = run(design, "SS")
    assert result.returncode == 1
    assert re.search(r"FLAT TIMING FAIL: SS mbist setup: worst -\d", result.stdout), result.stdout
    assert "SS func setup: worst 620.2 ps" in result.stdout


def test_hold_violation_fails(design):
    for mode in ("func", "shift", "mbist"):
        edit(design / f"inputs/constraints/sqrd_{mode}.sdc", "-min 100", "-min 0")
    result = run(design)
    assert result.returncode == 1
    assert re.search(r"SS func hold: worst -\d+\.\d ps, TNS -\d+\.\d+ ns, 1 violating", result.stdout)
    assert "FLAT TIMING FAIL at SS FF" in result.stdout


def test_unconstrained_endpoint_fails(design):
    edit(design / "inputs/constraints/sqrd_shift.sdc", "set_output_delay {*}$core -max 200 [get_ports dout]\n", "")
    edit(design / "inputs/constraints/sqrd_shift.sdc", "set_output_delay {*}$core -min 0 [get_ports dout]\n", "")
    result = run(design, "SS")
    assert result.returncode == 1
    assert "SS shift: 1 unconstrained endpoints" in result.stdout


def test_other_corner_fails(design):
    environment = dict(os.environ, CORNER="TT", BUILD=str(design))
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                            cwd=ROOT, env=environment, capture_output=True, text=True, timeout=600)
    assert result.returncode == 1
    assert "CORNER must be SS or FF" in result.stdout

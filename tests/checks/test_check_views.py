import os
import re
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT, path_setting

BUILD = path_setting("CHECKS_BUILD", "build/checks/tests") / "check_views"
CASES = ROOT / "tests/cases"


@pytest.fixture
def views(request):
    folder = BUILD / request.node.name
    shutil.rmtree(folder, ignore_errors=True)
    inputs = folder / "views"
    inputs.mkdir(parents=True)
    for source in (CASES / "views_tiny").iterdir():
        if source.suffix not in (".tcl", ".py"):
            shutil.copy(source, inputs)
    write_layout(inputs)
    for view in ("lane", "func", "shift"):
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(CASES / "views_tiny/liberty.tcl")],
                                cwd=ROOT, env=dict(os.environ, TINY_OUT=str(inputs), TINY_VIEW=view),
                                capture_output=True, text=True, timeout=120)
        assert result.returncode == 0, result.stdout + result.stderr
    return folder


def write_layout(inputs, kind="whole"):
    result = subprocess.run(["klayout", "-b", "-r", str(CASES / "views_tiny/layout.py")], cwd=ROOT,
                            env=dict(os.environ, TINY_OUT=str(inputs), TINY_LAYOUT=kind),
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr


def run(folder):
    inputs = folder / "views"
    command = [sys.executable, str(ROOT / "scripts/check_views.py"), "--top", str(inputs), "--lane", str(inputs),
               "--out", str(folder / "check"), "--corners", "slow", "--sdc-modes"]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def test_tiny_views_pass(views):
    result = run(views)
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("CHECK VIEWS PASS")
    for line in ("pins: sqrd.lef has 4 of 4", "pins: sqrd_lane.lef has 4 of 4", "pins: sqrd_func_slow.lib has 4 of 4",
                 "pins: sqrd_shift_slow.lib has 4 of 4", "pins: sqrd_lane_slow.lib has 4 of 4",
                 "abstract: sqrd is 32.400 x 32.400 um with 4 pins, obstructions on M1 M2 M3 M4 M5 M6 M7",
                 "flat netlist: 12 leaf instances, lanes g_lane[0].u_lane, g_lane[1].u_lane",
                 "layout: sqrd spans 32.400 x 32.400 um from (0.000, 0.000)",
                 "layout: sqrd places sqrd_lane 2 times, empty cells none"):
        assert line in result.stdout
    for mode in ("func", "shift"):
        for check in ("setup", "hold"):
            assert re.search(rf"^slow {mode} {check}: 2 ports, model minus flat from [-+]\d+\.\d ps \(\w+\) "
                             rf"to [-+]\d+\.\d ps \(\w+\), median [-+]\d+\.\d ps$", result.stdout, re.M)
    differences = (views / "check/difference_slow.tsv").read_text().splitlines()
    assert len(differences) == 1 + 2 * 2 * 2


def test_lef_missing_pin_fails(views):
    shutil.copy(CASES / "views_lef_missing_pin/sqrd.lef", views / "views/sqrd.lef")
    result = run(views)
    assert result.returncode == 1
    assert "FAIL: sqrd.lef lacks 1 pins: dout" in result.stdout


def test_gds_without_lane_layout_fails(views):
    write_layout(views / "views", "empty_lane")
    result = run(views)
    assert result.returncode == 1
    assert "FAIL: sqrd.gds has 1 empty cells: sqrd_lane; sqrd.gds: sqrd_lane has no layout" in result.stdout, \
        result.stdout


def test_truncated_liberty_fails(views):
    shutil.copy(CASES / "views_truncated_lib/sqrd_lane_slow.lib", views / "views/sqrd_lane_slow.lib")
    result = run(views)
    assert result.returncode == 1
    assert re.search(r"sqrd_lane_slow.lib line \d+, unterminated string constant", result.stdout), result.stdout
    assert "CHECK VIEWS FAIL" in result.stdout


def test_view_without_an_output_arc_fails(views):
    library = views / "views/sqrd_func_slow.lib"
    text = library.read_text()
    start = text.index('pin("dout")')
    arc = text.index("timing()", start)
    library.write_text(text[:arc] + text[text.index("\n    }\n", arc) + 1:])
    result = run(views)
    assert result.returncode == 1
    assert "slow func setup: the view times 1 ports less than flat timing (first: dout)" in result.stdout
    assert "slow shift setup: 2 ports" in result.stdout


def test_net_without_parasitics_fails(views):
    spef = views / "views/sqrd_lane_slow.spef"
    text = spef.read_text()
    start = text.index("*D_NET d_buf")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    result = run(views)
    assert result.returncode == 1
    assert "sqrd_lane_slow.spef: 1 loaded nets without parasitics" in result.stdout
    assert "the flat design at slow: 2 loaded nets without parasitics" in result.stdout


def test_constraint_on_a_missing_pin_fails(views):
    edit(views / "views/sqrd_shift.sdc", "-reference_pin [get_pins {u_launch/CLK}] [get_ports {din}]",
         "-reference_pin [get_pins {u_launch/CK}] [get_ports {din}]")
    result = run(views)
    assert result.returncode == 1
    assert re.search(r"FAIL: .*u_launch/CK.* \(while read sdc \S+/sqrd_shift.sdc\)", result.stdout), result.stdout


def test_port_constraints(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    from check_views import port_constraints
    sdc = tmp_path / "sqrd_func.sdc"
    sdc.write_text("current_design sqrd\n"
                   "set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay"
                   " -reference_pin [get_pins {u_launch/CLK}] [get_ports {din}]\n"
                   "set_false_path -setup\\\n    -to [list [get_pins {g_lane[0].u_lane/scan_in[0]}]\\\n"
                   "           [get_pins {u_launch/SI}]]\n"
                   "set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]\n")
    flat, _ = port_constraints(sdc, model=False)
    assert flat.splitlines()[1:3] == ["set_input_delay 0.0 -clock [get_clocks {clk}] -max -add_delay [get_ports {din}]",
                                      "set_false_path -setup -to [get_pins -hierarchical */SI]"]
    model, dropped = port_constraints(sdc, model=True)
    assert model.splitlines() == [flat.splitlines()[1]]
    assert dropped == {"current_design": 1, "set_false_path": 1, "set_timing_derate": 1}
    sdc.write_text("set_output_delay -clock [get_clocks {clk}] 500.0 [get_ports {dout}]\n")
    with pytest.raises(ValueError, match="cannot read the port delay"):
        port_constraints(sdc, model=False)

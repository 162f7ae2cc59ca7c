from conftest import run_script


def write_netlist(path, cells, extra=""):
    lines = ["module sqrd (a, y);", "  input a;", "  output y;"]
    for index, master in enumerate(cells):
        lines.append(f"  {master} \\u_cell[{index}] (.A(a), .Y(y));")
    lines += [extra, "endmodule", ""]
    path.write_text("\n".join(lines))
    return path


def logic_cells(slvt, total=100):
    return ["INVx1_ASAP7_75t_SL"] * slvt + ["BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_L"] * ((total - slvt) // 2) \
        + ["NAND2x1_ASAP7_75t_R"] * ((total - slvt) % 2)


def test_share_at_limit_passes(build):
    result = run_script("check_vt.py", write_netlist(build / "at_limit.v", logic_cells(28)))
    assert result.returncode == 0, result.stdout
    assert "slvt_pct 28.00" in result.stdout


def test_share_above_limit_fails(build):
    result = run_script("check_vt.py", write_netlist(build / "above_limit.v", logic_cells(29)))
    assert result.returncode == 1
    assert "slvt_pct 29.00" in result.stdout
    assert "VT FAIL" in result.stdout


def test_fill_tap_and_macros_are_not_counted(build):
    cells = logic_cells(28) + ["FILLERxp5_ASAP7_75t_SL"] * 50 + ["DECAPx10_ASAP7_75t_SL"] * 20 \
        + ["TAPCELL_ASAP7_75t_SL"] * 10 + ["fakeram7_256x256"] * 13
    result = run_script("check_vt.py", write_netlist(build / "physical.v", cells))
    assert result.returncode == 0, result.stdout
    assert "slvt_pct 28.00" in result.stdout


def test_unknown_cell_fails(build):
    result = run_script("check_vt.py", write_netlist(build / "unknown.v", logic_cells(0) + ["sky130_fd_sc_hd__inv_1"]))
    assert result.returncode == 1
    assert "neither a kit cell nor a macro" in result.stdout


def test_unreadable_statement_fails(build):
    result = run_script("check_vt.py", write_netlist(build / "unreadable.v", logic_cells(0), "  always @(a) y = a;"))
    assert result.returncode == 1
    assert "unreadable statement" in result.stdout


def test_missing_file_fails(build):
    result = run_script("check_vt.py", build / "absent.v")
    assert result.returncode == 1

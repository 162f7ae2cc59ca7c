from conftest import ROOT, run_script

CASE = ROOT / "tests/cases/mbist_power"


def check(mbist, rtl=ROOT / "rtl/sqrd_mbist.sv"):
    return run_script("mbist_power.py", "check", "--workload", CASE / "workload", "--mbist", CASE / mbist,
                      "--rtl", rtl, timeout=120)


def test_lanes_clocked_and_idle_pass():
    result = check("mbist_measured")
    assert result.returncode == 0, result.stdout
    assert "busiest group 0: its own macros 12.00 mW, block 40.40 mW, sustained run 127.32 mW" in result.stdout
    assert "MBIST POWER PASS" in result.stdout


def test_lanes_at_workload_power_fail():
    result = check("mbist_lanes_busy")
    assert result.returncode == 1
    assert "MBIST POWER FAIL: group 0 draws 129.10 mW, not below the sustained run's 127.32 mW" in result.stdout


def test_table_without_lanes_fails():
    result = check("mbist_no_lanes")
    assert result.returncode == 1
    assert "lacks the total, the macro group, the macros or the lanes" in result.stdout


def test_unreadable_group_fails(tmp_path):
    text = (ROOT / "rtl/sqrd_mbist.sv").read_text()
    arm = "3'd1:    group_sel = 14'b00_0000_0000_1100;"
    assert arm in text
    controller = tmp_path / "sqrd_mbist.sv"
    controller.write_text(text.replace(arm, "3'd1:    group_sel = {12'd0, address[1:0]};"))
    result = check("mbist_measured", controller)
    assert result.returncode == 1
    assert "cannot read the group_sel arm 3'd1" in result.stdout

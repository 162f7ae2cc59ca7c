import json
import shutil
import subprocess

from conftest import ROOT, path_setting, run_script

DESIGN = path_setting("FOURSTATE_DESIGN", "design.json")
PATCH = ROOT / "tests/cases/fourstate_request_unreset/sqrd_mbist.patch"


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

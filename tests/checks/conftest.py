import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build/checks/tests"


def run_script(script, *arguments, timeout=7200):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          cwd=ROOT, capture_output=True, text=True, timeout=timeout)


@pytest.fixture
def build(request):
    folder = BUILD / request.node.name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def path_setting(variable, default):
    path = Path(os.environ.get(variable, default))
    return path if path.is_absolute() else ROOT / path

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "reset_xcheck"


def test_missing_reset_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "reset_xcheck.py"),
         "--replace", str(CASE / "mud_llr_queue.sv"), "--work", str(tmp_path)],
        capture_output=True, text=True, check=False)
    assert result.returncode == 1
    assert re.search(r"^m_axis_tvalid: unknown in \d+ clk cycles in reset and [1-9]\d* after release", result.stdout, re.M), result.stdout

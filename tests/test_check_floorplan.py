import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
         "--config", str(CASE / "settings.mk"),
         "--floorplan", str(CASE / "floorplan.def"),
         "--placed", str(CASE / "placed.def"),
         "--lef", str(CASE / "cells.lef"),
         "--rtl", str(CASE / "reset.sv")],
        capture_output=True, text=True, check=False)
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    assert result.returncode == 1
    expected = [
        "FAIL aspect 1.0000",
        "FAIL utilization 11.14%",
        "FAIL macro u_store orientation W",
        "FAIL macro u_store is flush with neither",
        "FAIL macro u_buffer pins face a gap of 0.00 um",
        "FAIL macro u_store: row at (0.000, 40.000) inside its 2.0 um halo",
        "FAIL pin s_axis_tvalid on north, expected west",
        "FAIL pin scan_out[0] on M9",
        "FAIL supply pin VDD on M6",
        "FAIL routing layers M1 to M9",
        "FAIL 1 plain flops left, first stray",
        "FAIL chain 0: does not reach scan_out[0]",
        "FAIL chain 15: no scan_in[15]",
        "FAIL chains 0 to 14 are unbalanced",
    ]
    for text in expected:
        assert any(line.startswith(text) for line in failures), text

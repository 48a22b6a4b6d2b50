import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "vt_share"


def run(design, work):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "vt_share.py"), str(design), "--work", str(work)],
                          capture_output=True, text=True, check=False)


def test_slvt_over_limit_fails(tmp_path):
    result = run(CASE / "placed.def", tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == "FAIL vt share: SLVT 3 of 9 standard cells, 33.33%, limit 32%"


def test_slvt_under_limit_passes(tmp_path):
    text = (CASE / "placed.def").read_text().replace("AO21x1_ASAP7_75t_SL", "AO21x1_ASAP7_75t_L")
    design = tmp_path / "placed.def"
    design.write_text(text)
    result = run(design, tmp_path)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1] == "PASS vt share: SLVT 2 of 9 standard cells, 22.22%, limit 32%"


def test_unreadable_design_fails(tmp_path):
    design = tmp_path / "placed.def"
    design.write_text("DESIGN gooding_mud ;\nEND DESIGN\n")
    assert run(design, tmp_path).returncode == 1
    assert run(tmp_path / "absent.def", tmp_path).returncode == 1

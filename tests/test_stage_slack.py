import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "stage_slack"
DELAYED = r"u_bmu.u_user_terms.user_a_stage3\[0\]$_DFF_P_"


def run(design, work, *options):
    command = [sys.executable, str(ROOT / "scripts" / "stage_slack.py"), "--odb", str(design),
               "--sdc", str(CASE / "func.sdc"), "--work", str(work), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def edited(tmp_path, edits):
    text = (CASE / "pipeline.def").read_text()
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    design = tmp_path / "pipeline.def"
    design.write_text(text)
    return design


def test_uneven_stage_fails(tmp_path):
    result = run(CASE / "pipeline.def", tmp_path, "--no-spef")
    lines = result.stdout.splitlines()
    assert result.returncode == 1, result.stdout
    assert len([line for line in lines if line.split()[1:2] == ["1"]]) == 12
    assert lines[-1].startswith("FAIL stage slack: spread 15")
    assert "from bmu_stage3" in lines[-1]
    assert lines[-1].endswith("limit 120 ps with placement parasitics, not a routed figure")


def test_even_stages_pass(tmp_path):
    design = edited(tmp_path, [
        ("( delay_0 A )", f"( {DELAYED} D )"),
        (f"( delay_7 Y ) ( {DELAYED} D )", "( delay_7 Y )"),
    ])
    result = run(design, tmp_path / "work", "--no-spef")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS stage slack: spread ")
    result = run(design, tmp_path / "work", "--no-spef", "--limit", "0.01")
    assert result.returncode == 1, result.stdout


def test_register_outside_every_stage_fails(tmp_path):
    text = (CASE / "pipeline.def").read_text()
    assert text.count(r"u_llr.u_queue.output_beat\[0\]$_DFFE_PP_") == 6
    design = tmp_path / "pipeline.def"
    design.write_text(text.replace(r"u_llr.u_queue.output_beat\[0\]$_DFFE_PP_", r"u_llr.stray\[0\]$_DFF_P_"))
    result = run(design, tmp_path / "work", "--no-spef")
    lines = result.stdout.splitlines()
    assert result.returncode == 2, result.stdout
    assert "error: u_llr.stray[0]$_DFF_P_ is in no stage" in lines
    assert "error: llr_output matches no register" in lines
    assert lines[-1] == "FAIL stage slack: 2 errors in the stage list"


def test_missing_parasitics_fail(tmp_path):
    result = run(CASE / "pipeline.def", tmp_path)
    assert result.returncode == 2
    assert result.stdout.splitlines()[-1] == "FAIL stage slack: no --spef given (--no-spef estimates parasitics from placement)"

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "register_clones"


def run(before, after, work, *options):
    command = [sys.executable, str(ROOT / "scripts" / "register_clones.py"), "--before", str(before),
               "--odb", str(after), "--sdc", str(CASE / "func.sdc"), "--work", str(work), *options]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_clones_are_recorded(tmp_path):
    result = run(CASE / "before.def", CASE / "after.def", tmp_path)
    lines = result.stdout.splitlines()
    assert result.returncode == 0, result.stdout
    assert lines[-1] == ("PASS register clones: registers cloned: 2, none drives more than 24 sinks; "
                         "clock gates cloned: 1")
    rows = [line.split("\t") for line in (tmp_path / "register_clones.tsv").read_text().splitlines()[1:]]
    record = {row[1]: row for row in rows}
    assert record["clone_1_u_acs.alpha[0]$_DFF_P_"][:7] == [
        "register", "clone_1_u_acs.alpha[0]$_DFF_P_", "u_acs.alpha[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", "6", "3", "3"]
    assert record["clone7"][:7] == [
        "register", "clone7", "u_bmu.metric_branch[0]$_SDFF_PP1_", "SDFHx1_ASAP7_75t_L", "4", "2", "2"]
    assert record["clone_2_u_llr.u_stage1_gate.u_cell"][:7] == [
        "gate", "clone_2_u_llr.u_stage1_gate.u_cell", "u_llr.u_stage1_gate.u_cell", "ICGx2_ASAP7_75t_L", "4", "2", "2"]
    for row in rows[:2]:
        assert all(float(value) > 0 for value in row[7:]), row
    listing = (tmp_path / "register_clones.rst").read_text()
    assert "   * - ``u_bmu.metric_branch[0]$_SDFF_PP1_``\n     - 2\n     - 4\n     - 2\n" in listing


def test_clone_over_limit_fails(tmp_path):
    result = run(CASE / "before.def", CASE / "after.def", tmp_path, "--limit", "2")
    assert result.returncode == 1, result.stdout
    assert result.stdout.splitlines()[-1] == ("FAIL register clones: cloned registers that still drive more than "
                                              "2 sinks: 1, worst 3 (u_acs.alpha[0]$_DFF_P_)")


def test_no_clone_passes(tmp_path):
    result = run(CASE / "before.def", CASE / "before.def", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS register clones: no register cloned; clock gates cloned: 0"


def test_clone_without_original_fails(tmp_path):
    text = (CASE / "after.def").read_text()
    assert text.count(" ( clone7 D ) ( clone7 SI )") == 1
    after = tmp_path / "after.def"
    after.write_text(text.replace(" ( clone7 D ) ( clone7 SI )", ""))
    result = run(CASE / "before.def", after, tmp_path / "work")
    assert result.returncode == 2, result.stdout
    assert result.stdout.splitlines()[-1] == ("FAIL register clones: new sequential instances without an original: 1, "
                                              "first clone7")


def test_unreadable_inputs_fail(tmp_path):
    result = run(CASE / "before.def", tmp_path / "absent.odb", tmp_path)
    assert result.returncode == 2
    assert result.stdout.splitlines()[-1].startswith("FAIL register clones: missing ")
    broken = tmp_path / "after.def"
    broken.write_text("VERSION 5.8 ;\nDESIGN gooding_mud ;\nCOMPONENTS 1 ;\n    - x NOSUCHCELL ;\n")
    result = run(CASE / "before.def", broken, tmp_path / "work")
    assert result.returncode == 2, result.stdout
    assert result.stdout.splitlines()[-1].startswith("FAIL register clones: openroad could not read ")

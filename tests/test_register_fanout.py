import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "register_fanout"


def run(design, work):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "register_fanout.py"), str(design), "--work", str(work)],
                          capture_output=True, text=True, check=False)


def variant(tmp_path, *edits):
    text = (CASE / "placed.def").read_text()
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    design = tmp_path / "placed.def"
    design.write_text(text)
    return design


# the case: u_acs.alpha[0] drives 25 pins, u_bmu.metric_branch[0] 24, u_llr.beat[0] one
# buffer into 30, and u_intake.hold_data[0] (outside the three units) 26
def test_fanout_over_limit_fails(tmp_path):
    result = run(CASE / "placed.def", tmp_path)
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert lines[0].split() == ["30", "sinks", "u_llr.beat[0]$_DFF_P_", "QN", "(1", "on", "its", "own", "net)"]
    assert lines[1].split()[:3] == ["25", "sinks", "u_acs.alpha[0]$_DFF_P_"]
    assert lines[-1] == ("FAIL register fanout: 2 of 3 registers drive more than 24 sinks through buffers "
                         "and inverters, worst 30 (u_llr.beat[0]$_DFF_P_)")


def test_sinks_behind_a_buffer_fail(tmp_path):
    result = run(variant(tmp_path, (" ( acs_sink_4 E )", "")), tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1].startswith("FAIL register fanout: 1 of 3 registers")


def test_sinks_behind_an_inverter_fail(tmp_path):
    design = variant(tmp_path, (" ( acs_sink_4 E )", ""),
                     ("- _200_ BUFx2_ASAP7_75t_L", "- _200_ INVx2_ASAP7_75t_L"))
    result = run(design, tmp_path)
    assert result.returncode == 1
    assert result.stdout.splitlines()[-1] == ("FAIL register fanout: 1 of 3 registers drive more than 24 sinks "
                                              "through buffers and inverters, worst 30 (u_llr.beat[0]$_DFF_P_)")


def test_fanout_at_limit_passes(tmp_path):
    design = variant(tmp_path, (" ( acs_sink_4 E )", ""), (" ( llr_sink_4 E )", ""),
                     (" ( llr_sink_5 A ) ( llr_sink_5 B ) ( llr_sink_5 C ) ( llr_sink_5 D ) ( llr_sink_5 E )", ""))
    result = run(design, tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == ("PASS register fanout: worst 24 sinks through buffers and inverters "
                                              "(u_acs.alpha[0]$_DFF_P_) of 3 registers, limit 24")

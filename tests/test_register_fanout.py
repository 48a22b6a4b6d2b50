import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "register_fanout"


def run(design, work):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "register_fanout.py"), str(design), "--work", str(work)],
                          capture_output=True, text=True, check=False)


def test_fanout_over_limit_fails(tmp_path):
    result = run(CASE / "placed.def", tmp_path)
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert lines[0].split() == ["25", "sinks", "u_acs.alpha[0]$_DFF_P_", "QN"]
    assert lines[-1] == ("FAIL register fanout: 1 of 3 registers drive more than 24 sinks, "
                         "worst 25 (u_acs.alpha[0]$_DFF_P_); through buffers 25")


def test_fanout_at_limit_passes(tmp_path):
    text = (CASE / "placed.def").read_text()
    assert text.count(" ( acs_sink_4 E )") == 1
    design = tmp_path / "placed.def"
    design.write_text(text.replace(" ( acs_sink_4 E )", ""))
    result = run(design, tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == ("PASS register fanout: worst 24 sinks (u_acs.alpha[0]$_DFF_P_) "
                                              "of 3 registers, limit 24; through buffers 25")

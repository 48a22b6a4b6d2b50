import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "eco_setup_guard"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def trials(tmp_path):
    script = tmp_path / "run.tcl"
    script.write_text(f"set flow_home {{{FLOW_HOME}}}\nset project_root {{{ROOT}}}\nset case {{{CASE}}}\n"
                      f"source {{{CASE / 'check.tcl'}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, check=False, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["before"]:
            port = float(words[4])
        if words[:1] == ["failures"]:
            assert words[1] == "scan_out" and abs(float(words[2]) - port) < 0.01, line
        if words[:1] == ["result"]:
            found[words[1]] = {"worst": words[3], "guard": words[5], "register": float(words[7]),
                               "port": float(words[9])}
    assert set(found) == {"register_under", "port_worse", "port_better", "register_over"}, result.stdout
    return found


# The port path is the only endpoint under 0 ps, as scan_out[15] was in the flow's
# constraints. A swap that takes the register endpoint under 0 ps, but not under the
# port, passes the guard on the worst slack and must be refused.
def test_guard(tmp_path):
    found = trials(tmp_path)
    assert found["register_under"]["register"] < 0 < found["register_over"]["register"]
    assert found["register_under"] == {**found["register_under"], "worst": "kept", "guard": "refused"}
    assert found["port_worse"]["guard"] == "refused"
    assert found["port_better"]["guard"] == "kept"
    assert found["register_over"]["guard"] == "kept"

import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "eco_pin_access"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def check(tmp_path, swaps):
    script = tmp_path / "run.tcl"
    script.write_text(f"set flow_home {{{FLOW_HOME}}}\nset project_root {{{ROOT}}}\nset case {{{CASE}}}\n"
                      f"set swaps {{{' '.join(swaps)}}}\nsource {{{CASE / 'check.tcl'}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, check=False, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return {line.split()[1]: line.split(maxsplit=3)[2:] for line in result.stdout.splitlines()
            if line.startswith("result ")}


# BUFx2 and HB2xp67 share outline and pin names, but HB2xp67's input pin is longer,
# its output pin shorter and its obstruction wider.
def test_vias_on_shared_pin_shapes_pass(tmp_path):
    results = check(tmp_path, ["good_n", "HB2xp67_ASAP7_75t_L", "good_fs", "HB2xp67_ASAP7_75t_L"])
    assert results == {"good_n": ["PASS", "2"], "good_fs": ["PASS", "2"]}


def test_via_off_the_new_pin_fails(tmp_path):
    results = check(tmp_path, ["off_pin", "HB2xp67_ASAP7_75t_L"])
    assert results["off_pin"][0] == "FAIL"
    assert results["off_pin"][1].endswith("leaves pin Y")


def test_via_near_a_new_obstruction_fails(tmp_path):
    results = check(tmp_path, ["near_obs", "HB2xp67_ASAP7_75t_L"])
    assert results["near_obs"][0] == "FAIL"
    assert "from OBS, under the spacing of M1" in results["near_obs"][1]


def test_same_pins_check_nothing_but_pass(tmp_path):
    results = check(tmp_path, ["off_pin", "BUFx2_ASAP7_75t_SL"])
    assert results == {"off_pin": ["PASS", "2"]}

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "layout_regions"


def run(*options, final=CASE / "final.def", spef=CASE / "final.spef", power=CASE / "power"):
    command = [sys.executable, str(ROOT / "scripts" / "layout_regions.py"), "--final", str(final),
               "--placed", str(CASE / "placed.def"), "--spef", str(spef), "--power", str(power),
               "--config", str(CASE / "config.mk"), "--region", "west=0,0,5.4,1.08", "--region", "east=5.4,0,10.8,1.08",
               *map(str, options)]
    return subprocess.run(command, capture_output=True, text=True, check=False)


def test_clock_groups_and_regions():
    result = run()
    assert result.returncode == 0, result.stdout
    lines = [line.split() for line in result.stdout.splitlines()]
    assert lines[2] == ["builder", "gates", "1", "1", "3", "4", "23.1%", "10", "3", "0.003", "30.0%"]
    assert lines[3] == ["metric", "view", "gate", "1", "0", "1", "1", "6.5%", "3", "0", "0.005", "50.0%"]
    assert lines[4] == ["rest", "0", "0", "1", "11", "70.4%", "21", "5", "0.002", "20.0%"]
    assert lines[5] == ["total", "2", "1", "5", "15", "100.0%", "34", "8", "0.010", "100.0%"]
    assert " ".join(lines[6]).endswith("median 3 um, range 3 to 3 um")
    assert lines[11] == ["west", "0-5.4", "0-1.08", "0.150", "0.220", "0.010", "9"]
    assert lines[12] == ["east", "5.4-10.8", "0-1.08", "0.200", "0.150", "0.022", "6"]
    assert lines[13] == ["whole", "die", "0-10.8", "0-1.08", "0.175", "0.185", "0.016", "15"]
    assert " ".join(lines[14]).startswith("regions and placement blockages: final 0 and 0, after global placement "
                                          "0 and 0; PLACE_DENSITY 0.60")


def test_unreadable_capacitance_fails():
    result = run(spef=CASE / "broken.spef")
    assert result.returncode == 2
    assert result.stdout == f"FAIL layout regions: cannot read '0.0O6' in line 45 of {CASE / 'broken.spef'}\n"


def test_unreadable_point_fails(tmp_path):
    text = (CASE / "final.def").read_text()
    assert text.count("( 4000 675 ) ( * 945 )") == 1
    final = tmp_path / "final.def"
    final.write_text(text.replace("( 4000 675 ) ( * 945 )", "( 4000 675 ) ( * 9x5 )"))
    result = run(final=final)
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL layout regions: cannot read the point ( * 9x5 ) in the statement ending on "
                                    "line 48 of ")


def test_missing_input_fails(tmp_path):
    result = run(power=tmp_path)
    assert result.returncode == 2
    assert result.stdout == f"FAIL layout regions: missing {tmp_path / 'clocks.log'}\n"

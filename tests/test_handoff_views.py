import pathlib
import subprocess
import sys

import klayout.db

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff_views"
LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


# a GDS of the block: one top cell with a box on each routing layer
def write_gds(path, top="gooding_mud", width=4.0, layers=LAYERS, extra_top=False):
    layout = klayout.db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    for number in layers:
        cell.shapes(layout.layer(number, 0)).insert(klayout.db.DBox(0, 0, width, 3.0))
    if extra_top:
        layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(klayout.db.DBox(0, 0, 1, 1))
    layout.write(str(path))
    return path


def gds_check(tmp_path, gds):
    report = tmp_path / "gds.txt"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_gds_check.py"), "--gds", str(gds),
                             "--lef", str(CASE / "block.lef"), "--report", str(report)],
                            capture_output=True, text=True, check=False)
    return result, report


def test_gds_as_the_abstract_passes(tmp_path):
    result, report = gds_check(tmp_path, write_gds(tmp_path / "block.gds"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert report.read_text().startswith("block.gds read by KLayout: one top cell gooding_mud, 4.000 x 3.000 um")


def test_gds_outline_off_the_abstract_fails(tmp_path):
    result, report = gds_check(tmp_path, write_gds(tmp_path / "block.gds", width=4.5))
    assert result.returncode == 1
    assert "outline 4.500 x 3.000 um at (0.000, 0.000), abstract 4.000 x 3.000 um" in result.stdout
    assert not report.exists()


def test_gds_without_a_layer_or_with_two_tops_fails(tmp_path):
    result, _ = gds_check(tmp_path, write_gds(tmp_path / "a.gds", layers=LAYERS[:-1]))
    assert result.returncode == 1 and "no shape on M9 (90/0)" in result.stdout
    result, _ = gds_check(tmp_path, write_gds(tmp_path / "b.gds", extra_top=True))
    assert result.returncode == 1 and "top cells" in result.stdout


def test_unreadable_gds_fails(tmp_path):
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"not a gds")
    result, _ = gds_check(tmp_path, broken)
    assert result.returncode == 2 and "cannot read the inputs" in result.stdout


def liberty_check(tmp_path, liberty, netlist):
    report = tmp_path / "liberty.txt"
    environment = {"LIBERTY": str(liberty), "NETLIST": str(netlist), "REPORT_OUT": str(report), "PATH": "/usr/local/bin:/usr/bin:/bin"}
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_liberty_check.tcl")],
                            capture_output=True, text=True, check=False, timeout=120, env=environment)
    return result, report


def test_model_with_every_port_passes(tmp_path):
    result, report = liberty_check(tmp_path, CASE / "model.lib", CASE / "block.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert report.read_text().startswith("model.lib read by OpenSTA: cell gooding_mud, 2 ports of the netlist with a pin each, 1 timing arc sets")


def test_model_missing_a_port_fails(tmp_path):
    netlist = tmp_path / "block.v"
    netlist.write_text((CASE / "block.v").read_text().replace(" output y;", " output y;\n input [1:0] b;"))
    result, report = liberty_check(tmp_path, CASE / "model.lib", netlist)
    assert result.returncode != 0
    assert "2 ports of the netlist have no pin in the model: b[0], b[1]" in result.stdout
    assert not report.exists()


def test_model_of_another_cell_fails(tmp_path):
    liberty = tmp_path / "model.lib"
    liberty.write_text((CASE / "model.lib").read_text().replace('cell ("gooding_mud")', 'cell ("other")'))
    result, report = liberty_check(tmp_path, liberty, CASE / "block.v")
    assert result.returncode != 0
    assert "has no cell gooding_mud" in result.stdout
    assert not report.exists()

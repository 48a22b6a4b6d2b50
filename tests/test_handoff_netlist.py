import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff_netlist"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def check(tmp_path, netlist, cells):
    report = tmp_path / "report.txt"
    environment = {**os.environ, "FLOW_HOME": FLOW_HOME, "NETLIST": str(netlist), "CELLS": str(cells),
                   "REPORT_OUT": str(report)}
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "handoff_netlist_check.tcl")],
                            capture_output=True, text=True, check=False, timeout=120, env=environment)
    return result, report


def test_netlist_as_in_the_database_passes(tmp_path):
    result, report = check(tmp_path, CASE / "block.v", CASE / "cells.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert report.read_text().startswith("LVS netlist linked against the LEFs: 2 cells of 2 masters")


def test_missing_cell_fails(tmp_path):
    cells = tmp_path / "cells.tsv"
    cells.write_text((CASE / "cells.tsv").read_text().replace("BUFx2_ASAP7_75t_L\t1", "BUFx2_ASAP7_75t_L\t2"))
    result, report = check(tmp_path, CASE / "block.v", cells)
    assert result.returncode != 0
    assert "cells by master differ from the database: BUFx2_ASAP7_75t_L 1 (database 2)" in result.stdout
    assert not report.exists()


def test_supply_pin_on_the_wrong_net_fails(tmp_path):
    netlist = tmp_path / "block.v"
    text = (CASE / "block.v").read_text()
    assert text.count("u_tap (.VDD(VDD)") == 1
    netlist.write_text(text.replace("u_tap (.VDD(VDD)", "u_tap (.VDD(VSS)"))
    result, report = check(tmp_path, netlist, CASE / "cells.tsv")
    assert result.returncode != 0
    assert "1 supply pins not on VDD or VSS: u_tap/VDD" in result.stdout
    assert not report.exists()


def test_unreadable_count_fails(tmp_path):
    cells = tmp_path / "cells.tsv"
    cells.write_text("BUFx2_ASAP7_75t_L one\n")
    result, report = check(tmp_path, CASE / "block.v", cells)
    assert result.returncode != 0
    assert "cannot read 'BUFx2_ASAP7_75t_L one'" in result.stdout

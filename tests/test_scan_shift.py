import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_shift"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_FILES = [
    LIBERTY / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    LIBERTY / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    LIBERTY / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
]


def run(netlist, chains, work):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "scan_shift.py"), "--netlist", str(netlist),
         "--chains", str(chains), "--liberty", *map(str, LIBERTY_FILES), "--work", str(work)],
        capture_output=True, text=True, check=False)


def test_stitched_chains_pass(tmp_path):
    result = run(CASE / "netlist.v", CASE / "scan_chains.txt", tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS scan shift: 16 chains, 33 flops")


def test_cut_chains_fail(tmp_path):
    text = (CASE / "netlist.v").read_text()
    edits = [
        # tied off
        (".D(q4_0), .SE(scan_en), .SI(q4_0)", ".D(q4_0), .SE(scan_en), .SI(1'b0)"),
        # first flop bypassed
        (".SI(q7_0), .QN(q7_1)", ".SI(scan_in[7]), .QN(q7_1)"),
        # chain 12 runs on through the flops of chain 13
        (".SI(scan_in[13])", ".SI(q12_1)"),
        ("g12 (.A(q12_1)", "g12 (.A(q13_1)"),
    ]
    for old, new in edits:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)

    result = run(netlist, CASE / "scan_chains.txt", tmp_path / "work")
    lines = result.stdout.splitlines()
    assert result.returncode == 1
    assert "chain 4 on clk: broken, scan_out[4] is stuck at 1" in lines
    assert "chain 7 on clk: short, shifts through 1 flop where the report gives 2" in lines
    assert "chain 12 on clk: long, shifts through 4 flops where the report gives 2" in lines
    assert any(line.startswith("chain 13 on clk: broken, scan_out[13] is") for line in lines)
    assert lines[-1].startswith("FAIL scan shift: 4 of 16 chains")


def test_unlisted_flop_fails(tmp_path):
    chains = (CASE / "scan_chains.txt").read_text().replace("chain 15 hclk 3", "chain 15 hclk 2")
    (tmp_path / "scan_chains.txt").write_text(chains)
    result = run(CASE / "netlist.v", tmp_path / "scan_chains.txt", tmp_path / "work")
    assert result.returncode == 1
    assert result.stdout.strip() == "FAIL scan shift: the netlist has 33 scan flops, the chains list 32"

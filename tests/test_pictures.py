import pathlib
import struct
import subprocess
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import layout_picture  # noqa: E402

SIGNATURE = b"\x89PNG\r\n\x1a\n"
BLACK = (0, 0, 0)

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
END M1
{layers}
MACRO BUF_TEST
  CLASS CORE ;
  SIZE 1 BY 1 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
        RECT 0.1 0.1 0.2 0.9 ;
    END
  END A
END BUF_TEST
MACRO DFF_TEST
  CLASS CORE ;
  SIZE 2 BY 1 ;
END DFF_TEST
MACRO RAM_TEST
  CLASS BLOCK ;
  SIZE 4 BY 4 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END D
END RAM_TEST
END LIBRARY
"""

# M2 has five tracks in each 5 um bin row. Net n1 puts 4, 5 and 1 um into the first
# three bins of the lower row, and net n2 puts 30 um into the last bin of the upper row.
NETS = """NETS 4 ;
    - clk ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M5 ( 12500 9500 ) ( * 2500 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( _002_ A ) ( u_bmu.reg CLK ) ( u_acs.reg CLK ) + USE CLOCK
      + ROUTED M4 ( 2000 2500 ) ( 12500 * )
      NEW M5 ( 8000 2500 ) ( * 1500 ) ;
    - n1 ( u_acs.reg D ) ( _001_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 11000 * 0 )
      NEW M3 ( 11000 1500 ) ( * 8500 )
      NEW M1 ( 11000 1500 ) VIA12
      NEW M2 ( 11000 1500 ) RECT ( -20 -9 0 9 ) ;
    - n2 ( _001_ A ) ( u_intake.u_sample_buffer0.u_macro D ) + USE SIGNAL
      + ROUTED M2 ( 15000 5500 ) ( 20000 * )
      NEW M2 ( 15000 6000 ) ( 20000 * )
      NEW M2 ( 15000 6500 ) ( 20000 * )
      NEW M2 ( 15000 7500 ) ( 20000 * )
      NEW M2 ( 15000 8500 ) ( 20000 * )
      NEW M2 ( 15000 9500 ) ( 17000 * ) ( 20000 * ) ;
END NETS
"""


def write_case(folder, nets=NETS):
    layers = []
    for number in range(2, 8):
        direction = "HORIZONTAL" if number % 2 == 0 else "VERTICAL"
        layers.append(f"LAYER M{number}\n  TYPE ROUTING ;\n  DIRECTION {direction} ;\n  PITCH 1.0 ;\nEND M{number}")
    lef = folder / "test.lef"
    lef.write_text(LEF.format(layers="\n".join(layers)))
    design = folder / "routed.def"
    design.write_text(
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN test ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 10000 ) ;\n"
        "ROW ROW_0 core 0 0 N DO 20 BY 1 STEP 1000 0 ;\n"
        "TRACKS Y 500 DO 10 STEP 1000 LAYER M2 ;\n"
        "TRACKS X 500 DO 20 STEP 1000 LAYER M3 ;\n"
        "COMPONENTS 6 ;\n"
        "    - u_bmu.reg DFF_TEST + PLACED ( 1000 1000 ) N ;\n"
        "    - u_acs.reg DFF_TEST + PLACED ( 7000 1000 ) N ;\n"
        "    - _001_ BUF_TEST + PLACED ( 4000 1000 ) N ;\n"
        "    - _002_ BUF_TEST + PLACED ( 10000 3000 ) N ;\n"
        "    - clkbuf_0_clk BUF_TEST + SOURCE TIMING + PLACED ( 12000 2000 ) N ;\n"
        "    - u_intake.u_sample_buffer0.u_macro RAM_TEST + FIXED ( 1000 5000 ) N ;\n"
        "END COMPONENTS\n" + nets + "END DESIGN\n")
    return design, lef


def run(script, design, lef, out):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), "--def", str(design), "--lef", str(lef),
                           "--work", str(out.parent), "--out", str(out)],
                          capture_output=True, text=True, check=False)


def read_png(path):
    data = path.read_bytes()
    assert data[:8] == SIGNATURE
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height = struct.unpack(">II", body[:8])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    raw = zlib.decompress(compressed)
    stride = 1 + 3 * width
    rows = []
    for row in range(height):
        line = raw[row * stride:(row + 1) * stride]
        assert line[0] == 0
        rows.append(list(zip(line[1::3], line[2::3], line[3::3])))
    return rows


def test_routed_picture(tmp_path):
    design, lef = write_case(tmp_path)
    out = tmp_path / "routed.png"
    result = run("routed_picture.py", design, lef, out)
    assert result.returncode == 0, result.stderr
    assert "1 macros, 2 clock tree cells" in result.stdout
    assert out.stat().st_size < 300_000
    rows = read_png(out)
    assert (len(rows[0]), len(rows)) == (960, 480)
    colours = {pixel for row in rows for pixel in row}
    for colour in (layout_picture.UNIT_COLOURS["u_bmu"], layout_picture.UNIT_COLOURS["u_acs"], layout_picture.MACRO, BLACK):
        assert colour in colours

    # the unnamed cell at (4.5, 1.5) um takes the unit of the register it drives
    assert rows[479 - 72][216] == layout_picture.UNIT_COLOURS["u_acs"]


def test_congestion_picture(tmp_path):
    design, lef = write_case(tmp_path)
    out = tmp_path / "congestion.png"
    result = run("congestion_picture.py", design, lef, out)
    assert result.returncode == 0, result.stderr
    rows = read_png(out)
    assert 0 < len(rows[0]) <= 1000 and 0 < len(rows) <= 1000
    table = (tmp_path / "congestion.txt").read_text()
    assert "not the global router's overflow map" in table
    assert "Tracks of M4 M5 M6 M7 come from the layer pitch" in table
    figures = {line.split()[0]: line.split()[-4:] for line in table.splitlines() if line.startswith("M")}
    assert figures["M2"] == ["20.0%", "120.0%", "12.5%", "12.5%"]
    assert figures["M3"] == ["3.5%", "14.0%", "0.0%", "0.0%"]


@pytest.mark.parametrize("script", ["routed_picture.py", "congestion_picture.py"])
def test_unusable_design_fails(tmp_path, script):
    design, lef = write_case(tmp_path, nets="")
    out = tmp_path / "picture.png"
    result = run(script, design, lef, out)
    assert result.returncode == 1
    assert "no NETS section" in result.stderr

    design, lef = write_case(tmp_path, nets="NETS 1 ;\n    - n1 ( u_acs.reg D ) ( _001_ Y ) + USE SIGNAL ;\nEND NETS\n")
    result = run(script, design, lef, out)
    assert result.returncode == 1
    assert "not a routed design" in result.stderr

    result = run(script, tmp_path / "absent.def", lef, out)
    assert result.returncode == 1
    assert "missing" in result.stderr
    assert not out.exists()

# Lane abstract check

import os
import subprocess

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_lane_lef.py")

LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mci_lane
  FOREIGN mci_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 {pin_y1} 1 {pin_y2} ;
    END
  END data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  4 1 6 19 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  14 1 16 19 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 1 20 19 ;
    LAYER Metal2 ;
     RECT  0 1 20 19 ;
    LAYER Metal3 ;
     RECT  0 1 20 19 ;
    LAYER Metal4 ;
     RECT  0 1 20 19 ;
    LAYER Metal5 ;
     RECT  0 1 20 19 ;
  END
END mci_lane

END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mci_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1000 -9000 ) ( 1000 9000 )
        + FIXED ( 5000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1000 -9000 ) ( 1000 9000 )
        + FIXED ( 15000 10000 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 10000 ) N ;
END PINS
END DESIGN
"""


def write_views(folder, pin_y=10.0, label=True):
    lef = folder / "mci_lane.lef"
    lef.write_text(LEF.format(pin_y1=f"{pin_y - 0.1:.2f}", pin_y2=f"{pin_y + 0.1:.2f}"))
    def_file = folder / "mci_lane.def"
    def_file.write_text(DEF)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mci_lane")
    top.shapes(layout.layer(189, 4)).insert(db.Box(0, 0, 20000, 20000))
    top.shapes(layout.layer(30, 2)).insert(db.Box(0, 9900, 1000, 10100))
    top.shapes(layout.layer(126, 2)).insert(db.Box(4000, 1000, 6000, 19000))
    top.shapes(layout.layer(126, 2)).insert(db.Box(14000, 1000, 16000, 19000))
    if label:
        top.shapes(layout.layer(30, 25)).insert(db.Text("data[0]", db.Trans(500, 10000)))
    top.shapes(layout.layer(126, 25)).insert(db.Text("VDD", db.Trans(5000, 10000)))
    top.shapes(layout.layer(126, 25)).insert(db.Text("VSS", db.Trans(15000, 10000)))
    gds = folder / "mci_lane.gds"
    layout.write(str(gds))
    return lef, def_file, gds


def run(lef, def_file, gds):
    return subprocess.run(["python3", SCRIPT, "--lef", str(lef), "--def", str(def_file), "--gds", str(gds)],
                          capture_output=True, text=True, cwd=ROOT)


def test_matching_views_pass(tmp_path):
    result = run(*write_views(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "CHECK_LANE_LEF PASS" in result.stdout
    assert "no antenna data" in result.stdout


def test_moved_pin_fails(tmp_path):
    result = run(*write_views(tmp_path, pin_y=11.0))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  every signal pin has the DEF's layer and rectangle" in result.stdout
    assert "data[0]: LEF [('Metal3', 0, 10900, 1000, 11100)]" in result.stdout
    assert "CHECK_LANE_LEF FAIL" in result.stdout


def test_missing_label_fails(tmp_path):
    result = run(*write_views(tmp_path, label=False))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  every signal pin has its label inside the pin in the GDS" in result.stdout


def test_missing_gds_fails(tmp_path):
    lef, def_file, _ = write_views(tmp_path)
    result = run(lef, def_file, tmp_path / "absent.gds")
    assert result.returncode == 1
    assert "is missing" in result.stdout

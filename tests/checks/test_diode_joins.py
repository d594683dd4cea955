# Input diodes joined below Metal3

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "lane", "diode_joins.py")

LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal2
LAYER Via2
  TYPE CUT ;
END Via2
LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal3
LAYER Via3
  TYPE CUT ;
END Via3
LAYER Metal4
  TYPE ROUTING ;
  WIDTH 0.2 ;
END Metal4
Via V12 DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  END V12
Via V34 DEFAULT
  LAYER Metal3 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via3 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  END V34
VIARULE V23RULE GENERATE
  LAYER Metal2 ;
    ENCLOSURE 0.05 0.05 ;
  LAYER Metal3 ;
    ENCLOSURE 0.05 0.05 ;
END V23RULE
MACRO sg13g2_buf_1
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1.5 0.5 2.0 ;
    END
  END A
END sg13g2_buf_1
MACRO sg13g2_antennanp
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.4 0.6 1.0 1.2 ;
    END
  END A
END sg13g2_antennanp
END LIBRARY
"""

# The gate's pin A holds (10350, 1750) and the diode's holds (12700, 900)
GOOD = "+ ROUTED Metal3 ( 0 1750 ) ( 10350 * ) V23\n      NEW Metal2 ( 10350 1750 ) V12\n" \
       "      NEW Metal2 ( 10350 1750 ) ( * 900 ) ( 12700 * ) V12"
THROUGH_METAL3 = "+ ROUTED Metal3 ( 0 1750 ) ( 12700 * ) V23\n      NEW Metal3 ( 10350 1750 ) V23\n" \
                 "      NEW Metal2 ( 10350 1750 ) V12\n      NEW Metal2 ( 12700 1750 ) ( * 900 ) V12"
THROUGH_METAL4 = "+ ROUTED Metal3 ( 0 1750 ) ( 5000 * ) V34\n      NEW Metal4 ( 5000 1750 ) ( * 3000 )\n" \
                 "      NEW Metal4 ( 5000 3000 ) ( 12700 * ) V34\n      NEW Metal3 ( 5000 1750 ) ( 10350 * ) V23\n" \
                 "      NEW Metal2 ( 10350 1750 ) V12\n      NEW Metal3 ( 12700 3000 ) V23\n" \
                 "      NEW Metal2 ( 12700 3000 ) ( * 900 ) V12"


def write_def(path, routing, diode=True):
    diode_component = "    - input_diode_0 sg13g2_antennanp + PLACED ( 12000 0 ) N ;\n" if diode else ""
    diode_term = " ( input_diode_0 A )" if diode else ""
    path.write_text(f"""VERSION 5.8 ;
DESIGN mci_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 4000 ) ;
VIAS 1 ;
    - V23 + VIARULE V23RULE + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 ;
END VIAS
COMPONENTS {2 if diode else 1} ;
    - input_gate sg13g2_buf_1 + PLACED ( 10000 0 ) N ;
{diode_component}END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in ) ( input_gate A ){diode_term} + USE SIGNAL
      {routing} ;
END NETS
END DESIGN
""")


def run(tmp_path, def_file, *options):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    return subprocess.run([sys.executable, SCRIPT, str(def_file), str(lef), *options], capture_output=True, text=True)


def test_diode_on_metal2_passes(tmp_path):
    write_def(tmp_path / "good.def", GOOD)
    result = run(tmp_path, tmp_path / "good.def", "--highest", "Metal2")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 inputs join their diode through Metal2 at most" in result.stdout
    assert "DIODE_JOINS PASS" in result.stdout


def test_diode_on_metal3_passes_at_the_pin_layer(tmp_path):
    write_def(tmp_path / "metal3.def", THROUGH_METAL3)
    result = run(tmp_path, tmp_path / "metal3.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 inputs join their diode through Metal3 at most" in result.stdout


def test_diode_on_metal3_fails_below_it(tmp_path):
    write_def(tmp_path / "metal3.def", THROUGH_METAL3)
    result = run(tmp_path, tmp_path / "metal3.def", "--highest", "Metal2")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "input_gate/A joined to the diode only through Metal3" in result.stdout
    assert "DIODE_JOINS FAIL" in result.stdout


def test_diode_through_metal4_fails(tmp_path):
    write_def(tmp_path / "bad.def", THROUGH_METAL4)
    result = run(tmp_path, tmp_path / "bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "input_gate/A joined to the diode only through Metal4" in result.stdout
    assert "DIODE_JOINS FAIL" in result.stdout


def test_input_without_diode_fails(tmp_path):
    write_def(tmp_path / "none.def", GOOD.replace(" V12\n      NEW Metal2 ( 10350 1750 ) ( * 900 ) ( 12700 * ) V12", " V12"), diode=False)
    result = run(tmp_path, tmp_path / "none.def")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "data_in: no diode" in result.stdout


def test_missing_def_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "DIODE_JOINS FAIL" in result.stdout

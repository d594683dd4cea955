# Strict antenna check

import os
import subprocess

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "strict_antenna.sh")


def write_gds(path, metal_um):
    """One gate of 0.13 x 0.5 um whose poly is contacted and joined to a Metal1 plate of metal_um x 10 um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mci_top")
    um = lambda x: int(round(x * 1000))
    activ, poly, cont, metal1 = (layout.layer(n, 0) for n in (1, 5, 6, 8))
    top.shapes(activ).insert(db.Box(um(0), um(0), um(1.0), um(0.5)))
    top.shapes(poly).insert(db.Box(um(0.435), um(-0.2), um(0.565), um(1.2)))
    top.shapes(poly).insert(db.Box(um(0.3), um(1.0), um(0.7), um(1.4)))
    top.shapes(cont).insert(db.Box(um(0.42), um(1.12), um(0.58), um(1.28)))
    top.shapes(metal1).insert(db.Box(um(0.3), um(1.05), um(0.3 + metal_um), um(11.05)))
    layout.write(path)


def run(tmp_path, gds):
    environment = dict(os.environ, STRICT_ANTENNA_BUILD=str(tmp_path / "build"), STRICT_ANTENNA_THREADS="1",
                       STRICT_ANTENNA_TOP="mci_top")
    return subprocess.run(["bash", SCRIPT, str(gds)], capture_output=True, text=True, cwd=ROOT, env=environment)


def test_small_plate_passes(tmp_path):
    write_gds(tmp_path / "good.gds", 0.5)
    result = run(tmp_path, tmp_path / "good.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "STRICT_ANTENNA PASS" in result.stdout


def test_large_plate_fails(tmp_path):
    write_gds(tmp_path / "bad.gds", 3.0)
    result = run(tmp_path, tmp_path / "bad.gds")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Ant.b_Metal1" in result.stdout
    assert "STRICT_ANTENNA FAIL" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.gds")
    assert result.returncode == 1
    assert "is missing" in result.stdout

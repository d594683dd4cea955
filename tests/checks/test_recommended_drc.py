# Recommended TopMetal2 spacing check

import os
import subprocess

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "recommended_drc.sh")


def write_gds(path, gap_um):
    """Two TopMetal2 lines of 8 x 100 um, gap_um apart."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mci_top")
    um = lambda x: int(round(x * 1000))
    topmetal2 = layout.layer(134, 0)
    top.shapes(topmetal2).insert(db.Box(um(0), um(0), um(8.0), um(100.0)))
    top.shapes(topmetal2).insert(db.Box(um(8.0 + gap_um), um(0), um(16.0 + gap_um), um(100.0)))
    layout.write(str(path))


def run(tmp_path, gds):
    environment = dict(os.environ, RECOMMENDED_DRC_BUILD=str(tmp_path / "build"), RECOMMENDED_DRC_THREADS="1")
    result = subprocess.run(["bash", SCRIPT, str(gds), "mci_top"], capture_output=True, text=True, cwd=ROOT,
                            env=environment)
    print(result.stdout + result.stderr)
    return result


def test_wide_lines_at_5um_pass(tmp_path):
    write_gds(tmp_path / "good.gds", 5.0)
    result = run(tmp_path, tmp_path / "good.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "TM2.bR: 0 marker(s)" in result.stdout
    assert "RECOMMENDED_DRC PASS" in result.stdout


def test_wide_lines_at_2um_fail(tmp_path):
    write_gds(tmp_path / "bad.gds", 2.0)
    result = run(tmp_path, tmp_path / "bad.gds")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "TM2.b: 0 marker(s)" in result.stdout
    assert "TM2.bR: 2 marker(s)" in result.stdout
    assert "RECOMMENDED_DRC FAIL" in result.stdout


def test_missing_gds_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.gds")
    assert result.returncode == 1
    assert "is missing" in result.stdout
    assert "RECOMMENDED_DRC FAIL" in result.stdout

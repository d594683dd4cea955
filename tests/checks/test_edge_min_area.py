# Lane-edge minimum-area check

import os
import subprocess
import sys

import klayout.db as db
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "edge_min_area.py")
METALS = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}


def write_gds(path, with_pad=True, with_lane=True):
    """A lane of 100 x 100 um at (10, 10) with a short Metal4 wire 1.34 um inside its west edge."""
    layout = db.Layout()
    layout.dbu = 0.001
    lane = layout.create_cell("mci_lane")
    top = layout.create_cell("mci_top")
    via = layout.create_cell("VIA_Via4_YX")
    layers = {n: layout.layer(*ld) for n, ld in METALS.items()}
    um = lambda x: int(round(x * 1000))
    # Long wires on every metal along the west edge, so each rule has shapes to judge
    for n, index in layers.items():
        lane.shapes(index).insert(db.Box(um(1.0 + n), um(20), um(1.2 + n), um(60)))
    # The short wire (0.2 x 0.675 um = 0.135 um2) and the via's Metal4 pad that makes it legal
    lane.shapes(layers[4]).insert(db.Box(um(1.34), um(70.0), um(1.54), um(70.675)))
    via.shapes(layers[4]).insert(db.Box(um(-0.105), um(-0.145), um(0.105), um(0.145)))
    if with_pad:
        lane.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Point(um(1.44), um(69.955)))))
    if with_lane:
        top.insert(db.CellInstArray(lane.cell_index(), db.Trans(db.Point(um(10), um(10)))))
    layout.write(path)


def run(gds, deck=None):
    command = [sys.executable, SCRIPT, "--gds", str(gds), "--band", "5"]
    if deck:
        command += ["--deck", str(deck)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_legal_wire_passes(tmp_path):
    write_gds(tmp_path / "good.gds")
    result = run(tmp_path / "good.gds")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "EDGE_MIN_AREA PASS" in result.stdout


def test_wire_without_its_pad_fails(tmp_path):
    write_gds(tmp_path / "bad.gds", with_pad=False)
    result = run(tmp_path / "bad.gds")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "M4.d 0.1350 um2 < 0.144" in result.stdout
    assert "EDGE_MIN_AREA FAIL" in result.stdout


def test_missing_lane_fails(tmp_path):
    write_gds(tmp_path / "nolane.gds", with_lane=False)
    result = run(tmp_path / "nolane.gds")
    assert result.returncode == 2
    assert "no instance of mci_lane" in result.stderr


def test_missing_gds_fails(tmp_path):
    result = run(tmp_path / "absent.gds")
    assert result.returncode == 2
    assert "no GDS" in result.stderr


def test_deck_without_rule_fails(tmp_path):
    write_gds(tmp_path / "good.gds")
    deck = tmp_path / "deck.drc"
    deck.write_text('Metal4 = source.polygons("50/0")\n')
    result = run(tmp_path / "good.gds", deck)
    assert result.returncode == 2
    assert "has no rule M1.d" in result.stderr

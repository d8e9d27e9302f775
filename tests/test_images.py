# ==============================================================
#  test_images.py  Clock-tree and drop-map picture scripts
# ==============================================================

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DROP_MAP = ROOT / "scripts" / "drop_map_image.py"
CLOCK_TREE = ROOT / "scripts" / "clock_tree_image.py"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script), *map(str, arguments)], capture_output=True, text=True,
                          timeout=120)


def write_nodes(path, net, rows):
    path.write_text(HEADER + "".join(f"{name},{net},M1,{x},{y},{volts}\n" for name, x, y, volts in rows))
    return path


# Drop map of a small grid
def test_drop_map_image_marks_worst_nodes(tmp_path):
    power = write_nodes(tmp_path / "VDD.voltage.csv", "VDD",
                        [("a", 1.0, 1.0, 0.699), ("b", 10.0, 20.0, 0.63), ("c", 30.0, 5.0, 0.69)])
    ground = write_nodes(tmp_path / "VSS.voltage.csv", "VSS",
                         [("a", 1.0, 1.0, 0.001), ("b", 10.0, 20.0, 0.002), ("d", 30.0, 5.0, 0.014)])
    image = tmp_path / "drop_map.png"
    result = run(DROP_MAP, power, ground, image, "--limits", ROOT / "signoff" / "l2c_slice.limits.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "VDD worst 10.00% (70.00 mV) at (10.000, 20.000) b" in result.stdout
    assert "VSS worst 2.00% (14.00 mV) at (30.000, 5.000) d" in result.stdout
    assert image.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


# Bad inputs must be rejected
@pytest.mark.parametrize("case, message", [
    ("drop_map_unparsed.csv", "line 3 not parsed"),
    ("drop_map_header_only.csv", "holds no nodes"),
    ("missing.voltage.csv", "not found"),
])
def test_drop_map_image_rejects_bad_nodes(tmp_path, case, message):
    ground = write_nodes(tmp_path / "VSS.voltage.csv", "VSS", [("a", 1.0, 1.0, 0.001)])
    image = tmp_path / "drop_map.png"
    result = run(DROP_MAP, CASES / case, ground, image)
    assert result.returncode == 1
    assert "DROP MAP FAIL" in result.stdout and message in result.stdout
    assert not image.exists()


def test_drop_map_image_rejects_empty_file(tmp_path):
    power = tmp_path / "VDD.voltage.csv"
    power.write_text("")
    result = run(DROP_MAP, power, power, tmp_path / "drop_map.png")
    assert result.returncode == 1
    assert "DROP MAP FAIL" in result.stdout and "is empty" in result.stdout


def test_drop_map_image_rejects_node_above_supply(tmp_path):
    power = write_nodes(tmp_path / "VDD.voltage.csv", "VDD", [("a", 1.0, 1.0, 0.75)])
    result = run(DROP_MAP, power, power, tmp_path / "drop_map.png")
    assert result.returncode == 1
    assert "above the 0.7 V supply" in result.stdout


def test_clock_tree_image_rejects_missing_database(tmp_path):
    image = tmp_path / "clock_tree.png"
    result = run(CLOCK_TREE, tmp_path / "6_final.odb", image)
    assert result.returncode == 1
    assert "CLOCK TREE IMAGE FAIL" in result.stdout and "not found" in result.stdout
    assert not image.exists()

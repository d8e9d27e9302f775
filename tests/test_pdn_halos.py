# ==============================================================
#  test_pdn_halos.py  Macro halos of the power grid script
# ==============================================================

import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "pdn_bank_renamed.def"
LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
SCRIPT = """
read_lef {lef}/asap7_tech_1x_201209.lef
read_lef {lef}/asap7sc7p5t_28_R_1x_220121a.lef
foreach master {{fakeram7_256x256 fakeram7_256x32 fakeram7_128x64}} {{
  read_lef {lef}/$master.lef
}}
read_def {floorplan}
source {pdn}
foreach name [lsort [array names ::pdn_macro_halo]] {{
  puts "HALO $name $::pdn_macro_halo($name)"
}}
"""


def halos(tmp_path, floorplan):
    script = tmp_path / "halos.tcl"
    script.write_text(SCRIPT.format(lef=LEF, floorplan=floorplan, pdn=ROOT / "flow" / "pdn.tcl"))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, timeout=300)
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("HALO "):
            _, name, *sides = line.split()
            found[name.replace("\\", "")] = [float(side) for side in sides]
    return result, found


# Flat and kept bank names
@pytest.mark.parametrize("separator", [".", "/"])
def test_halos_follow_the_bank_names(tmp_path, separator):
    floorplan = tmp_path / "floorplan.def"
    floorplan.write_text(CASE.read_text().replace("u_east_bank/", f"u_bank_east{separator}")
                         .replace("u_west_bank/", f"u_bank_west{separator}"))
    result, found = halos(tmp_path, floorplan)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(found) == 20
    assert found[f"u_bank_east{separator}g_way[4].u_data.u_macro"] == [2.0, 0.1, 0.1, 0.1]
    assert found[f"u_bank_west{separator}g_way[0].u_data.u_macro"] == [0.1, 0.1, 2.0, 0.1]
    assert found[f"u_bank_west{separator}g_way[1].u_check.u_macro"] == [1.4, 0.1, 0.1, 0.1]
    assert found[f"u_bank_east{separator}g_way[7].u_check.u_macro"] == [0.1, 0.1, 0.1, 0.1]
    assert found["u_tag_ram2.u_macro"] == [0.1, 0.1, 3.45, 0.1]


# Bad input must be rejected
def test_unmatched_macro_stops_the_grid(tmp_path):
    result, found = halos(tmp_path, CASE)
    assert result.returncode != 0
    assert "FLW-0073" in result.stdout + result.stderr
    assert "matches no halo pattern" in result.stdout + result.stderr
    assert not found

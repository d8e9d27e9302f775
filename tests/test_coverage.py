# ==============================================================
#  test_coverage.py  Verdicts of the RTL coverage check
# ==============================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "coverage.py"


def score(data, work):
    return subprocess.run([sys.executable, str(SCRIPT), "--data", str(data), "--work", str(work)],
                          cwd=ROOT, capture_output=True, text=True)


# The lockstep run alone leaves the write-back path unexercised
def test_low_figures_fail(tmp_path):
    result = score(ROOT / "tests" / "cases" / "coverage_lockstep_only.dat", tmp_path)
    assert result.returncode == 1
    assert "COVERAGE lines 63.5% (75 of 118)" in result.stdout
    assert "COVERAGE branches 50.9% (26 of 51)" in result.stdout
    assert (tmp_path / "report.txt").is_file()


def test_no_rtl_points_fail(tmp_path):
    data = tmp_path / "empty.dat"
    data.write_text("# SystemC::Coverage-3\n")
    result = score(data, tmp_path)
    assert result.returncode == 1
    assert "COVERAGE FAIL: no RTL coverage points found" in result.stdout


def test_missing_data_fails(tmp_path):
    result = score(tmp_path / "absent.dat", tmp_path)
    assert result.returncode == 1
    assert "COVERAGE FAIL" in result.stdout

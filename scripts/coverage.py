#!/usr/bin/env python3
# ==============================================================
#  coverage.py  Line and branch coverage of the RTL
# ==============================================================

import argparse
import collections
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAR = 90.0
RUN_SECONDS = 1200
BRANCH_ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}

# Exclusions: file, text on the point's line, arm, reason, and a pattern of the
# RTL that the reason rests on, so the exclusion lapses with the design choice
REFILLS_ONE = ("rtl/l2c_pkg.sv", r"localparam\s+int\s+REFILLS\s*=\s*1\s*;")
EXCLUSIONS = [
    ("rtl/l2c_refill.sv", "if (install_pick == 2'(entry))", "else",
     "REFILLS is 1, so the loop has one entry and the pick always matches it", REFILLS_ONE),
    ("rtl/l2c_refill.sv", "if (failed_entry == 2'(entry))", "else",
     "REFILLS is 1, so the loop has one entry and the failed entry always matches it", REFILLS_ONE),
    ("rtl/l2c_refill.sv", "default: begin", "case",
     "the state register is reset to STATE_IDLE and only ever loaded with the five named states",
     ("rtl/l2c_refill.sv", r"STATE_INSTALL\s*=\s*3'd4\s*\n\s*\}")),
]

# Clock gate cell of the kit, which the kit's own model gives only with timing checks
CELL_MODELS = """\
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

# Only the RTL is instrumented
CONTROL = """\
`verilator_config
coverage_off -file "*tb/*"
coverage_off -file "*cells.sv"
"""

# The testbench's test sequence becomes one coroutine of some 200,000 lines, which
# GCC takes ten minutes to optimise. Its file is moved to the slow class list, so it
# is compiled at -O0 and archived behind the fast files. The fast files' copies of
# shared templates (the testbench's associative arrays) are then the ones linked, so
# the runs keep their speed.
SEQUENCE_BYTES = 4_000_000


class CoverageError(Exception):
    pass


def fail(message):
    raise CoverageError(message)


def percent(hit, total):
    return int(1000 * hit / total) / 10 if total else 0.0


# --------------------------------------------------------------
#  Build
# --------------------------------------------------------------

def build(design, work, jobs):
    for tool in ("verilator", "make", "c++"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    models = [ROOT / "tb" / "models" / f"{macro}.sv" for macro in design["macros"]]
    for path in models:
        if not path.is_file():
            fail(f"macro model {path.relative_to(ROOT)} not found")

    bench = design["bench"]
    (work / "cells.sv").write_text(CELL_MODELS)
    (work / "coverage.vlt").write_text(CONTROL)
    include = sorted({"rtl", "rtl/mem", *design["inc"], *bench["inc"]})

    command = ["verilator", "--cc", "--exe", "--main", "--timing",
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--assert", "--coverage-line", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(work / "obj"), "--prefix", "Vbench", "-o", "bench",
               "--top-module", bench["top"]]
    command += [f"-I{folder}" for folder in include]
    command += [str(work / "coverage.vlt")] + [str(path) for path in models] + [str(work / "cells.sv")]
    command += design["files"] + bench["files"]
    shutil.rmtree(work / "obj", ignore_errors=True)
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"verilator failed, see {work / 'build.log'}")

    # Test sequence to the slow class list
    obj = work / "obj"
    classes = obj / "Vbench_classes.mk"
    text = classes.read_text()
    for path in sorted(obj.glob("Vbench*.cpp")):
        entry = f"  {path.stem} \\\n"
        if path.stat().st_size > SEQUENCE_BYTES and entry in text:
            text = text.replace(entry, "", 1).replace("VM_CLASSES_SLOW += \\\n", "VM_CLASSES_SLOW += \\\n" + entry, 1)
    classes.write_text(text)

    command = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{jobs}",
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OPT_SLOW=-O0", "OBJCACHE="]
    with open(work / "build.log", "a") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"C++ build failed, see {work / 'build.log'}")
    if not (obj / "bench").is_file():
        fail("no bench executable was built")


# --------------------------------------------------------------
#  Runs
# --------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def run_one(work, plusargs, period_ns):
    name = run_name(plusargs)
    log_path = work / "runs" / f"{name}.log"
    data_path = work / "runs" / f"{name}.dat"
    command = [str(work / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={period_ns:g}", f"+verilator+coverage+file+{data_path}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return name, f"timed out after {RUN_SECONDS} s", time.monotonic() - start
    text = log_path.read_text(errors="replace")
    seconds = time.monotonic() - start
    if code:
        return name, f"exit code {code}", seconds
    if "BENCH FAIL" in text or "%Error" in text or re.search(r"[Aa]ssertion failed", text):
        return name, "failure reported in the log", seconds
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        return name, "no BENCH PASS", seconds
    if not data_path.is_file():
        return name, "no coverage data written", seconds
    return name, None, seconds


def chosen_runs(design, only):
    runs = design["bench"]["plusargs"]
    if only:
        runs = [plusargs for plusargs in runs if run_name(plusargs) in only]
        if len(runs) != len(set(only)):
            fail(f"unknown run in {sorted(only)}")
    return runs


def run_all(design, work, jobs, runs):
    shutil.rmtree(work / "runs", ignore_errors=True)
    (work / "runs").mkdir(parents=True)
    period_ns = design["clocks"][0]["period_ns"]

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(work, plusargs, period_ns), runs))
    for name, problem, seconds in results:
        print(f"COVERAGE run {name} {'passed' if problem is None else 'FAILED: ' + problem} ({seconds:.0f} s)")
    failed = [name for name, problem, _ in results if problem]
    if failed:
        fail(f"{len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
    return [work / "runs" / f"{name}.dat" for name, _, _ in results]


def merge(work, data):
    if shutil.which("verilator_coverage") is None:
        fail("verilator_coverage not found")
    merged = work / "merged.dat"
    for command in (["verilator_coverage", "--write", str(merged), *map(str, data)],
                    ["verilator_coverage", "--write-info", str(work / "merged.info"), str(merged)]):
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        if result.returncode:
            fail(f"{' '.join(command[:2])} failed: {result.stderr.strip()}")
    return merged


# --------------------------------------------------------------
#  Figures
# --------------------------------------------------------------

def read_points(path):
    points = collections.defaultdict(int)
    extent = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        if not line.startswith("C '"):
            continue
        match = re.match(r"C '(.*)' (\d+)$", line)
        if not match:
            fail(f"unreadable coverage line in {path}: {line[:60]!r}")
        fields = dict(part.split("\x02", 1) for part in match.group(1).split("\x01") if "\x02" in part)
        if not {"f", "l", "n", "o"} <= fields.keys():
            fail(f"coverage point without file, line, column or kind in {path}")
        if not fields["f"].startswith("rtl/"):
            continue
        # Instances of one module count as one
        key = (fields["f"], int(fields["l"]), int(fields["n"]), fields["o"])
        points[key] += int(match.group(2))
        extent[key] = fields.get("S", "")
    return points, extent


# A point holds its own line, where the condition is, and the lines of its statements
def lines_of(key, span):
    numbers = {key[1]}
    for part in filter(None, span.split(",")):
        first, _, last = part.partition("-")
        numbers.update(range(int(first), int(last or first) + 1))
    return numbers


def source_line(file, number):
    path = ROOT / file
    if not path.is_file():
        return ""
    lines = path.read_text(errors="replace").splitlines()
    return lines[number - 1].strip() if 0 < number <= len(lines) else ""


def excluded_points(points):
    chosen = {}
    files = {key[0] for key in points}
    for file, text, arm, reason, (basis_file, basis) in EXCLUSIONS:
        if text not in (ROOT / file).read_text(errors="replace"):
            fail(f"exclusion text {text!r} is no longer in {file}")
        if not re.search(basis, (ROOT / basis_file).read_text(errors="replace")):
            fail(f"exclusion {file} {arm} {text!r} rests on {basis!r}, no longer in {basis_file}")
        matched = [key for key in points
                   if key[0] == file and key[3] == arm and text in source_line(file, key[1])]
        if file in files and not matched:
            fail(f"exclusion {file} {arm} {text!r} matches no point")
        for key in matched:
            chosen[key] = reason
    return chosen


def figures(points, extent, excluded):
    line_hits = collections.defaultdict(int)
    line_kept = set()
    for key, count in points.items():
        for number in lines_of(key, extent[key]):
            line_hits[(key[0], number)] += count
            if key not in excluded:
                line_kept.add((key[0], number))
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    for (file, number) in line_kept:
        table[file][1] += 1
        table[file][0] += line_hits[(file, number)] > 0
    for key, count in points.items():
        if key[3] in BRANCH_ARMS and key not in excluded:
            table[key[0]][3] += 1
            table[key[0]][2] += count > 0
    uncovered_lines = sorted(line for line in line_kept if line_hits[line] == 0)
    uncovered_arms = sorted(key for key, count in points.items()
                            if key[3] in BRANCH_ARMS and key not in excluded and count == 0)
    return table, uncovered_lines, uncovered_arms


def info_lines(path):
    hit = total = 0
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("SF:"):
            current = line[3:]
        elif line.startswith("DA:") and current and current.startswith("rtl/"):
            total += 1
            hit += int(line.split(",")[1]) > 0
    return hit, total


def report(points, extent, work, info):
    if not points:
        fail("no RTL coverage points found")
    excluded = excluded_points(points)
    table, uncovered_lines, uncovered_arms = figures(points, extent, excluded)

    line_hit = sum(row[0] for row in table.values())
    line_total = sum(row[1] for row in table.values())
    arm_hit = sum(row[2] for row in table.values())
    arm_total = sum(row[3] for row in table.values())
    if line_total == 0 or arm_total == 0:
        fail("zero lines or branches found")

    # Before exclusions the line count must agree with the lcov export
    raw, _, _ = figures(points, extent, {})
    raw_lines = (sum(row[0] for row in raw.values()), sum(row[1] for row in raw.values()))
    raw_arms = (sum(row[2] for row in raw.values()), sum(row[3] for row in raw.values()))
    if info is not None and raw_lines != info_lines(info):
        fail(f"line figures {raw_lines} disagree with {info.name} {info_lines(info)}")

    rows = [f"{'File':32} {'Lines':>15} {'%':>6}   {'Branches':>11} {'%':>6}"]
    for file in sorted(table):
        hit, total, arms, arm_count = table[file]
        arm_percent = f"{percent(arms, arm_count):.1f}" if arm_count else "-"
        rows.append(f"{file:32} {hit:>6,} of {total:>5,} {percent(hit, total):>6.1f}   "
                    f"{arms:>4,} of {arm_count:>4,} {arm_percent:>6}")
    rows.append(f"{'Total':32} {line_hit:>6,} of {line_total:>5,} {percent(line_hit, line_total):>6.1f}   "
                f"{arm_hit:>4,} of {arm_total:>4,} {percent(arm_hit, arm_total):>6.1f}")
    rows.append(f"{'Before exclusions':32} {raw_lines[0]:>6,} of {raw_lines[1]:>5,} "
                f"{percent(*raw_lines):>6.1f}   {raw_arms[0]:>4,} of {raw_arms[1]:>4,} {percent(*raw_arms):>6.1f}")
    rows.append("")
    rows.append("Uncovered lines")
    rows += [f"  {file}:{number}  {source_line(file, number)}" for file, number in uncovered_lines] or ["  none"]
    rows.append("Uncovered branch arms")
    rows += [f"  {file}:{number}:{column}  {arm:9}  {source_line(file, number)}"
             for file, number, column, arm in uncovered_arms] or ["  none"]
    rows.append("Excluded")
    reasons = collections.defaultdict(list)
    for key, reason in excluded.items():
        reasons[reason].append(key)
    for reason, keys in sorted(reasons.items(), key=lambda item: min(item[1])):
        for file, number, column, arm in sorted(keys):
            rows.append(f"  {file}:{number}:{column}  {arm:9}  {source_line(file, number)}")
        rows.append(f"    because {reason}")
    if not excluded:
        rows.append("  none")
    text = "\n".join(rows) + "\n"
    (work / "report.txt").write_text(text)
    print(text, end="")

    passed = True
    for name, hit, total in (("lines", line_hit, line_total), ("branches", arm_hit, arm_total)):
        print(f"COVERAGE {name} {percent(hit, total):.1f}% ({hit:,} of {total:,})")
        passed &= 100 * hit >= BAR * total
    return passed


# --------------------------------------------------------------
#  Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="line and branch coverage of the RTL under the testbench")
    parser.add_argument("--work", default="build/coverage", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs and parallel runs")
    parser.add_argument("--only", action="append", default=[], metavar="RUN",
                        help="one run by name, such as test=lockstep (repeatable)")
    parser.add_argument("--data", help="score this coverage file instead of building and running")
    arguments = parser.parse_args()

    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if arguments.data:
            if not Path(arguments.data).is_file():
                fail(f"{arguments.data} not found")
            merged, info = Path(arguments.data), None
        else:
            design = json.loads((ROOT / "design.json").read_text())
            runs = chosen_runs(design, arguments.only)
            build(design, work, arguments.jobs)
            print(f"COVERAGE build done ({time.monotonic() - start:.0f} s)")
            merged = merge(work, run_all(design, work, arguments.jobs, runs))
            info = work / "merged.info"
        points, extent = read_points(merged)
        passed = report(points, extent, work, info)
    except CoverageError as error:
        print(f"COVERAGE FAIL: {error}")
        return 1
    except (OSError, ValueError, KeyError) as error:
        print(f"COVERAGE FAIL: {type(error).__name__}: {error}")
        return 1

    print(f"COVERAGE {'PASS' if passed else 'FAIL'}: bar {BAR:g}% for lines and branches "
          f"({time.monotonic() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

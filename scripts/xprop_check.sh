#!/usr/bin/env bash
# ==============================================================
#  xprop_check.sh  Unknown control outputs after reset, Icarus
# ==============================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${XPROP_WORK:-$root/build/dft/xprop}
patch_file=${1:-}
netlist=${XPROP_NETLIST:-}

for tool in yosys iverilog vvp python3 patch; do
  command -v $tool >/dev/null || { echo "XPROP FAIL: $tool not found"; exit 1; }
done

lib_dir=$flow_home/platforms/asap7/lib/NLDM
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_model" ] || { echo "XPROP FAIL: $cell_model not found"; exit 1; }

rm -rf "$work"
mkdir -p "$work"

# Sources
python3 - "$root/design.json" > "$work/design.sh" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print("top=" + design["top"])
print("files=(" + " ".join(design["files"]) + ")")
print("macros=(" + " ".join(design["macros"]) + ")")
PY
source "$work/design.sh"

# A netlist of the flow, given in XPROP_NETLIST, takes the place of the
# elaborated RTL. It needs the kit's models of every Vt, which the scan
# shift simulation builds without their timing checks.
if [ -n "$netlist" ]; then
  [ -z "$patch_file" ] || { echo "XPROP FAIL: a patch applies to the RTL, not to a netlist"; exit 1; }
  [ -f "$netlist" ] || { echo "XPROP FAIL: $netlist not found"; exit 1; }
  design_file=$(realpath "$netlist")
  python3 -c 'import sys; from pathlib import Path; sys.path.insert(0, sys.argv[1]); import scan_shift_sim; scan_shift_sim.cell_library(Path(sys.argv[2]))' \
    "$root/scripts" "$work" || { echo "XPROP FAIL: cell models"; exit 1; }
  cell_model=$work/cells.v
else
  # A patch is applied to a copy of the RTL, never to the checkout.
  source_root=$root
  if [ -n "$patch_file" ]; then
    patch_file=$(realpath "$patch_file")
    source_root=$work/patched
    mkdir -p "$source_root"
    (cd "$root" && cp --parents "${files[@]}" "$source_root")
    patch -s -p1 -d "$source_root" < "$patch_file"
  fi

  # Elaboration
  # Icarus cannot read the RTL's packed structures and arrays of them, so
  # yosys elaborates it into plain Verilog first. Only proc runs, whose
  # constant folding keeps every x, so an if on an unknown condition becomes
  # a mux that merges both branches.
  {
    echo "read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    for macro in "${macros[@]}"; do
      echo "read_liberty -lib $lib_dir/$macro.lib"
    done
    echo "read_slang --top $top ${files[*]/#/$source_root/}"
    echo "hierarchy -top $top"
    echo "proc"
    echo "bwmuxmap"
    echo "opt_clean"
    echo "write_verilog -noattr $work/${top}_elab.v"
  } > "$work/elaborate.ys"

  TMPDIR=/tmp yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 || {
    grep -E "error|ERROR" "$work/elaborate.log" | head -20
    echo "XPROP FAIL: elaboration"
    exit 1
  }
  design_file=$work/${top}_elab.v
fi

# Simulation
{
  ls "$root"/tb/models/*.sv
  echo "$cell_model"
  echo "$design_file"
  echo "$root/tests/xprop/l2c_xprop_top.sv"
} > "$work/sources.f"

iverilog -g2012 -s l2c_xprop_top -o "$work/xprop.vvp" -f "$work/sources.f" > "$work/compile.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  echo "XPROP FAIL: compilation"
  exit 1
}

timeout 600 vvp -n "$work/xprop.vvp" > "$work/run.log" 2>&1 || true
grep -E "^XPROP" "$work/run.log" | grep -vE "^XPROP (PASS|FAIL)" | head -20
grep -E "^XPROP (PASS|FAIL)" "$work/run.log" || true

verdict=$(grep -E "^XPROP (PASS|FAIL)" "$work/run.log" | tail -1 | cut -d' ' -f2)
if [ "$verdict" = "PASS:" ]; then
  exit 0
fi
[ -n "$verdict" ] || echo "XPROP FAIL: no verdict, see $work/run.log"
exit 1

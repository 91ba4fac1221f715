#!/usr/bin/env bash
# Four-state reset simulation of gusset_llr in Icarus
# Usage: scripts/reset_xcheck.sh [CASE_DIR]
# Every .sv or .v file in CASE_DIR is added as a further top module named after the file.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

case_dir=${1:-}
name=${case_dir:+$(basename "$case_dir")}
# GUSSET_DESIGN names another design description, such as the ECO's patched copy
design=${GUSSET_DESIGN:-design.json}
label=${GUSSET_DESIGN_LABEL:-}
out=build/x4/reset_xcheck${label:+_$label}${name:+_$name}
mkdir -p "$out" || exit 2

# Sources from the design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#rtl[@]} -eq 0 ]; then
  echo "RESET XCHECK FAIL: $design names no RTL files"
  exit 1
fi

sources=("${rtl[@]}" tb/models/*.v tests/models/ICGx1_ASAP7_75t_R.v tests/reset_xcheck_tb.sv)
tops=(-s reset_xcheck_tb)
if [ -n "$case_dir" ]; then
  shopt -s nullglob
  extra=("$case_dir"/*.sv "$case_dir"/*.v)
  if [ ${#extra[@]} -eq 0 ]; then
    echo "RESET XCHECK FAIL: no sources in $case_dir"
    exit 1
  fi
  for file in "${extra[@]}"; do
    sources+=("$file")
    module=$(basename "$file")
    tops+=(-s "${module%.*}")
  done
fi

# Build
if ! iverilog -g2012 -o "$out/sim.vvp" "${tops[@]}" "${sources[@]}" > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  echo "RESET XCHECK FAIL: iverilog failed"
  exit 1
fi

# Run
vvp -n "$out/sim.vvp" > "$out/vvp.log" 2>&1
status=$?
cat "$out/vvp.log"
if [ $status -ne 0 ]; then
  echo "RESET XCHECK FAIL: vvp exit status $status"
  exit 1
fi

# vvp exits with zero after some runtime errors, so the bench's own line decides.
if ! grep -q "^RESET XCHECK PASS" "$out/vvp.log"; then
  echo "RESET XCHECK FAIL: no PASS line in $out/vvp.log"
  exit 1
fi
if grep -q "^RESET XCHECK FAIL" "$out/vvp.log"; then
  exit 1
fi

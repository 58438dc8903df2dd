#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/isolation}")
mkdir -p "$build"
cd "$root"

# SOURCES
mapfile -t design < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
mapfile -t bench < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))')
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["clocks"][0]["period_ns"])')

# BUILD
# The bench instantiates the kit's clock-gate cell, whose own model Verilator cannot read.
verilator --binary --timing --trace -Wno-fatal -j 3 --Mdir "$build/obj" --top-module lane_dump -o lane_dump \
  tests/isolation/lane_dump.vlt tests/isolation/lane_dump.sv "${bench[@]}" "${design[@]}" tests/models/*.v \
  tests/unit/regs/icg_model.sv > "$build/build.log" 2>&1

# RUN
"$build/obj/lane_dump" +verilator+quiet +test=fifth_load "+period_ns=$period" "+vcd=$build/lanes.vcd" | tee "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || ! grep -q "^BENCH PASS" "$build/run.log"; then
  echo "fifth_load_vcd: the fifth-load run failed, see $build/run.log" >&2
  exit 1
fi
echo "fifth_load_vcd: $build/lanes.vcd"

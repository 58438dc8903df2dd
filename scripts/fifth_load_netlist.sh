#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "fifth_load_netlist: $1"
  echo "operand_isolation: cannot run on the netlist: FAIL"
  exit 1
}

database=$(realpath -m "${1:-$root/build/flow/results/asap7/sylph_ce/base/6_final.odb}")
out=$(realpath -m "${2:-$root/build/isolation_netlist}")
mkdir -p "$out" || fail "cannot create $out"
cd "$root"

for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "database $database not found"

# NETLIST
rm -f "$out/netlist.v" "$out/netlist_sim.v" "$out/lanes.vcd"
ISOLATION_DB=$database ISOLATION_NETLIST=$out/netlist.v \
  timeout 600 openroad -no_init -no_splash -exit tests/isolation/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "OpenROAD could not write the netlist, see $out/netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist written, see $out/netlist.log"

# The kit models only the R flavour of each cell, and every flavour has the same function.
sed -E -e 's/\b(SDFHx[0-9])_ASAP7_75t_(R|L|SL)\b/\1_ordered/g' \
  -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$out/netlist.v" > "$out/netlist_sim.v"

# OPERAND FLOPS
# Synthesis keeps the register name in every flop's instance name, so a lane whose operand or run
# flops are gone (merged, renamed) stops the check here instead of leaving it nothing to watch.
for lane in 0 1 2 3 4 5 6 7; do
  for register in wr_op wi_op xr_op xi_op; do
    bits=$(grep -oE "^ *\w+ +\\\\g_lane\[$lane\]\.u_lane\.$register\[[0-9]+\]" "$out/netlist_sim.v" \
      | grep -oE '[0-9]+\]$' | sort -u | wc -l)
    [ "$bits" -eq 12 ] || fail "lane $lane has $bits flops of $register, expected 12"
  done
  grep -qF "\\g_lane[$lane].u_lane.run\$" "$out/netlist_sim.v" || fail "lane $lane has no run flop"
done

# MODELS
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  tests/isolation/netlist_flops.v
  tests/models/fakeram_256x128.v
  tests/models/fakeram_256x64.v
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "model $model not found"
done

cells=$(awk '$1 !~ /^(module|input|output|inout|wire|assign)$/ && $3 ~ /^\(/ { print $1 }' \
  "$out/netlist_sim.v" | grep -E '^[A-Za-z_][A-Za-z0-9_]*$' | sort -u)
[ -n "$cells" ] || fail "no cells found in $out/netlist_sim.v"
defined=$(grep -hoE '^\s*module\s+[A-Za-z0-9_]+' "${models[@]}" | awk '{ print $2 }' | sort -u)
missing=$(comm -23 <(echo "$cells") <(echo "$defined"))
[ -z "$missing" ] || fail "no model for $(echo $missing)"
unordered=$(echo "$cells" | grep -E '^(DFF|DHL|DLL|SDF)' | grep -v '_ordered$')
[ -z "$unordered" ] || fail "no ordered model for the flops $(echo $unordered)"

# BUILD
mapfile -t bench < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))')
period=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["clocks"][0]["period_ns"])')
[ ${#bench[@]} -gt 0 ] && [ -n "$period" ] || fail "no bench or core_clk period in design.json"

rm -rf "$out/obj"
timeout 3600 verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --output-split 20000 --output-split-cfuncs 2000 --Mdir "$out/obj" --top-module lane_dump -o lane_dump \
  tests/isolation/netlist_dump.vlt tests/isolation/lane_dump.sv "${bench[@]}" "$out/netlist_sim.v" "${models[@]}" \
  > "$out/build.log" 2>&1 || fail "the netlist bench did not build, see $out/build.log"

# RUN
timeout 7200 "$out/obj/lane_dump" +verilator+quiet +test=fifth_load "+period_ns=$period" "+vcd=$out/lanes.vcd" \
  > "$out/run.log" 2>&1
status=$?
grep '^\[fifth_load\]' "$out/run.log"
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$out/run.log" || ! grep -q "^BENCH PASS" "$out/run.log"; then
  fail "the fifth-load run on the netlist failed (status $status), see $out/run.log"
fi

# CHECK
python3 scripts/operand_isolation.py --netlist "$out/lanes.vcd"

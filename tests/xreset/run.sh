#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/xreset}
here=$root/tests/xreset
mkdir -p "$out"
cd "$root"

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "kit cell models not found at $kit_cells"

# BUILD
# The kit's clock-gate model passes an unknown enable on as an unknown clock edge, which a register
# takes as a rising edge. The strict model gives no edge instead, so only it shows a gate that is
# not forced open during reset.
rtl=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))') \
  || fail "cannot read design.json"
memories="tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v"

# The ID that the register port must read is the reference model's.
id=$(python3 -c 'import json, os, runpy; model = json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["model"]; print("%08x" % runpy.run_path(model)["ID_VALUE"])') \
  || fail "cannot read the ID from the model"

iverilog -g2012 -o "$out/kit.vvp" -s xreset_tb "$here/xreset_tb.sv" $rtl $memories "$kit_cells" \
  > "$out/build_kit.log" 2>&1 || fail "build with the kit's gate failed, see $out/build_kit.log"
iverilog -g2012 -o "$out/strict.vvp" -s xreset_tb "$here/xreset_tb.sv" $rtl $memories \
  "$here/icg_strict.sv" > "$out/build_strict.log" 2>&1 \
  || fail "build with the strict gate failed, see $out/build_strict.log"

# RUNS
# A run that must fail passes only when the bench reports an unknown control output.
passed=0
failed=0

run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local log="$out/$name.log"
  timeout 60 vvp -n "$out/$model.vvp" "$@" +id=$id > "$log" 2>&1
  local verdict=fail
  if grep -q '^XRESET PASS' "$log" && ! grep -q '^FAIL\|^ERROR' "$log"; then
    verdict=pass
  fi
  if [ "$expect" = pass ] && [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "$name: pass, $(grep -m1 ' checks, ' "$log")"
  elif [ "$expect" = fail ] && [ "$verdict" = fail ] && grep -q '^FAIL.*unknown' "$log"; then
    passed=$((passed + 1))
    echo "$name: fails as it must, $(grep -m1 ' checks, ' "$log")"
  else
    failed=$((failed + 1))
    echo "$name: unexpected result, see $log"
    grep '^FAIL\|^ERROR' "$log" | head -n 5
  fi
}

# The reset register takes the pin one edge ahead of the gates' enable registers, and they take it
# one edge ahead of the gated registers. Three edges are therefore the shortest core reset that
# leaves the outputs known when the pin is first sampled high from a random state; two must fail.
run min_reset          kit    pass
run min_reset_idle_x   kit    pass +idle_x
run strict_min_reset   strict pass
run strict_three_edge  strict pass +core_reset=3
run strict_two_edge    strict fail +core_reset=2
run strict_idle_x      strict pass +core_reset=3 +idle_x
run early_pilot        kit    pass +early_pilot
run strict_early_pilot strict pass +early_pilot
run reset_pilot        kit    pass +reset_pilot
run strict_reset_pilot strict pass +reset_pilot +early_pilot
run no_core_reset      kit    fail +core_reset=0
run no_cfg_reset       kit    fail +cfg_reset=0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

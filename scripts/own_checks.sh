#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath -m "${1:-$root/build/flow/results/asap7/sylph_ce/base}")
signoff_out=$(realpath -m "${2:-$root/build/signoff}")
out=$(realpath -m "${3:-$root/build/own}")
# The ECO's checks name its sign-off configuration and design file.
name=${SIGNOFF_NAME:-sylph_ce}
export DESIGN_JSON=${DESIGN_JSON:-design.json}
mkdir -p "$out"
cd "$root"

final=$results/6_final.odb
passed=0
failed=0
summary=()

# One line a check in the summary, the whole output in its log.
check() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "== $name: $*"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    summary+=("pass  $name  $(tail -n 1 "$log")")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $(tail -n 1 "$log")")
  fi
  tail -n 4 "$log"
}

openroad_python() {
  openroad -python -no_splash -exit "$@"
}

# FINAL DATABASE
check scan_shift scripts/scan_shift.sh "$final" "$out/scan"
check gating_share openroad_python scripts/gating_share.py "$final"
check vt_share openroad_python scripts/vt_share.py "$final"
# The ECO keeps release 1.2's floorplan, so its check reads that floorplan beside the ECO's layout.
check floorplan openroad_python scripts/check_floorplan.py "$final" flow/config.mk \
  --floorplan "${FLOORPLAN_DB:-$results/2_floorplan.odb}"

# SIMULATION
check xreset tests/xreset/run.sh "$out/xreset"
check fifth_load_vcd scripts/fifth_load_vcd.sh "$out/isolation"
check operand_isolation python3 scripts/operand_isolation.py "$out/isolation/lanes.vcd"
check operand_isolation_netlist scripts/fifth_load_netlist.sh "$final" "$out/isolation_netlist"

# SIGN-OFF FIGURES
check power_ratios python3 scripts/power_ratios.py "$signoff_out/$name/report.json" \
  "$signoff_out/power_fifth_load/report.json" "$signoff_out/power_idle/report.json" --database "$final"
check ir_regions python3 scripts/ir_regions.py "$signoff_out/$name" "$final"

echo
printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
echo "$passed passed, $failed failed" | tee -a "$out/summary.txt"
[ "$failed" -eq 0 ]

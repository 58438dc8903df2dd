#!/usr/bin/env bash
# usage: route.sh RESULTS_DIR IN.odb NETS CELLS OUT.odb THREADS
set -euo pipefail

results=$1
in=$2
nets=$3
cells=$4
out=$5
threads=$6
script=$(realpath "$(dirname "$0")/route_changed.tcl")
stem=${out%.odb}
cd "$results"

# ROUNDS
# The first round routes the changed nets and the held nets with wires over added cells. A held or
# changed net that the router names in a violation is torn in the next round, which starts from
# the last round's database and routes only the named nets.
input=$in
list=$nets
for round in 1 2 3; do
  if [ $round = 1 ]; then
    tear=$cells
  else
    tear=/dev/null
  fi
  if ECO_IN=$input ECO_NETS=$list ECO_CELLS=$tear ECO_OUT=$out \
      openroad -no_splash -threads "$threads" -exit "$script" > "$stem.$round.log" 2>&1; then
    echo "route: round $round clean, see $results/$stem.$round.log"
    exit 0
  fi
  grep -E '^\[(INFO|WARNING|ERROR) FLW' "$stem.$round.log" | tail -n 8
  if [ ! -s "$stem.named.txt" ]; then
    echo "route: round $round failed with no net to tear, see $results/$stem.$round.log"
    exit 1
  fi
  cp "$out" "$stem.round$round.odb"
  cp "$stem.named.txt" "$stem.named$round.txt"
  input=$stem.round$round.odb
  list=$stem.named$round.txt
done
echo "route: not clean after $round rounds"
exit 1

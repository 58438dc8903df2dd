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
# Each round routes the changed nets and the held nets torn so far. Held nets that the router names
# in a violation join the list for the next round.
cp "$nets" "$stem.nets.txt"
for round in 1 2 3; do
  if ECO_IN=$in ECO_NETS=$stem.nets.txt ECO_CELLS=$cells ECO_OUT=$out \
      openroad -no_splash -threads "$threads" -exit "$script" > "$stem.$round.log" 2>&1; then
    echo "route: round $round clean, see $results/$stem.$round.log"
    exit 0
  fi
  grep -E '^\[(INFO|WARNING|ERROR) FLW' "$stem.$round.log" | tail -n 8
  if [ ! -s "$stem.named.txt" ]; then
    echo "route: round $round failed with no net to tear, see $results/$stem.$round.log"
    exit 1
  fi
  echo >> "$stem.nets.txt"
  cat "$stem.named.txt" >> "$stem.nets.txt"
  sort -u -o "$stem.nets.txt" "$stem.nets.txt"
done
echo "route: not clean after $round rounds"
exit 1

#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/lane}
mkdir -p "$build"

# LINT
verilator --lint-only --quiet -Wall -Wno-UNUSEDSIGNAL "$root/rtl/mac_lane.sv" "$root/rtl/booth_fw.sv" --top-module mac_lane

# VECTORS
# Random items, full-scale corners and back-to-back loads; expected sums from the model's multiplier.
PYTHONPATH="$root" python3 - "$build/items.hex" <<'PY'
import sys

import numpy as np

from model.booth import booth_fw_array

generator = np.random.default_rng(2024)
items = 1500
taps = generator.integers(-2048, 2048, (items, 8, 4))
taps[:40] = generator.choice([-2048, -2047, 2047, 0, 1, -1], (40, 8, 4))
gaps = np.where(generator.random(items) < 0.7, 0, generator.integers(1, 20, items))
with open(sys.argv[1], "w") as out:
    for item in range(items):
        wr, wi, xr, xi = (taps[item, :, k] for k in range(4))
        acc_i = int((booth_fw_array(xr, wr) - booth_fw_array(xi, wi)).sum())
        acc_q = int((booth_fw_array(xr, wi) + booth_fw_array(xi, wr)).sum())
        coef = 0
        win = 0
        for tap in range(8):
            coef |= ((int(wr[tap]) & 0xFFF) | ((int(wi[tap]) & 0xFFF) << 12)) << (24 * tap)
            win |= ((int(xr[tap]) & 0xFFF) | ((int(xi[tap]) & 0xFFF) << 12)) << (24 * tap)
        out.write(f"{gaps[item]:x} {coef:048x} {win:048x} {acc_i & 0xFFFFF:05x} {acc_q & 0xFFFFF:05x}\n")
PY

# BUILD AND RUN
verilator --binary --timing -Wno-fatal -j 4 --Mdir "$build/obj" --top-module mac_lane_tb -o mac_lane_tb \
  "$root/tests/unit/lane/mac_lane_tb.sv" "$root/rtl/mac_lane.sv" "$root/rtl/booth_fw.sv" > "$build/build.log"
"$build/obj/mac_lane_tb" +verilator+quiet "+vectors=$build/items.hex" | tee "$build/run.log" | grep -v '^- ' 
tail -5 "$build/run.log" | grep -q "^[0-9]* passed, 0 failed"

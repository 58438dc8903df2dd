#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit/booth}
mkdir -p "$build"

# LINT
verilator --lint-only --quiet -Wall "$root/rtl/booth_fw.sv"

# VECTORS
# Every corner value against all 4096 values of the other operand, then 2^20 random pairs.
count=$(PYTHONPATH="$root" python3 - "$build/vectors.hex" <<'PY'
import sys

import numpy as np

from model.booth import booth_fw_array

values = np.arange(-2048, 2048)
powers = [1 << k for k in range(11)]
corners = np.array([-2048, -2047, -2046, -1366, -1025, 0, 1023, 1365, 2046, 2047]
                   + powers + [-power for power in powers])
generator = np.random.default_rng(12345)
a = np.concatenate([np.repeat(corners, values.size), np.tile(values, corners.size),
                    generator.integers(-2048, 2048, 1 << 20)])
b = np.concatenate([np.tile(values, corners.size), np.repeat(corners, values.size),
                    generator.integers(-2048, 2048, 1 << 20)])
p = booth_fw_array(a, b)
np.savetxt(sys.argv[1], np.stack([a & 0xFFF, b & 0xFFF, p & 0xFFFF], axis=1),
           fmt=["%03x", "%03x", "%04x"])
print(a.size)
PY
)

# BUILD
verilator --binary --timing -j 4 --Mdir "$build/obj" --top-module booth_fw_tb -o booth_fw_tb \
  "$root/tests/unit/booth_fw_tb.sv" "$root/rtl/booth_fw.sv" > "$build/build.log"

# RUN
"$build/obj/booth_fw_tb" +verilator+quiet "+vectors=$build/vectors.hex" "+count=$count"

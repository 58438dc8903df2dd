#!/usr/bin/env python3
"""Write the full-load case with FIX set, for the power run of revision 2 in fixed-candidate mode.

usage: fixed_load_case.py SOURCE_ROOT FIX_CAND OUT_DIR

SOURCE_ROOT is the patched copy (build/eco/src). The case is the full-load run with ACTIVE's FIX
set, so every group takes candidate FIX_CAND. Its expectations come from the patched model.
"""
import sys
from pathlib import Path

source, fixed, out = sys.argv[1], int(sys.argv[2]), Path(sys.argv[3])
sys.path.insert(0, str(Path(source).resolve() / "tests"))
import gen_cases  # noqa: E402

prologue = gen_cases.Run.prologue


def fixed_prologue(run, sets, active, mark=1):
    prologue(run, sets, active | gen_cases.pack_active([], fixed=fixed), mark)


gen_cases.Run.prologue = fixed_prologue
run = gen_cases.run_full_load()
run.write_files(out)
lines = [line for line in (out / "full_load" / "expect.mem").read_text().splitlines() if line.strip()]
print(f"full_load with FIX_CAND {fixed}: {len(lines)} expectation lines in {out / 'full_load'}")

#!/bin/sh
set -u
out=${1:-build/unit/regs}
here=tests/unit/regs
status=0

run_bench() {
  top=$1
  shift
  mkdir -p "$out/$top"
  if ! verilator --binary --timing -Wno-fatal -j 3 --top-module "$top" -Mdir "$out/$top" -o "$top" \
       "$here/$top.sv" "$@" > "$out/$top/build.log" 2>&1; then
    echo "$top: build failed, see $out/$top/build.log"
    status=1
    return
  fi
  "$out/$top/$top" +verilator+quiet > "$out/$top/run.log" 2>&1
  rc=$?
  echo "$top: $(tail -n 1 "$out/$top/run.log")"
  if [ $rc -ne 0 ]; then
    status=1
  fi
}

run_bench tb_sync_2ff rtl/sync_2ff.sv
run_bench tb_clk_gate rtl/clk_gate.sv "$here/icg_model.sv"
run_bench tb_reg_if rtl/reg_if.sv rtl/reg_file.sv rtl/sync_2ff.sv

exit $status

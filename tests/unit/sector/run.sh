#!/usr/bin/env bash
# Builds and runs the sector unit benches with Verilator; any failure stops the script.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_sector/unit}
threads=${THREADS:-2}
cd "$root"

rtl_files=(
  rtl/htf_sram_128x64.sv
  rtl/htf_sram_32x46.sv
  rtl/htf_clock_gate.sv
  rtl/htf_table.sv
  rtl/htf_accumulator.sv
  rtl/htf_vote_lane.sv
  rtl/htf_sector_schedule.sv
  rtl/htf_sector_intake.sv
  rtl/htf_sector_vote_pipe.sv
  rtl/htf_sector_status.sv
  rtl/htf_sector.sv
  rtl/htf_peak_*.sv
  rtl/htf_rescore*.sv
  models/fakeregfile_128x64.v
  models/fakeregfile_32x46.v
  tests/unit/sector/ICGx1_ASAP7_75t_R.v
)

# The benches' reference loops are large; unrolling them only slows the C++ build.
run_bench() {
  local top=$1
  shift
  mkdir -p "$build/$top"
  verilator --binary --timing --assert --unroll-count 4 -j "$threads" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$build/$top" \
    "tests/unit/sector/$top.sv" "$@" > "$build/$top.build.log" 2>&1 \
    || { tail -20 "$build/$top.build.log"; exit 1; }
  "$build/$top/V$top" | tee "$build/$top.log"
  grep -q '^PASS' "$build/$top.log"
}

run_bench tb_accumulator rtl/htf_accumulator.sv rtl/htf_sram_128x64.sv models/fakeregfile_128x64.v
run_bench tb_sector ${rtl_files[@]}

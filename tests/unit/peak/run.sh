#!/usr/bin/env bash
# Builds and runs the peak finder and rescore unit testbench: run.sh [seed] [runs]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl_peak}
seed=${1:-1}
runs=${2:-1000}

# Loop unrolling is held low because the reference code in the bench would otherwise unroll into gigabytes of C++.
verilator --binary --timing --timescale 1ns/1ps -j 2 --unroll-count 4 \
  --top-module tb_peak -Mdir "$out/obj" \
  "$root/rtl/htf_peak_dip.sv" \
  "$root/rtl/htf_peak_list.sv" \
  "$root/rtl/htf_peak_finder.sv" \
  "$root/rtl/htf_rescore.sv" \
  "$root/tests/unit/peak/tb_peak.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

"$out/obj/Vtb_peak" +seed="$seed" +runs="$runs"

#!/usr/bin/env bash
# usage: tb/run.sh [test ...]   (no test: every run)
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"

build="${TB_BUILD:-$root/build/tb}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
period_ns="${TB_PERIOD_NS:-0.90909}"
all_tests=(workload drift_later drift_earlier block_reset reacquire loop_restart config cadence frames acquisition half_reset qtr_reset double_restart)

if [ "$#" -gt 0 ]; then
  tests=("$@")
else
  tests=("${all_tests[@]}")
fi

# TB_RTL replaces the design's file list, for another release or a changed copy
if [ -n "${TB_RTL:-}" ]; then
  read -r -a rtl_files <<< "$TB_RTL"
else
  read -r -a rtl_files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
fi

# build
mkdir -p "$build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module str_channel_tb -Itb \
  -j "$(nproc)" -Mdir "$build/obj" -o str_channel_tb \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv \
  "${rtl_files[@]}" tb/str_channel_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}

# runs
status=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  "$build/obj/str_channel_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    verdict="FAIL"
    status=1
  else
    verdict="PASS"
  fi
  printf '%-14s %s  %5.1f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || grep -m1 '^FIGURE' "$log" || true)"
done
exit "$status"

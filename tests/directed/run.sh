#!/usr/bin/env bash
# Directed tests inside rop_top: hit latency, the tracker stall, a BIST fault, the BIST run's worst cases,
# and fills while the L2 holds its write channels.
# Exits non-zero when a test fails.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench/directed
mkdir -p "$build"
cd "$root"

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module rop_directed_tb -Mdir "$build/obj" \
    "${rtl[@]}" tb/models/fakeram7_256x32.v "$cells" \
    tb/rop_tb_pkg.sv tb/stream_source.sv tb/axi_memory.sv tb/apb_master.sv tests/directed/rop_directed_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
for test in ${TESTS:-latency tracker bist_fault bist_time bist_spread write_hold write_hold_random}; do
  if "$build/obj/Vrop_directed_tb" +test=$test > "$build/$test.log" 2>&1; then
    echo "$test: pass"
  else
    echo "$test: FAIL"
    failed=1
  fi
  grep -v '^- ' "$build/$test.log" | sed 's/^/    /'
done
exit $failed

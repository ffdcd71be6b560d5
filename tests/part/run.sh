#!/bin/sh
# Builds the partition testbench with Verilator and runs every directed test.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL=${RTL:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/part/sim}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTS=${TESTS:-"hit_writeback sustained hazard miss_after_hit fill_pacing flush invalidate bist"}

BLEND="$RTL/rop_blend_pkg.sv $(ls "$RTL"/rop_blend*.sv | grep -v rop_blend_pkg.sv)"

mkdir -p "$BUILD"
verilator --binary --timing -j 4 --unroll-count 8 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module part_tb -Mdir "$BUILD/obj" -o part_tb \
  "$RTL/rop_pkg.sv" \
  "$RTL/rop_clock_gate.sv" \
  "$RTL/rop_sram_256x32.sv" \
  "$RTL/rop_bank.sv" \
  "$RTL/rop_part_in.sv" \
  "$RTL/rop_tag_store.sv" \
  "$RTL/rop_tracker.sv" \
  "$RTL/rop_dest_cache.sv" \
  "$RTL/rop_fill_evict.sv" \
  "$RTL/rop_part.sv" \
  $BLEND \
  "$ROOT/tb/models/fakeram7_256x32.v" \
  "$CELLS" \
  "$ROOT/tests/part/part_tb.sv" > "$BUILD/build.log" 2>&1 || { cat "$BUILD/build.log"; exit 1; }

failed=0
for test in $TESTS; do
  "$BUILD/obj/part_tb" +test="$test" "$@" > "$BUILD/$test.log" 2>&1
  if grep -q "^PASS $test" "$BUILD/$test.log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (log in $BUILD/$test.log)"
    failed=1
  fi
done
exit $failed

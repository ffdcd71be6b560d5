#!/bin/bash
# Top-level unit tests, each run must end in BENCH PASS
set -u
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/top}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$root/rtl
common="$rtl/rop_pkg.sv $rtl/rop_clock_gate.sv $rtl/rop_sync.sv $rtl/rop_reset_sync.sv"
mkdir -p "$build"

declare -A files tests
files[tb_arbiter]="$rtl/rop_axi_arbiter.sv $root/tests/top/axi_slave.sv $root/tests/top/link_model.sv"
tests[tb_arbiter]="hazard bursts round_robin errors"
files[tb_distributor]="$rtl/rop_port_fifo.sv $rtl/rop_frag_in.sv $rtl/rop_kill_in.sv $rtl/rop_distributor.sv"
tests[tb_distributor]="pairing tile_map stall throughput"
files[tb_mbist]="$rtl/rop_mbist_ctrl.sv"
tests[tb_mbist]="sequence faults"
files[tb_top]="$rtl/rop_port_fifo.sv $rtl/rop_frag_in.sv $rtl/rop_kill_in.sv $rtl/rop_distributor.sv
  $rtl/rop_axi_arbiter.sv $rtl/rop_apb_regs.sv $rtl/rop_core_ctrl.sv $rtl/rop_mbist_ctrl.sv $rtl/rop_top.sv
  $root/tests/top/part_stub.sv $root/tests/top/axi_slave.sv"
tests[tb_top]="apb handshake stream flush bist bist_fault bist_status bist_reset reset_split"

benches=${BENCHES:-"tb_arbiter tb_distributor tb_mbist tb_top"}
failed=0
for bench in $benches; do
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$bench" -Mdir "$build/$bench" -o "$bench" \
      $common ${files[$bench]} "$root/tests/top/$bench.sv" "$cell_models" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench.build.log"
    failed=1
    continue
  fi
  for test in ${TESTS:-${tests[$bench]}}; do
    log=$build/$bench.$test.log
    (cd "$root" && "$build/$bench/$bench" +test="$test" > "$log" 2>&1)
    if grep -q "^BENCH PASS" "$log" && ! grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" "$log"; then
      echo "PASS $bench $test"
    else
      echo "FAIL $bench $test, see $log"
      failed=1
    fi
  done
done
exit $failed

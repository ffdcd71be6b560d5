#!/usr/bin/env bash
# Scan shift (scan, Verilator) or memory BIST (bist, Icarus) on the assembled rop_top netlist
set -u -o pipefail
cd "$(dirname "$0")/../.."

test=${1:-}
case "$test" in
  scan) name=scan-sim ;;
  bist) name=bist-gate ;;
  *) echo "usage: $0 scan|bist"; exit 2 ;;
esac

top_netlist=${TOP_NETLIST:-build/rop_top/6_final.v}
part_netlist=${PART_NETLIST:-build/rop_part/6_final.v}
run_limit=${RUN_LIMIT:-900}
build=build/gate/$test
library=build/gate/cells_liberty.v

fail() {
  echo "$name: FAIL, $1"
  exit 1
}

echo "$name: top netlist $top_netlist, partition netlist $part_netlist"
for netlist in "$top_netlist" "$part_netlist"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$build"

if [ ! -f "$library" ] || [ tests/gate/cell_library.tcl -nt "$library" ]; then
  OUTPUT=$library yosys -q -l build/gate/cell_library.log -c tests/gate/cell_library.tcl > /dev/null \
    || fail "cell models not written, see build/gate/cell_library.log"
fi
models=("$top_netlist" "$part_netlist" tb/models/fakeram7_256x32.v tests/gate/cells.v "$library")

# The model is built again only when an input changes.
changed() {
  sha256sum "$@" > "$build/inputs.new"
  if cmp -s "$build/inputs.new" "$build/inputs.sum"; then
    return 1
  fi
  rm -f "$build/inputs.sum"
  return 0
}

start=$(date +%s)

if [ "$test" = scan ]; then
  # Scan enable and test mode are tied high in the testbench. With the
  # design flattened, Verilator then drops every D input cone, which leaves
  # the chains, the clock trees and the clock gates to simulate.
  sources=(tests/gate/scan_tb.sv tests/gate/scan_checker.sv "${models[@]}")
  if changed "${sources[@]}" || [ ! -x "$build/obj/Vscan_tb" ]; then
    echo "$name: building the netlist model (Verilator, 2 jobs)"
    rm -rf "$build/obj"
    if ! verilator --binary --timing -j 2 --flatten --output-split-cfuncs 2000 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module scan_tb -GCHAINS=20 +define+SCAN_DUT=rop_top \
        -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
      grep -m 20 '%Error' "$build/build.log"
      fail "the netlist model does not build, see $build/build.log"
    fi
    mv "$build/inputs.new" "$build/inputs.sum"
    echo "$name: built in $(( $(date +%s) - start )) s"
  fi

  # every scan flop of the netlist, the partition's once per instance
  top_flops=$(grep -cE '^\s*SDF[HL]x' "$top_netlist")
  part_flops=$(grep -cE '^\s*SDF[HL]x' "$part_netlist")
  instances=$(grep -cE '^\s*rop_part\s' "$top_netlist")
  flops=$(( top_flops + instances * part_flops ))
  echo "$name: $top_flops top scan flops and $instances partitions of $part_flops"

  # Start states are random, so a flop that shift never reaches shows up as
  # wrong bits.
  log=build/gate/scan_sim.log
  echo "$name: $build/obj/Vscan_tb +flops=$flops"
  start=$(date +%s)
  timeout "$run_limit" "$build/obj/Vscan_tb" +flops=$flops +verilator+rand+reset+2 +verilator+seed+11 > "$log" 2>&1
  status=$?
  grep -v '^- ' "$log"
  echo "$name: simulated in $(( $(date +%s) - start )) s"
  [ "$status" -ne 124 ] || fail "no end within $run_limit s"
  [ "$status" -eq 0 ] && grep -q '^scan-sim: PASS' "$log"
  exit $?
fi

sources=(tests/gate/bist_tb.sv "${models[@]}")
if changed "${sources[@]}" || [ ! -f "$build/bist_tb.vvp" ]; then
  echo "$name: compiling the netlist model (Icarus)"
  rm -f "$build/bist_tb.vvp"
  if ! iverilog -g2012 -s bist_tb -o "$build/bist_tb.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
    grep -v 'constant selects in always_' "$build/compile.log" | head -20
    fail "the netlist model does not compile, see $build/compile.log"
  fi
  mv "$build/inputs.new" "$build/inputs.sum"
  echo "$name: compiled in $(( $(date +%s) - start )) s"
fi

simulate() {
  local log=$1
  shift
  echo "$name: vvp -n $build/bist_tb.vvp $*"
  timeout "$run_limit" vvp -n "$build/bist_tb.vvp" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "bist-gate: FAIL, no end within $run_limit s" >> "$log"
  fi
  return "$status"
}

# A clean run and one with a stuck read-data bit in macro 6 (bank 2 of
# u_part_ne), side by side. The second must fail that macro alone.
start=$(date +%s)
simulate build/gate/bist_clean.log &
clean_job=$!
simulate build/gate/bist_fault.log +fault_macro=6 +fault_value=1 &
fault_job=$!
wait "$clean_job"
clean=$?
wait "$fault_job"
fault=$?
for log in build/gate/bist_clean.log build/gate/bist_fault.log; do
  echo "$name: $log"
  grep -v '\$finish called' "$log" | sed 's/^/    /'
done
echo "$name: simulated in $(( $(date +%s) - start )) s"
if [ "$clean" -ne 0 ] || ! grep -q '^bist-gate: PASS, BIST_RESULT 0x0000' build/gate/bist_clean.log; then
  fail "clean run"
fi
if [ "$fault" -ne 0 ] || ! grep -q '^bist-gate: PASS, BIST_RESULT 0x0040' build/gate/bist_fault.log; then
  fail "run with a stuck bit in u_part_ne bank 2"
fi
echo "$name: PASS, every macro passes the clean run, and the stuck bit fails u_part_ne bank 2 alone"

#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every entry.
# Usage: tests/bench/run.sh [plusargs entry ...]

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bench
mkdir -p "$build"
cd "$root"

# Runs come from the sign-off configuration when it lists them.
runs=()
if [ $# -gt 0 ]; then
  runs=("$@")
elif [ -f designs/rop_part.json ]; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("designs/rop_part.json"))["bench"]["plusargs"]]')
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload +seed=1"
    "+test=scanline +seed=2"
    "+test=share +seed=3"
    "+test=random +seed=4"
    "+test=flush +seed=5"
    "+test=commands +seed=6"
    "+test=backpressure +seed=7"
    "+test=bist +seed=8"
    "+test=reset_core +seed=9"
    "+test=reset_apb +seed=10"
    "+test=reset_both +seed=11"
    "+test=hazard +seed=12"
  )
fi

period_ns=1.0
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=(rtl/*_pkg.sv)
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
bench=(tb/rop_tb_pkg.sv tb/stream_source.sv tb/axi_memory.sv tb/apb_master.sv tb/rop_tb.sv)

echo "building in $build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module rop_tb -Mdir "$build/obj" \
    "${rtl[@]}" tb/models/fakeram7_256x32.v "$cells" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

failed=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vrop_tb" $entry +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  # Verilator's own report follows the bench's last line.
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-32s %-5s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -m 3 -E "BENCH FAIL|\] (bench|memory|apb):" "$log" | sed 's/^/    /'
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'total %.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]

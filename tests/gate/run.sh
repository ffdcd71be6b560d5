#!/usr/bin/env bash
# Self-test of the netlist checks on small cases, in Icarus
set -u -o pipefail
cd "$(dirname "$0")/../.."

build=build/gate/cases
library=build/gate/cells_liberty.v
mkdir -p "$build"
failed=0

miss() {
  echo "FAIL $1"
  failed=1
}

if [ ! -f "$library" ] || [ tests/gate/cell_library.tcl -nt "$library" ]; then
  if ! OUTPUT=$library yosys -q -l build/gate/cell_library.log -c tests/gate/cell_library.tcl > /dev/null; then
    echo "FAIL cell models not written, see build/gate/cell_library.log"
    exit 1
  fi
fi

scan_sources=(tests/gate/scan_tb.sv tests/gate/scan_checker.sv tests/cases/gate/scan_chains.v tests/gate/cells.v
              "$library")

# Runs one scan case and compares its chain verdicts with the expected ones.
scan_case() {
  local module=$1
  local chains=$2
  local expected=$3
  shift 3
  local log=$build/$module.log
  if ! iverilog -g2012 -o "$build/$module.vvp" -s scan_tb -P scan_tb.CHAINS="$chains" -DSCAN_DUT="$module" \
      "${scan_sources[@]}" > "$build/${module}_compile.log" 2>&1; then
    miss "$module does not compile, see $build/${module}_compile.log"
    return
  fi
  vvp -n "$build/$module.vvp" "$@" > "$log" 2>&1
  grep -E '^(PASS|FAIL) ' "$log" | sed 's/^/    /'
  local got
  got=$(grep -E '^(PASS|FAIL) chain [0-9]|^scan-sim:' "$log" \
        | sed -E 's/^(PASS|FAIL) chain ([0-9]+).*/\1 \2/; s/^(scan-sim: [A-Z]+).*/\1/' | tr '\n' ' ')
  if [ "$got" = "$expected" ]; then
    echo "pass scan $module"
  else
    miss "scan $module: got '$got', expected '$expected'"
  fi
}

# The clean netlist passes. In the faulty one only chain 0 passes: chain 1
# is unstitched, chain 2 is over the limit of 8, chain 3 is tied low and
# chain 4 lacks its lockup latch.
scan_case scan_case_good 2 "PASS 0 PASS 1 scan-sim: PASS " +flops=16
scan_case scan_case_bad 5 "PASS 0 FAIL 1 FAIL 2 FAIL 3 FAIL 4 scan-sim: FAIL " +limit=8
grep -q '^PASS chain 0: length 7' "$build/scan_case_good.log" || miss "clean chain 0 not measured as 7 flops"
grep -q '^PASS chain 1: length 9' "$build/scan_case_good.log" || miss "clean chain 1 not measured as 9 flops"
grep -q '^FAIL chain 1: .* X or Z' "$build/scan_case_bad.log" || miss "unstitched chain not seen as X"
grep -q '^FAIL chain 2: length 9, over' "$build/scan_case_bad.log" || miss "long chain not seen"
grep -q '^FAIL chain 3: output stuck at 0' "$build/scan_case_bad.log" || miss "tied chain not seen"
grep -q '^FAIL chain 4: delay 4 but inverted output' "$build/scan_case_bad.log" || miss "missing lockup latch not seen"

# reset check: the clean case passes, the unreset flag fails
for case in clean unreset; do
  python3 tests/gate/reset_x.py --design "tests/cases/gate/reset_x_$case.json" --data tests/cases/gate/reset_x_cases.txt \
    --build "$build/reset_x_$case" > "$build/reset_x_$case.log" 2>&1
  echo "    $(grep '^reset-x:' "$build/reset_x_$case.log")"
done
grep -q '^reset-x: PASS' "$build/reset_x_clean.log" && echo "pass reset-x clean" || miss "reset-x clean case"
if grep -q '^reset-x: FAIL' "$build/reset_x_unreset.log" && grep -q '^FAIL out_valid' "$build/reset_x_unreset.log" \
    && grep -q '^PASS out_toggle' "$build/reset_x_unreset.log"; then
  echo "pass reset-x unreset (fails on out_valid as it should)"
else
  miss "reset-x unreset case not caught"
fi

if [ "$failed" -eq 0 ]; then
  echo "gate cases: PASS"
else
  echo "gate cases: FAIL"
fi
exit "$failed"

#!/usr/bin/env bash
# Runs every unit and directed test suite and prints one closing count.
set -u
cd "$(dirname "$0")/.."

suites=(tests/blend/run.sh tests/part/run.sh tests/top/run.sh tests/directed/run.sh tests/gate/run.sh)
passed=0
failed=0
mkdir -p build/tests

for suite in "${suites[@]}"; do
  name=$(basename "$(dirname "$suite")")
  if [ ! -x "$suite" ] && [ ! -f "$suite" ]; then
    echo "MISSING $suite"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  if bash "$suite" > "build/tests/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s), log build/tests/$name.log"
    tail -n 20 "build/tests/$name.log"
    failed=$((failed + 1))
  fi
done

echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

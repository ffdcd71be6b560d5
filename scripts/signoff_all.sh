#!/usr/bin/env bash
# Sign-off of both levels and the project's checks on the final databases.
# The partition's run comes first, since it gives the top its levels check.
# Every step runs, and the script fails when any of them did.
set -uo pipefail
jobs=${SIGNOFF_JOBS:-8}
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
status=0

signoff run signoff/rop_part.toml "${flags[@]}" -j "$jobs" || status=1

# The top's run compares the kill-mask pin order with the hand-off's.
make handoff || status=1
signoff run signoff/rop_top.toml "${flags[@]}" -j "$jobs" || status=1
make -k checks flat-timing scan-sim bist-gate reset-x || status=1
make clock-report CLOCK_STAGE=6_final || status=1

exit $status

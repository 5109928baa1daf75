#!/bin/bash
# sign-off of the built layout: the signoff command and the project's own checks; the last line counts them
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
config=${SIGNOFF_CONFIG:-signoff/mcl_engine.toml}
logs=${SIGNOFF_LOGS:-build/signoff_logs}
# make arguments for the own checks, such as another build's database
checks=(${CHECK_ARGS:-})
mkdir -p $logs
source scripts/steps.sh

# The signoff command runs beside the own checks. Its verdict is the last line;
# OPEN and PASS exit with 0.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
signoff run $config -j $threads "${record[@]}" > $logs/signoff.log 2>&1 &
signoff_job=$!

step lane-capture make lane-capture THREADS=2 "${checks[@]}"
step core-clock make core-clock THREADS=2 "${checks[@]}"
step cell-mix make cell-mix THREADS=2 "${checks[@]}"
step scan-shift make scan-shift "${checks[@]}"
step reset-xprop make reset-xprop "${checks[@]}"
step reports-selftest make reports-selftest THREADS=2 "${checks[@]}"
step scan-shift-selftest make scan-shift-selftest "${checks[@]}"
step reset-xprop-selftest make reset-xprop-selftest
step floorplan-selftest make check-floorplan-selftest THREADS=2
step views make views THREADS=2 "${checks[@]}"
step views-selftest make views-selftest THREADS=2 "${checks[@]}"
step abstract make abstract-check "${checks[@]}"
step abstract-selftest make abstract-selftest "${checks[@]}"

if wait $signoff_job; then
  echo "PASS signoff: $(tail -n 1 $logs/signoff.log)"
  passed=$((passed + 1))
else
  echo "FAIL signoff: $(tail -n 1 $logs/signoff.log)"
  failed=$((failed + 1))
fi

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]

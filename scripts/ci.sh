#!/bin/bash
# checks run on every landing; the last line counts them
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
config=signoff/mcl_engine.toml
logs=build/ci
mkdir -p $logs
source scripts/steps.sh

# signoff must end on the verdict that --only or --early gives
partial() {
  signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"
}

# the flow runs beside the function checks
make ci-flow THREADS=$threads > $logs/flow.log 2>&1 &
flow=$!

step function partial run $config --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function
step reset-xprop make reset-xprop-rtl
step reset-xprop-selftest make reset-xprop-selftest

if wait $flow; then
  echo "PASS flow"
  passed=$((passed + 1))
else
  echo "FAIL flow, see $logs/flow.log"
  tail -n 40 $logs/flow.log
  failed=$((failed + 1))
fi

step early partial run $config --early build/mcl_engine/3_place.odb --out build/signoff/ci-early
step floorplan-selftest make check-floorplan-selftest THREADS=$threads

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]

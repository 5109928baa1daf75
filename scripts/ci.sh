#!/bin/bash
# checks run on every landing; the last line counts them
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
config=signoff/mcl_engine.toml
eco_config=signoff/mcl_engine_eco.toml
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

# release 1.2: the patched RTL and bench, by the ECO's configuration
step eco-src make eco-src
step eco-function partial run $eco_config --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-eco-function

if wait $flow; then
  echo "PASS flow"
  passed=$((passed + 1))
else
  echo "FAIL flow, see $logs/flow.log"
  tail -n 40 $logs/flow.log
  failed=$((failed + 1))
fi

step reset-xprop make reset-xprop-rtl
step reset-xprop-selftest make reset-xprop-selftest
step early partial run $config --early build/mcl_engine/3_place.odb --out build/signoff/ci-early
step floorplan-selftest make check-floorplan-selftest THREADS=$threads
step eco-patch make eco-patch-check
step eco-patch-selftest make eco-patch-selftest

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# usage: check.sh BUILD NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report
set -o pipefail

build=$1
name=$2
model=$3
expect=$4
shift 4
threads=${MODEL_THREADS:-4}
mkdir -p "$build"

# model with its constants set
cp "model/$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$build/$name.m"
  if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
    echo "model $name: FAIL, constant $constant not found in model/$model.m"
    exit 1
  fi
done

# verifier
rumur --threads "$threads" --deadlock-detection off --colour off \
  --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
  echo "model $name: FAIL, rumur did not translate the model (see $build/$name.rumur.log)"
  exit 1
}
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1 || {
  echo "model $name: FAIL, the verifier did not compile (see $build/$name.cc.log)"
  exit 1
}

# a run past the limit is cut down in the model, never waited for
limit=${MODEL_LIMIT:-300}
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.out" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "model $name: FAIL, stopped after $limit s"
  exit 1
fi
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.out" | head -1)
if [ -z "$explored" ]; then
  echo "model $name: FAIL, no summary in $build/$name.out"
  exit 1
fi

# outcome
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.out"; then
    echo "model $name: pass, $explored, ${seconds} s"
    exit 0
  fi
  echo "model $name: FAIL, $(grep -m1 -E 'Assertion failed|invariant .* failed|violated|runtime error|read of undefined|out of range|not hit' "$build/$name.out" | sed 's/^[[:space:]]*//')"
  echo "  trace in $build/$name.out"
  exit 1
fi

if [ $status -ne 0 ] && grep -qF -- "$expect" "$build/$name.out"; then
  echo "model $name: counterexample as expected ($expect), $explored, ${seconds} s"
  exit 0
fi
echo "model $name: FAIL, expected the counterexample \"$expect\""
grep -m1 -E 'Assertion failed|invariant .* failed|violated|runtime error|read of undefined|out of range|not hit' "$build/$name.out" | sed 's/^[[:space:]]*/  found: /'
exit 1

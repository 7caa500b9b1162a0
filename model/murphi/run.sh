#!/bin/sh
# ============================================================================
# run.sh
# Generate, compile and run one Murphi model
# ============================================================================

set -eu

model=$1
build=$2
broken=${3:-}

mkdir -p "$build"
here=$(cd "$(dirname "$0")" && pwd)

# Source, with one rule switched off for a failure run
if [ -n "$broken" ]; then
  name=${model}_$(echo "$broken" | tr 'A-Z' 'a-z')
  sed "s/^\(  $broken *\): false;/\1: true;/" "$here/$model.m" > "$build/$name.m"
  if [ "$(grep -c "^  $broken *: true;" "$build/$name.m")" -ne 1 ]; then
    echo "MODEL FAIL $name: no switch $broken in $model.m"
    exit 1
  fi
else
  name=$model
  cp "$here/$model.m" "$build/$name.m"
fi

# Verifier. Failure runs take one thread to get the same trace every time.
threads=4
if [ -n "$broken" ]; then
  threads=1
fi
rumur --threads "$threads" --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run, limited to five minutes
start=$(date +%s)
status=0
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "states, .* rules fired" "$build/$name.log" | tr -s ' \t' ' ' || true)

if [ "$status" -eq 124 ]; then
  echo "MODEL FAIL $name: over five minutes"
  exit 1
fi

# A failure run must end in an error trace
if [ -n "$broken" ]; then
  if grep -q "error(s) found" "$build/$name.log"; then
    echo "MODEL FAILS AS EXPECTED $name ($seconds s):$states"
    grep -E "failed|deadlock" "$build/$name.log" | head -1
    exit 0
  fi
  echo "MODEL FAIL $name: no error found with $broken set"
  exit 1
fi

if grep -q "No error found" "$build/$name.log"; then
  echo "MODEL PASS $name ($seconds s):$states"
  exit 0
fi
echo "MODEL FAIL $name ($seconds s), see $build/$name.log"
grep -E "failed|deadlock" "$build/$name.log" | head -1
exit 1

#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/murphi}
mkdir -p "$out"
failed=0

for model in messages dispatch; do
  rumur --quiet --threads 2 --deadlock-detection stuck --colour off \
    --output "$out/$model.c" "$here/$model.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  # a model that needs more than five minutes must be cut down, so a longer run fails
  if timeout 300 "$out/$model" > "$out/$model.log" 2>&1 \
     && grep -q "No error found" "$out/$model.log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  seconds=$(( $(date +%s) - start ))

  explored=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules fired/p' \
    "$out/$model.log" | tail -n 1)
  echo "$model: $result, ${explored:-no state count}, ${seconds} s, log $out/$model.log"
done

exit $failed

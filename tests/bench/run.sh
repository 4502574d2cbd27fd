#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=build/bench/obj
logs=build/bench/logs
mkdir -p "$build" "$logs"

# run names given as arguments pick some of these
runs=(
  "+test=workload"
  "+test=reset_handshake +seed=5"
  "+test=credits +seed=6"
)

# the clock gate cell, as its Liberty function
cat > "$build/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS

sources=(rtl/lib/*.sv rtl/models/*.sv rtl/caller/*.sv rtl/top/*.sv "$build/cells.sv" tb/*.sv)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module mbc_tb -Mdir "$build" -o bench -j 4 "${sources[@]}" > "$logs/build.log" 2>&1 \
  || { tail -20 "$logs/build.log"; echo "build FAIL"; exit 1; }

started=$(date +%s.%N)
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/+//g; s/ /,/g')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$(echo "$entry" | sed 's/^+test=//; s/ .*//')"; then
    continue
  fi
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/bench" $entry +period_ns=0.943 > "$logs/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  verdict=$(grep -v -E '^(- |FIGURE |$)' "$logs/$name.log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$logs/$name.log"; then
    printf 'pass  %-32s %6.1f s\n' "$name" "$seconds"
  else
    printf 'FAIL  %-32s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 -E 'error|FAIL|%Error' "$logs/$name.log")"
    failed=1
  fi
done
printf 'total %.1f s\n' "$(echo "$(date +%s.%N) - $started" | bc)"
exit $failed

#!/bin/sh
# usage: tests/shell/run.sh [plusargs...]
# ENGINE names engine sources that replace the engine in rtl/caller, OUT the build folder.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/shell/bench}
mkdir -p "$out"

models=$(ls "$root"/rtl/models/*.sv)
if [ ! -f "$root/rtl/models/ICGx1_ASAP7_75t_R.sv" ]; then
  models="$models $root/tests/shell/ICGx1_ASAP7_75t_R.sv"
fi

if [ -n "$ENGINE" ]; then
  caller=""
  for unit in caller ingress pulse_fifo state_buffer egress caller_regs skid_buffer; do
    caller="$caller $root/rtl/caller/mbc_$unit.sv"
  done
  caller="$caller $ENGINE"
else
  caller=$(ls "$root"/rtl/caller/*.sv)
fi

verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
  --top-module mbc_shell_tb --Mdir "$out/obj" -o mbc_shell_tb \
  $models "$root"/rtl/lib/*.sv $caller \
  "$root/tests/shell/mbc_shell_tb.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

"$out/obj/mbc_shell_tb" "$@"

#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/top/bench}
rtl=${2:-$root/rtl}
mkdir -p "$out"

# the stub stands in for the caller partition under its name
sed 's/^module mbc_caller_stub/module mbc_caller/' "$root/tests/top/mbc_caller_stub.sv" > "$out/mbc_caller.sv"

verilator --binary --timing -j 3 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mbc_top_tb --Mdir "$out/obj" -o mbc_top_tb \
  "$root/tests/top/lint.vlt" \
  "$root/tests/top/mbc_top_tb_pkg.sv" \
  "$rtl"/lib/*.sv "$rtl"/top/*.sv \
  "$root/tests/top/ICGx1_ASAP7_75t_R.sv" \
  "$out/mbc_caller.sv" \
  "$root/tests/top/mbc_top_tb.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

cd "$out"
status=0
./obj/mbc_top_tb +verilator+seed+${SEED:-1} > sim.log 2>&1 || status=$?
grep -v " phase: " sim.log | tail -20
exit $status

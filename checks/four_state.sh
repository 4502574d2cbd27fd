#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=${CHECKS_BUILD:-$root/build/checks}/four_state
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "four_state: $tool is not installed" >&2; exit 1; }
done
for path in "$cells" "$rtl/top/mbc_top.sv" "$rtl/caller/mbc_caller.sv" "$rtl/models"; do
  [[ -e $path ]] || { echo "four_state: $path is missing" >&2; exit 1; }
done
mkdir -p "$work"
rm -f "$work/four_state.vvp" "$work/run.log"

# Icarus cannot elaborate concurrent assertions, so only those are left out.
if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$work/four_state.vvp" \
    "$root/checks/four_state_tb.sv" "$rtl"/top/*.sv "$rtl"/caller/*.sv "$rtl"/lib/*.sv "$rtl"/models/*.sv \
    "$cells" > "$work/compile.log" 2>&1; then
  grep -v "sorry: " "$work/compile.log" >&2 || true
  echo "four_state: FAIL, the RTL does not compile" >&2
  exit 1
fi

status=0
vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E "^(unknown|four_state)" "$work/run.log" || true
if [[ $status -ne 0 ]] || ! grep -q "^four_state: PASS" "$work/run.log"; then
  echo "four_state: FAIL (log in $work/run.log)" >&2
  exit 1
fi

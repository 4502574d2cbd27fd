#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/engine}
mkdir -p "$out"

# behavioural clock gate for Verilator, written outside the repository
cat > "$out/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA || SE;
    end
  end

  assign GCLK = CLK && open;
endmodule
MODEL

sources=(
  rtl/caller/mbc_engine.sv
  rtl/caller/mbc_sequencer.sv
  rtl/caller/mbc_weight_store.sv
  rtl/caller/mbc_weight_aligner.sv
  rtl/caller/mbc_lane.sv
  rtl/caller/mbc_state_register.sv
  rtl/caller/mbc_activation.sv
  rtl/caller/mbc_piecewise_linear.sv
  rtl/caller/mbc_output_layer.sv
  rtl/lib/mbc_weight_ram.sv
  rtl/lib/mbc_clock_gate.sv
  rtl/models/fakeram_256x128.sv
  "$out/ICGx1_ASAP7_75t_R.sv"
  tests/engine/mbc_engine_tb.sv
)

failed=0
passed=0

run() {
  local binary=$1
  shift
  local log="$out/run_$(echo "$*" | tr -c 'a-zA-Z0-9_=\n' '_').log"
  "$binary" "$@" > "$log" 2>&1 || true
  if [ "$(grep '^BENCH' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass: $* ($(grep -c . "$log") lines, $(grep 'checked' "$log"), $(grep -o 'state_byte_margin.*\|drain_slack.*' "$log" | tr '\n' ' '))"
  else
    failed=$((failed + 1))
    echo "FAIL: $*"
    grep -E "ERROR|Assertion|BENCH|%Error" "$log" | head -n 12
  fi
}

# vector sets with a weight image for the lane count, repacked by the model where the set has none
prepare_sets() {
  local lanes=$1
  for set in short main reload; do
    local folder=tests/cases/$set
    if [ ! -f "$folder/weights_l$lanes.hex" ]; then
      folder="$out/sets_l$lanes/$set"
      mkdir -p "$folder"
      cp tests/cases/$set/*.hex "$folder/"
      python3 - "$folder" "$lanes" <<'PY'
import os
import sys
sys.path.insert(0, "model")
import mbc_model
folder, lanes = sys.argv[1], int(sys.argv[2])
net = mbc_model.unpack_words(mbc_model.read_hex(os.path.join(folder, "weights_l16.hex")), 16)
mbc_model.write_hex(os.path.join(folder, f"weights_l{lanes}.hex"), mbc_model.pack_words(net, lanes), 128)
PY
    fi
    echo "$folder"
  done
}

# lane counts from the command line, 16 by default
for lanes in "${@:-16}"; do
  build="$out/obj_l$lanes"
  sets=($(prepare_sets "$lanes"))
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TICKCOUNT \
    -GLANES="$lanes" --top-module mbc_engine_tb -Mdir "$build" -o sim "${sources[@]}" > "$build.log" 2>&1 \
    || { echo "FAIL: build for $lanes lanes"; tail -n 20 "$build.log"; exit 1; }
  echo "lanes $lanes"
  run "$build/sim" +set="${sets[0]}"
  run "$build/sim" +set="${sets[1]}" +chunks=24 +gaps +holds
  run "$build/sim" +set="${sets[1]}" +chunks=40 +reset_chunk=21
  run "$build/sim" +set="${sets[2]}" +chunks=10 +holds
done

# the bench must reject a weight image with one wrong bit
bad="$out/bad_set"
lanes=${1:-16}
rm -rf "$bad"
cp -r "$(prepare_sets "$lanes" | head -n 1)" "$bad"
python3 - "$bad/weights_l$lanes.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().split()
lines[100] = f"{int(lines[100], 16) ^ (1 << 37):032x}"
open(path, "w").write("\n".join(lines) + "\n")
PY
"$out/obj_l$lanes/sim" +set="$bad" > "$out/run_bad.log" 2>&1 || true
if [ "$(grep '^BENCH' "$out/run_bad.log" | tail -n 1)" = "BENCH FAIL" ]; then
  echo "pass: a flipped weight bit is caught ($(grep -c ERROR "$out/run_bad.log") errors reported)"
  passed=$((passed + 1))
else
  echo "FAIL: a flipped weight bit went unnoticed"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

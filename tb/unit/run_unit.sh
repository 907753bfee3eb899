#!/bin/bash
# Warp pair and error unit tests in the simulator

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${UNIT_BUILD:-$ROOT/build/unit}
THREADS=${THREADS:-4}
CASES=(picture identity shear stress)
HOLDS=(0 25)

if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi
mkdir -p "$WORK"

# build one testbench
build() {
  local top=$1
  shift
  echo "building $top"
  verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$WORK/$top" "$@" \
    > "$WORK/$top.build.log" 2>&1 || { echo "FAIL: $top does not build, see $WORK/$top.build.log"; exit 1; }
}

# run one testbench and demand its PASS line
run() {
  local name=$1
  shift
  if "$@" +verilator+rand+reset+2 > "$WORK/$name.log" 2>&1 && grep -q "^PASS\|^BENCH PASS" "$WORK/$name.log"; then
    echo "pass: $name ($(grep -m1 'cycles,' "$WORK/$name.log"))"
  else
    echo "FAIL: $name, see $WORK/$name.log"
    exit 1
  fi
}

build warp_pair_tb \
  "$ROOT/tb/models/ICGx1_ASAP7_75t_L.sv" "$ROOT/rtl/gme_clock_gate.sv" "$ROOT/rtl/gme_warp_coef.sv" \
  "$ROOT/rtl/gme_csa_tree.sv" "$ROOT/rtl/gme_log_adder.sv" "$ROOT/rtl/gme_warp_products.sv" \
  "$ROOT/rtl/gme_warp_hfilter.sv" "$ROOT/rtl/gme_warp_vfilter.sv" "$ROOT/rtl/gme_warp_pair.sv" \
  "$ROOT/tb/unit/warp_pair_tb.sv"

build error_tb \
  "$ROOT/rtl/gme_pkg.sv" "$ROOT/tb/models/ICGx1_ASAP7_75t_L.sv" "$ROOT/rtl/gme_clock_gate.sv" \
  "$ROOT/rtl/gme_csa_tree.sv" "$ROOT/rtl/gme_log_adder.sv" "$ROOT/rtl/gme_error.sv" \
  "$ROOT/tb/unit/error_tb.sv"

# The memory side benches raise the stall at random, and the fill bench's dense reads lose reads to forced
# writes. At two pairs the top-level bench never has a read in flight when the stall rises, so only these
# show a read that the stall does not repeat.
MEMORY_FILES=(
  "$ROOT/rtl/gme_pkg.sv" "$ROOT/tb/models/ICGx1_ASAP7_75t_L.sv" "$ROOT/tb/models/fakeram_256x64.sv"
  "$ROOT/rtl/gme_clock_gate.sv" "$ROOT/rtl/gme_sram_256x64.sv" "$ROOT/rtl/gme_stall.sv"
  "$ROOT/rtl/gme_bank_port.sv" "$ROOT/rtl/gme_fill.sv" "$ROOT/rtl/gme_gather.sv"
)
build gather_tb "${MEMORY_FILES[@]}" "$ROOT/tb/unit/gather_tb.sv"
build fill_tb "${MEMORY_FILES[@]}" "$ROOT/tb/unit/fill_tb.sv"

# run every case with and without hold
for name in "${CASES[@]}"; do
  for hold in "${HOLDS[@]}"; do
    run "warp_pair_${name}_hold$hold" "$WORK/warp_pair_tb/Vwarp_pair_tb" \
      "+case=$ROOT/tests/cases/unit_warp_pair_$name.hex" "+hold=$hold" "+seed=$((hold + 11))"
  done
done
for hold in "${HOLDS[@]}"; do
  run "error_hold$hold" "$WORK/error_tb/Verror_tb" "+hold=$hold" "+seed=$((hold + 5))"
done

# run the memory side with random holds, dense reads and lost reads
run gather_hold0 "$WORK/gather_tb/Vgather_tb" +holds=0 +seed=3
run gather_hold20 "$WORK/gather_tb/Vgather_tb" +holds=20 +seed=3
run gather_hold20_dense "$WORK/gather_tb/Vgather_tb" +holds=20 +dense +seed=4
run fill_dense "$WORK/fill_tb/Vfill_tb" +dense +seed=3
run fill_hold20_dense "$WORK/fill_tb/Vfill_tb" +holds=20 +dense +seed=5

# check that a wrong expected pixel fails
# The copy adds one to the first expected prediction of block 0 (word 302, on line 304).
python3 - "$ROOT/tests/cases/unit_warp_pair_picture.hex" "$WORK/unit_warp_pair_wrong.hex" <<'SCRIPT'
import sys
lines = open(sys.argv[1]).read().splitlines()
lines[303] = "%08x" % ((int(lines[303], 16) + 1) % 256)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
SCRIPT
if "$WORK/warp_pair_tb/Vwarp_pair_tb" "+case=$WORK/unit_warp_pair_wrong.hex" > "$WORK/warp_pair_wrong.log" 2>&1; then
  echo "FAIL: a wrong expected pixel was not detected"
  exit 1
fi
grep -q "^ERROR: block 0 pixel (0, 0)" "$WORK/warp_pair_wrong.log" \
  || { echo "FAIL: the wrong pixel failed for another reason, see $WORK/warp_pair_wrong.log"; exit 1; }
echo "pass: a wrong expected pixel is detected"

echo "PASS: unit tests"

#!/bin/sh
# Build and run one back-end unit test in the simulator
# Usage: run.sh TEST [LANES] [SEED]   (TEST is the bench name without the tb_ prefix)
# Flops start at zero, because the SRAM wrappers check their enables from the first edge
set -e
test="$1"
lanes="${2:-32}"
seed="${3:-1}"
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${UNIT_BUILD_DIR:-$root/build}/back_end/${test}_$lanes"
mkdir -p "$out"

# Collect the models and the back-end sources
sources="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram7_64x256.sv"
for unit in clock_gate sram_64x256 scan_state scan_array report_find report_format report_queue report expand back_end; do
  if [ -f "$root/rtl/mrc_$unit.sv" ]; then
    sources="$sources $root/rtl/mrc_$unit.sv"
  fi
done

echo "building tb_$test with $lanes lanes"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --x-assign unique --x-initial unique -GLANES="$lanes" \
    --top-module "tb_$test" -Mdir "$out" -o "tb_$test" \
    $sources "$root/tb/unit/back_end/tb_$test.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  exit 1
fi

echo "running tb_$test with seed $seed"
"$out/tb_$test" +verilator+seed+"$seed" +verilator+rand+reset+0 > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^PASS" "$out/run.log"

#!/bin/sh
# Build and run one front-end unit test in the simulator
# Usage: run.sh TEST [SEED]   (TEST is the bench name without the tb_ prefix, or all)
set -e
test="$1"
seed="${2:-1}"
root="$(cd "$(dirname "$0")/../../.." && pwd)"

# Run every bench in turn; any failure fails the whole run
if [ "$test" = all ]; then
  failed=0
  for bench in fig_in edge_table edge_merge span_build run_list front_end front_end_model; do
    "$0" "$bench" "$seed" > /dev/null 2>&1 && echo "PASS $bench" || { echo "FAIL $bench"; failed=1; }
  done
  exit $failed
fi
out="${UNIT_BUILD_DIR:-$root/build}/front_end/$test"
mkdir -p "$out"

# Collect the models and the front-end sources that exist so far
sources="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x64.sv $root/tb/models/fakeram7_256x32.sv"
for unit in clock_gate sram_256x64 sram_256x32 fig_in edge_table edge_merge span_build run_list front_end; do
  if [ -f "$root/rtl/mrc_$unit.sv" ]; then
    sources="$sources $root/rtl/mrc_$unit.sv"
  fi
done

echo "building tb_$test"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module "tb_$test" -Mdir "$out" -o "tb_$test" \
    $sources "$root/tb/unit/front_end/tb_$test.sv" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  exit 1
fi

# Write the reference model's case for the model comparison
arguments=""
if [ "$test" = front_end_model ]; then
  python3 "$root/tb/unit/front_end/gen_model_case.py" "$seed" "$out/case"
  arguments="+case=$out/case"
fi

echo "running tb_$test with seed $seed"
"$out/tb_$test" +verilator+seed+"$seed" $arguments > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^PASS" "$out/run.log"

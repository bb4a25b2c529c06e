#!/bin/sh
# Build and run the event counter's unit testbench with the simulator (Verilator)
# Usage: run.sh [SEED]; COUNTER_SOURCE names another copy of the counter, for the self-test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=${UNIT_BUILD_DIR:-$root/build}/counter
mkdir -p "$out"
echo "building tb_event_counter in $out"
verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_event_counter --Mdir "$out/obj" -o tb_event_counter \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/mrc_clock_gate.sv" \
  "${COUNTER_SOURCE:-$root/rtl/mrc_event_counter.sv}" \
  "$root/tb/unit/counter/tb_event_counter.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
echo "running with seed $seed"
"$out/obj/tb_event_counter" +seed="$seed" > "$out/run.log" 2>&1 || { tail -5 "$out/run.log"; exit 1; }
grep -q "^PASS tb_event_counter" "$out/run.log" || { tail -5 "$out/run.log"; echo "no PASS line" >&2; exit 1; }
grep "^PASS tb_event_counter" "$out/run.log"

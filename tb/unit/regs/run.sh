#!/bin/sh
# Build and run the register file unit testbench with the simulator (Verilator)
# Arguments: core clock half periods in ps; LANES (default 32) sets the lane count that ID reports. The default runs the nominal 1.0 GHz core and a
# core slower than the fabric, which exposes handshake faults that a fast core hides.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
halves=${*:-"499 2503"}
lanes=${LANES:-32}
for half in $halves; do
  out=${BUILD_DIR:-$root/build/regs}/lanes_${lanes}_core_half_$half
  mkdir -p "$out"
  echo "building in $out, $lanes lanes, core half period $half ps"
  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --no-sched-zero-delay \
    --top-module tb_regs -GLANES="$lanes" -GCORE_HALF="$half" --Mdir "$out/obj" -o tb_regs \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/tb/models/INVx1_ASAP7_75t_L.sv" \
    "$root/tb/models/AO22x1_ASAP7_75t_L.sv" \
    "$root/rtl/mrc_sync.sv" \
    "$root/rtl/mrc_clock_gate.sv" \
    "$root/rtl/mrc_reset_sync.sv" \
    "$root/rtl/mrc_divider.sv" \
    "$root/rtl/mrc_handshake_source.sv" \
    "$root/rtl/mrc_handshake_sink.sv" \
    "$root/rtl/mrc_event_counter.sv" \
    "$root/rtl/mrc_regs.sv" \
    "$root/rtl/mrc_core_control.sv" \
    "$root/tb/unit/regs/tb_regs.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
  echo "running"
  "$out/obj/tb_regs"
done

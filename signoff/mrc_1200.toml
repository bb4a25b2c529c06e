include = "signoff/mrc_1200.limits.toml"
name = "mrc_1200"
design = "design.json"

# Checkpoints of the flow; -D flow=FOLDER judges a copy of them
[vars]
flow = "build/mrc_1200/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Static IR drop at the chip's bump assumption
# VDD bumps sit at (10 + 40i, 10 + 40j) um and VSS bumps 20 um further along both axes.
# Each bump is fed at its centre row on every M9 strap of its net that lies under a
# 16 um pad, because a single point a bump overstates the drop on the thin M9 straps.
# The lists are written by scripts/bump_sources.py --core-steps 111 69.
[power]
mode = "func"
sources.VDD = [
  ["M9", 4.16, 10.0], ["M9", 14.40, 10.0], ["M9", 45.12, 10.0], ["M9", 55.36, 10.0],
  ["M9", 86.08, 10.0], ["M9", 96.32, 10.0], ["M9", 127.04, 10.0], ["M9", 137.28, 10.0],
  ["M9", 168.00, 10.0], ["M9", 178.24, 10.0], ["M9", 208.96, 10.0], ["M9", 4.16, 50.0],
  ["M9", 14.40, 50.0], ["M9", 45.12, 50.0], ["M9", 55.36, 50.0], ["M9", 86.08, 50.0],
  ["M9", 96.32, 50.0], ["M9", 127.04, 50.0], ["M9", 137.28, 50.0], ["M9", 168.00, 50.0],
  ["M9", 178.24, 50.0], ["M9", 208.96, 50.0], ["M9", 4.16, 90.0], ["M9", 14.40, 90.0],
  ["M9", 45.12, 90.0], ["M9", 55.36, 90.0], ["M9", 86.08, 90.0], ["M9", 96.32, 90.0],
  ["M9", 127.04, 90.0], ["M9", 137.28, 90.0], ["M9", 168.00, 90.0], ["M9", 178.24, 90.0],
  ["M9", 208.96, 90.0], ["M9", 4.16, 130.0], ["M9", 14.40, 130.0], ["M9", 45.12, 130.0],
  ["M9", 55.36, 130.0], ["M9", 86.08, 130.0], ["M9", 96.32, 130.0], ["M9", 127.04, 130.0],
  ["M9", 137.28, 130.0], ["M9", 168.00, 130.0], ["M9", 178.24, 130.0], ["M9", 208.96, 130.0],
]
sources.VSS = [
  ["M9", 29.76, 30.0], ["M9", 70.72, 30.0], ["M9", 101.44, 30.0], ["M9", 111.68, 30.0],
  ["M9", 142.40, 30.0], ["M9", 152.64, 30.0], ["M9", 183.36, 30.0], ["M9", 193.60, 30.0],
  ["M9", 224.32, 30.0], ["M9", 234.56, 30.0], ["M9", 29.76, 70.0], ["M9", 70.72, 70.0],
  ["M9", 101.44, 70.0], ["M9", 111.68, 70.0], ["M9", 142.40, 70.0], ["M9", 152.64, 70.0],
  ["M9", 183.36, 70.0], ["M9", 193.60, 70.0], ["M9", 224.32, 70.0], ["M9", 234.56, 70.0],
  ["M9", 29.76, 110.0], ["M9", 70.72, 110.0], ["M9", 101.44, 110.0], ["M9", 111.68, 110.0],
  ["M9", 142.40, 110.0], ["M9", 152.64, 110.0], ["M9", 183.36, 110.0], ["M9", 193.60, 110.0],
  ["M9", 224.32, 110.0], ["M9", 234.56, 110.0], ["M9", 29.76, 150.0], ["M9", 70.72, 150.0],
  ["M9", 101.44, 150.0], ["M9", 111.68, 150.0], ["M9", 142.40, 150.0], ["M9", 152.64, 150.0],
  ["M9", 183.36, 150.0], ["M9", 193.60, 150.0], ["M9", 224.32, 150.0], ["M9", 234.56, 150.0],
]

# Hand-off views, committed and rebuilt by make views from the layout under judgement
[[rebuilt]]
committed = "views/mrc.lef"
built = "build/mrc_1200/views/mrc.lef"

[[rebuilt]]
committed = "views/mrc_ss.lib"
built = "build/mrc_1200/views/mrc_ss.lib"

[[rebuilt]]
committed = "views/mrc_ff.lib"
built = "build/mrc_1200/views/mrc_ff.lib"

[[rebuilt]]
committed = "views/mrc_spares.csv"
built = "build/mrc_1200/views/mrc_spares.csv"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mrc_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/mrc_shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# SRAM macros of the kit, simulated by the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Ports that the specification fixes or ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave ignores the byte address bits and tells NONSEQ from SEQ by nothing, and every writable field lies in bits 15 to 0, as the Interface document's Registers section states"

[[allow]]
what = "unread_input"
names = ["fig_data[0]", "fig_data[1]", "fig_data[2]", "fig_data[3]", "fig_data[4]", "fig_data[5]", "fig_data[6]", "fig_data[7]", "fig_data[8]", "fig_data[9]", "fig_data[10]", "fig_data[11]", "fig_data[12]", "fig_data[13]", "fig_data[14]", "fig_data[15]", "fig_data[16]", "fig_data[17]", "fig_data[18]", "fig_data[19]", "fig_data[20]", "fig_data[21]", "fig_data[22]", "fig_data[23]", "fig_data[24]", "fig_data[25]", "fig_data[26]", "fig_data[27]"]
reason = "bits 27 to 0 of a figure word are reserved and ignored, as the Interface document's figure word format states"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.core_ready", "u_core_control.u_cfg_sink.acknowledge", "u_core_control.u_snap_sink.acknowledge", "u_regs.u_cfg_source.request", "u_regs.u_snap_source.request"]
reason = "the handshake requests and acknowledges and the core-ready flag each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_core_control.next_cfg"]
reason = "the configuration is held while the request is high, and the core loads it on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_clear"]
to = ["u_core_control.g_counter[*].u_counter.high", "u_core_control.g_counter[*].u_counter.low", "u_core_control.g_counter[*].u_counter.u_high_gate.u_icg.ENA", "u_core_control.g_counter[*].u_counter.u_low_gate.u_icg.ENA", "u_core_control.sticky_dropped", "u_core_control.sticky_rejected"]
reason = "the clear travels with the snapshot request, and the core acts on it, in the counters and in their clock gates, only at the synchronized capture"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.snap_data"]
to = ["u_regs.ahb_hrdata", "u_regs.snapshot_busy", "u_regs.snapshot_counters", "u_regs.sticky_dropped", "u_regs.sticky_rejected"]
reason = "the snapshot is held while the acknowledge is high, and the fabric loads it on the synchronized acknowledge"

# Faults that the project's own checks must catch
# Each was seen to pass the testbench of release 2.1, or of 2.4 for the last, and to fail
# the check named here.
[[fault]]
name = "unmapped_okay"
patch = "tests/faults/unmapped_okay.patch"
fails = "bench"

[[fault]]
name = "size_word_low_bits"
patch = "tests/faults/size_word_low_bits.patch"
fails = "bench"

[[fault]]
name = "ready_own"
patch = "tests/faults/ready_own.patch"
fails = "bench"

[[fault]]
name = "frame_gap_16"
patch = "tests/faults/frame_gap_16.patch"
command = "make frame-bench LEVEL=mrc_1200"
says = "row interval over 128 cycles"

[[fault]]
name = "swapped_scan_flops"
build = "python3 scripts/swap_scan_flops.py --chains build/mrc_1200/views/mrc_scan.chains --chain 6"
command = "make scan-shift LEVEL=mrc_1200"
says = "flop order differs from the chain file"
needs = ["build/mrc_1200/flow/6_final.v", "build/mrc_1200/views/mrc_scan.chains"]

[[fault]]
name = "ready_count_down"
patch = "tests/faults/ready_count_down.patch"
command = "make reset-bench LEVEL=mrc_1200"
says = "after the core reset's release"

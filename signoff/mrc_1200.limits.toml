# Dipladenia-MRC, 1.2 GHz speed grade: the specification's limits for the flat block
# The grade keeps the 1.0 GHz grade's function, outline, pins and every target
# except the core clock's period; the SRAMs' power for IR rises with the clock.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned size, because synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR assumptions for the abstract SRAMs: 4 mW and 2 mW at 1.0 GHz, scaled to 1.2 GHz
[power.macro_mw]
fakeram7_64x256 = 4.8
fakeram_256x64 = 2.4
fakeram7_256x32 = 2.4

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Port budgets by interface and mode, the same external delays as the 1.0 GHz grade
[[timing.port]]
name = ["fig_*", "vio_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Row time against 2,048/lanes cycles, from the sustained workload
[[goal]]
figure = "row_time_ratio"
value = "bench_row_cycles * bench_lanes / 2048"
max = 1.0

# Pixel word to first violation record, without backpressure
[[goal]]
figure = "bench_record_latency_cycles"
max = 11

# The 1.0 GHz grade's outline: the grade drops into the same place in the engine
[[goal]]
figure = "die_area_um2"
min = 37300
max = 37500

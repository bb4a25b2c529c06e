# Dipladenia-MRC, 32-lane derivative: the specification's limits for the flat block
# The derivative renders a row every 64 cycles (2,048 pixels at 32 lanes) at the
# 1.0 GHz core clock, with release 1.2's function, pin edges and pin order, on an
# outline of its own at the starting utilization of 52 % and 1.6:1.

kind = "block"
kit = "asap7"

# Synthesized cells: sign-off's size check allows 1.5 times this figure, a ceiling of
# 135,000, twice the 32-lane estimate of about 67,000 cells, because synthesis
# settings alone move the count by half
cells = 90000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR assumptions for the abstract SRAMs at 1.0 GHz
[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x64 = 2.0
fakeram7_256x32 = 2.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# Port budgets by interface and mode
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

# One 2,048-pixel row every 64 cycles
[[goal]]
figure = "bench_row_cycles"
max = 64

# Pixel word to first violation record, without backpressure
[[goal]]
figure = "bench_record_latency_cycles"
max = 11

# The 32-lane part's outline from release 3.0: a later change drops into the same place
[[goal]]
figure = "die_area_um2"
min = 40600
max = 40900

# Power of the logic at TT on the workload, 10 % below release 3.1's 16.48 mW
# The macros' own and assumed power stays out, since it rests on abstract views
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 14.8

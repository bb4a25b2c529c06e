# Functional mode constraints

# Clocks
# The level gives the core period in ps as CORE_PERIOD_PS.
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

# Test controls
# Scan is off in functional mode, so the shift enable is held low.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use, so scan mode is held low.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# core_clk: figure and violation streams
set core_clk_arrival [at_mean_arrival core_clk]
set stream_inputs [get_ports {fig_data* fig_valid vio_ready}]
set_input_delay {*}$core_clk_arrival -max 400 $stream_inputs
set_input_delay {*}$core_clk_arrival -min 0 $stream_inputs
set stream_outputs [get_ports {fig_ready vio_data* vio_valid}]
set_output_delay {*}$core_clk_arrival -max 450 $stream_outputs
set_output_delay {*}$core_clk_arrival -min 0 $stream_outputs

# core_clk: test ports of the fifteen core chains
set test_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clk_arrival -max 400 $test_inputs
set_input_delay {*}$core_clk_arrival -min 0 $test_inputs
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clk_arrival -max 450 $test_outputs
set_output_delay {*}$core_clk_arrival -min 0 $test_outputs

# core_clk: reset
# core_rst_n may change at any time and reaches only the first flop of the two-flop reset synchronizer, which takes
# both its edges at core_clk, so the wire to that flop is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous to every clock, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# ahb_hclk: AHB-Lite slave and its synchronous reset
set ahb_hclk_arrival [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_input_delay {*}$ahb_hclk_arrival -max 2000 $ahb_inputs
set_input_delay {*}$ahb_hclk_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$ahb_hclk_arrival -max 2000 $ahb_outputs
set_output_delay {*}$ahb_hclk_arrival -min 0 $ahb_outputs

# ahb_hclk: test ports of the AHB chain
set ahb_test_input [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_hclk_arrival -max 400 $ahb_test_input
set_input_delay {*}$ahb_hclk_arrival -min 0 $ahb_test_input
set ahb_test_output [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_hclk_arrival -max 450 $ahb_test_output
set_output_delay {*}$ahb_hclk_arrival -min 0 $ahb_test_output

# Crossings between core_clk and ahb_hclk
# The clocks are asynchronous. Core-to-fabric paths end on two-flop synchronizers (acknowledge, core ready) or on
# snapshot registers that load only while the handshake is idle, so they are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Core-to-fabric paths cross between asynchronous clocks, so they have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Fabric-to-core paths end on two-flop synchronizers (request) or on configuration registers that load only while
# the request is stable, so they are bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Fabric-to-core paths cross between asynchronous clocks, so they have no hold check.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Scan shift mode constraints

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 100 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ahb_hclk}]

# Test controls
# The chains shift, so the shift enable is held high.
set_case_analysis 1 [get_ports scan_en]
# The tester controls the core reset at the port, so scan mode bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_mode]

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

# core_clk: streams, the fifteen core chains and the reset, all driven by the tester
set core_clk_arrival [at_mean_arrival core_clk]
set core_inputs [get_ports {fig_data* fig_valid vio_ready scan_en scan_mode core_rst_n scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clk_arrival -max 4000 $core_inputs
set_input_delay {*}$core_clk_arrival -min 0 $core_inputs
set core_outputs [get_ports {fig_ready vio_data* vio_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_output_delay {*}$core_clk_arrival -max 4000 $core_outputs
set_output_delay {*}$core_clk_arrival -min 0 $core_outputs

# core_clk: reset synchronizer
# Scan mode bypasses the reset synchronizer, whose two flops stay outside the chains, so the port's hold check at
# the first flop has no use in this mode.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_reset_sync.first_stage*}]

# ahb_hclk: AHB-Lite slave, its reset and the AHB chain
set ahb_hclk_arrival [at_mean_arrival ahb_hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn
  scan_in[15]}]
set_input_delay {*}$ahb_hclk_arrival -max 4000 $ahb_inputs
set_input_delay {*}$ahb_hclk_arrival -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_output_delay {*}$ahb_hclk_arrival -max 4000 $ahb_outputs
set_output_delay {*}$ahb_hclk_arrival -min 0 $ahb_outputs

# Crossings between core_clk and ahb_hclk
# The chains never cross domains, and functional crossings keep their synchronizers, so each direction is bounded
# as in functional mode, to the level's functional core period in ps (CORE_PERIOD_PS).
set core_period $::env(CORE_PERIOD_PS)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Core-to-fabric paths cross between clocks with independent trees, so they have no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# Fabric-to-core paths are bounded as in functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# Fabric-to-core paths cross between clocks with independent trees, so they have no hold check.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# Synthesis of the mrc block

# Take the settings from the command line
foreach word $argv {
  set separator [string first = $word]
  set setting([string range $word 0 $separator-1]) [string range $word $separator+1 end]
}
set_thread_count $setting(threads)

# Read the slow corner in LVT, macros last
# LVT alone keeps the SLVT share at zero here; the back end swaps critical cells to SLVT by slack.
read_liberty $setting(liberty)
read_lef $setting(lef)

# Bar cells that the back end can't take
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap after the floorplan.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFLQ*_ASAP7_75t_L SDF*_ASAP7_75t_L *x1p*_ASAP7_75t_L *xp*_ASAP7_75t_L}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n ahb_hresetn}

# Read the RTL
read_rtl -top mrc -parameter LANES=$setting(lanes) {*}$setting(files)
link_design

# Read the functional constraints
# An SDC line that fails is only a warning here, so the core period is checked against the level's.
read_sdc -read_dir /opt/signoff $setting(sdc)
set core_period [get_property [get_clocks core_clk] period]
if {abs($core_period - $setting(period)) > 0.5} {
  error "core_clk has a period of $core_period ps in $setting(sdc), not the level's $setting(period) ps"
}

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Build
synthesize -effort $setting(effort) -stages $setting(stages)

# Report
set reports $setting(reports)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_self_check > $reports/self_check.txt

# Count cells, flops, buffers and threshold flavours
set counts [dict create total 0 flops 0 buffers 0 inverters 0 clock_gates 0 macros 0 slvt 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $master]} { dict incr counts flops }
  if {[string match ICG* $master]} { dict incr counts clock_gates }
  if {[string match fakeram* $master]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  }
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
  if {[get_property $cell is_buffer]} { dict incr counts buffers }
  if {[get_property $cell is_inverter]} { dict incr counts inverters }
}
set summary [open $reports/summary.txt w]
puts $summary "lanes $setting(lanes)"
dict for {name count} $counts {
  puts $summary "$name $count"
}
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "cell_area_um2 %.1f" [expr {$area - $macro_area}]]
puts $summary [format "worst_slack_ps %.0f" [worst_slack -max]]
close $summary

write_netlist $setting(netlist)

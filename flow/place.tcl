# Global and detailed placement

source [file dirname [info script]]/common.tcl
set flow_dir [file dirname [info script]]

read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE) $reports/3_read_sdc.rpt
check_constraints $reports/3_check_setup.rpt
set_wire_parasitics
set_layers
set block [ord::get_db_block]

# Pad cells again
# Padding is a setting of the session, not of the database, so every stage that
# legalizes cells must apply the rules again.
source $flow_dir/rules.tcl

# Place globally for timing and routability
# The target density stays well above the cells' own share of the free rows, so the
# logic gathers near the macro pins it serves instead of spreading over the band.
global_placement -timing_driven -routability_driven -density 0.60 -random_seed 1
estimate_parasitics -placement
report_design_area

# Buffer the ports
# Every switching port gets a buffer of its own at the pin. The placer leaves out the
# inputs under case analysis, so the test controls get theirs by hand, kept from
# repair, which takes a buffer on a constant net away. The scan inputs stay open until
# stitching, which buffers them there.
proc buffer_port {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set location [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name [regsub -all {[][]} [$port getName] _]
  return [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_port]
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port_name {scan_en scan_mode} {
  set_dont_touch [buffer_port [$block findBTerm $port_name]]
}

# Buffer long nets and the scan enable, then repair setup
# Functional mode holds scan_en at 0, which hides its load from repair, so the case
# is lifted while repair builds the enable's buffer tree. The scan inputs' low tie is
# left alone: the chains replace it, and repair would otherwise give every scan input
# its own tie cell.
set_dont_touch [get_nets scan_tie_low]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap

# Buffer again each port whose buffer repair took out
# Setup repair removed the buffer of fig_data[127] on the 16-lane part, and every
# switching port must meet a buffer. The clock ports are left to the trees and the scan
# ports to stitching.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rebuffered {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] in {POWER GROUND} || [regexp {^scan_(in|out)} [$port getName]]
      || [$port getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    buffer_port $port
    lappend rebuffered [$port getName]
  }
}
puts "place: [llength $rebuffered] ports buffered again after repair $rebuffered"

# Legalize
detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/3_check_placement.rpt
if {[file exists $reports/3_check_placement.rpt] && [file size $reports/3_check_placement.rpt] > 0} {
  error "placement is not legal, see $reports/3_check_placement.rpt"
}
global_connect
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/3_power_grid_$net_name.rpt
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/3_timing.rpt
report_tns >> $reports/3_timing.rpt
report_worst_slack -min >> $reports/3_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $reports/3_timing.rpt
report_design_area >> $reports/3_timing.rpt
puts [format "place: wns %.1f ps, tns %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Count instances by threshold voltage
set vt_count [dict create L 0 R 0 SL 0]
set placed 0
foreach inst [$block getInsts] {
  incr placed
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
puts [format "place: %d instances, LVT %d, RVT %d, SLVT %d (%.1f %%)" $placed \
  [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] \
  [expr {100.0 * [dict get $vt_count SL] / $placed}]]

# Save the placed design
write_db $results/3_place.odb
write_def $results/3_place.def

# Leave the taps out of the netlist for equivalence, since they carry no logic
write_verilog -remove_cells {TAPCELL*} $results/3_place.v

# Estimate congestion from a global route
# Nets above 500 pins are left out: the clocks get their trees later, and the scan tie
# gives way to the chains.
global_route -allow_congestion -verbose -skip_large_fanout_nets 500 \
  -congestion_report_file $reports/3_congestion.rpt -guide_file $reports/3_route.guide

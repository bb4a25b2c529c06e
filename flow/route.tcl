# Global and detailed routing

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results $reports
set_thread_count 8

source $flow_dir/corners.tcl
read_db $results/5_cts.odb
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the constraints behind the tree
# Port delays count from the mean clock arrival at the registers, which moves with the
# wire estimate, so they are read again whenever the parasitics change.
set ::clock_tree_built 1
proc read_tree_constraints {report} {
  sta::redirect_file_begin $report
  source $::sdc_file
  sta::redirect_file_end
  if {[regexp {WARNING STA-} [read [open $report]]]} {
    error "constraints in $::sdc_file match nothing or were left out, see $report"
  }
  set_propagated_clock [all_clocks]
}
read_tree_constraints $reports/6_read_sdc.rpt
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
source $flow_dir/rules.tcl

# Set the routing layers
# Signals stay on M7 and below. Clock nets that reach no register or macro clock pin,
# the trunk from the root to the leaf buffers' inputs, are held to M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7

# Hold each clock's trunk to M6 and M7
# A trunk runs from the root to the inputs of the buffers that drive registers and
# macros, through the clock gates. The layer range of set_routing_layers binds the global
# routes only, and the detailed router then crossed reserved M6 tracks by short jogs on
# M5 where grid vias stood beside the trunk's track, so the router's own per-net layer
# range, named by the make include, holds these nets too; pin access may leave it.
proc clock_trunk_nets {port} {
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set trunk {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set reaches_sink 1
      }
    }
    if {!$reaches_sink} {
      lappend trunk [$net getName]
    }
  }
  return $trunk
}
set trunk_nets {}
foreach clock_port {core_clk ahb_hclk} {
  set nets [clock_trunk_nets $clock_port]
  if {[llength $nets] == 0} {
    error "no trunk nets below $clock_port"
  }
  puts "route: [llength $nets] trunk nets below $clock_port"
  lappend trunk_nets {*}$nets
}
if {[info exists ::env(NET_LAYER_COMMAND)] && $::env(NET_LAYER_COMMAND) ne ""} {
  {*}$::env(NET_LAYER_COMMAND) M6-M7 $trunk_nets
  puts "route: [llength $trunk_nets] clock trunk nets held to M6 and M7"
} else {
  puts "route: [llength $trunk_nets] clock trunk nets, held to M6 and M7 by the global routes alone"
}

# Keep a fifth of M2, M3 and M5 and a sixth of M4 for the detailed router
# The kit's quarter left one to four gcell edges over the derated capacity at the
# islands' macro pin columns, where the pair's shared write data run the island's height,
# always with free tracks, while the detailed router closed every trial with no violation.
# A fifth on M4 still left one edge a track over there on the 16-lane part, where the
# read data leave their M4 pins beside the write data. A lower share in a strip along
# the pin edges only moved the overflow to the strip's boundary, so M4 keeps a sixth.
# M6 and M7 keep nothing back: their reserved tracks are obstructed already, they carry
# no pin access, and a quarter on top of the obstructions counted the reservation twice,
# which left 33 gcell edges over capacity at the islands' macro edges.
# The level may keep less of M2 (ROUTE_M2_ADJUSTMENT, a fifth when unset). The 16-lane
# part keeps a sixth since its run lengths load through group clock gates. In that
# placement about 230 nets join cells on both sides of the west island's north state
# macro, against 145 in release 2.2's (run-length nets 114 against 56). They turn at the
# macro's lower west corner beside its read-data pin column, where one M2 gcell edge stood
# a track over a fifth's derated capacity, with free tracks (115 % of what detailed
# routing can fill).
set m2_adjustment 0.20
if {[info exists ::env(ROUTE_M2_ADJUSTMENT)] && $::env(ROUTE_M2_ADJUSTMENT) ne ""} {
  set m2_adjustment $::env(ROUTE_M2_ADJUSTMENT)
  if {![string is double -strict $m2_adjustment] || $m2_adjustment < 0.1 || $m2_adjustment > 0.25} {
    error "ROUTE_M2_ADJUSTMENT $m2_adjustment is not a share between 0.1 and 0.25"
  }
}
set_global_routing_layer_adjustment M2 $m2_adjustment
set_global_routing_layer_adjustment M3 0.20
puts "route: M2 keeps $m2_adjustment of its tracks for the detailed router"
set_global_routing_layer_adjustment M4 0.166
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

# Check that the reserved tracks are still obstructed
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
    incr reserved
  }
}
if {$reserved == 0} {
  error "no routing obstruction on M6 or M7: the reserved tracks are open"
}
puts "route: $reserved reserved-track obstructions on M6 and M7"

# Route globally and stop on overflow
# The router writes each overflowing gcell edge into the congestion report.
proc check_overflow {report} {
  if {[file exists $report] && [regexp -all -line {^violation type:} [read [open $report]]] > 0} {
    error "global route left overflow, see $report"
  }
}
file delete $reports/6_congestion.rpt
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
check_overflow $reports/6_congestion.rpt
puts "route: global route has no overflow"

# Report the clock arrival spread at the flops
# Clock gates and macros are left out: the gates sit above their flops in the tree, and
# the SRAMs are aimed by their own buffers.
proc report_arrival_spread {stage clock} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set flops {}
    dict for {pin arrival} $pins {
      if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend flops $pin $arrival
      }
    }
    set ranked [lsort -real -stride 2 -index 1 $flops]
    set low [lindex $ranked 1]
    set high [lindex $ranked end]
    puts [format "route: %s %s %s arrival at %d flops %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
      $stage $corner $clock [expr {[llength $ranked] / 2}] $low $high [expr {$high - $low}] \
      [get_full_name [lindex $ranked 0]] [get_full_name [lindex $ranked end-1]]]
  }
}

# Size the SRAM clock buffers again against the flops' arrival
# The skew check takes the spread at SS from the earliest early to the latest late
# arrival, without derates or uncertainty, over flops and SRAM clock pins together. The
# tree stage aims the SRAMs on estimated wires, and routing moved them by 10 to 20 ps
# apart, so the two buffers of each SRAM clock are sized again on routed wires to put
# the macro's early arrival the aimed spread below the latest flop's late arrival.
proc slow_window {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}
proc trim_sram_clocks {stage} {
  set aim 66.0
  unset_timing_derate
  set_clock_uncertainty 0 [get_clocks core_clk]
  set latest 0.0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      set latest [expr {max($latest, [lindex [slow_window $pin] 1])}]
    }
  }
  set target [expr {$latest - $aim}]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match sram_clock_buffer_* $name]} {
      continue
    }
    set tap [string map {sram_clock_buffer_ sram_clock_tap_} $name]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set clock_pin [get_pins [[$iterm getInst] getName]/clk]
      }
    }
    set sizes [list [[[[ord::get_db_block] findInst $tap] getMaster] getName] [[$inst getMaster] getName]]
    set best ""
    foreach tap_size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      foreach pin_size {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        replace_cell $tap $tap_size
        replace_cell $name $pin_size
        set early [lindex [slow_window $clock_pin] 0]
        set miss [expr {abs($early - $target)}]
        if {$best eq "" || $miss < [lindex $best 0] - 0.5} {
          set best [list $miss $tap_size $pin_size $early]
        }
      }
    }
    lassign $best miss tap_size pin_size early
    replace_cell $tap $tap_size
    replace_cell $name $pin_size
    if {[list $tap_size $pin_size] ne $sizes} {
      incr changed
    }
    puts [format "route: %s SRAM clock %s through %s and %s, early at %.1f ps for %.1f" $stage \
      [get_full_name $clock_pin] $tap_size $pin_size $early $target]
  }
  read_tree_constraints $::reports/6_read_sdc.rpt
  return $changed
}

# Delay SRAM inputs at the flops that write them
# Repair puts a delay cell at each macro pin that misses hold, in the pin column that
# the macro's own wires crowd, and one for each macro that a write data bit reaches.
# A delay cell ahead of the inverter that drives those pins serves every macro on it
# and is placed by the flop, so each such inverter short of the margin gets one, sized
# for the worst of its pins.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc timer_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
}
proc mend_sram_hold {margin} {
  set block [ord::get_db_block]
  set short [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {[get_property [timer_pin $iterm] slack_min] >= $margin || $driver eq ""
          || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set gate [$driver getInst]
      set source [net_driver [[$gate findITerm A] getNet]]
      if {$source ne "" && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
        dict lappend short [$gate getName] [timer_pin $iterm]
      }
    }
  }
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set sizes [dict create]
  dict for {gate pins} $short {
    set flop [[net_driver [[[$block findInst $gate] findITerm A] getNet]] getInst]
    lassign [$flop getLocation] x y
    set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins [string map {\\ {}} $gate]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_hold -net_name sram_hold_net]
    foreach size $delay_cells {
      replace_cell $cell $size
      if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]] >= $margin} {
        break
      }
    }
    dict incr sizes $size
  }
  puts "route: [dict size $short] drivers of SRAM inputs delayed at their flops[join [lmap {size count} $sizes {format ", %d %s" $count $size}] {}]"
}

# Repair timing on the global routes
estimate_parasitics -global_routing
read_tree_constraints $reports/6_read_sdc.rpt
foreach corner {ss ff} {
  puts [format "route: global %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
trim_sram_clocks global
# Only ends that miss are repaired here: a hold margin on every end near zero took
# 2,800 buffers at this stage and overflowed the channels. The design is then routed
# globally again in full, which takes seconds and judges overflow afresh.
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}
unset_dont_use {HB*_ASAP7_75t_L}

# Keep the global routes through the repair where the level asks for it
# The 16-lane placement of release 2.2 routed with no overflow, but a full route after
# the repair, which added a handful of hold cells, left one or two gcell edges a track
# over the derated capacity at the read-data pin column of a state macro (114 to 117 %
# of what detailed routing can fill there), with free tracks. The incremental route
# keeps the first routes and routes only what the repair changed.
set reroute_incremental [expr {[info exists ::env(ROUTE_REPAIR_REROUTE)] \
  && $::env(ROUTE_REPAIR_REROUTE) eq "incremental"}]
if {$reroute_incremental} {
  global_route -start_incremental
}

# The SRAM inputs get 14 ps here, so that the routed mend below, which puts its cells at
# the macro pins, finds few of them short.
mend_sram_hold 14.0
source $flow_dir/port_buffers.tcl
set port_buffers [input_port_buffers]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 0 -hold_missed_only
unset_dont_touch $port_buffers
detailed_placement
check_placement -verbose -report_file_name $reports/6_check_placement.rpt
if {[file exists $reports/6_check_placement.rpt] && [file size $reports/6_check_placement.rpt] > 0} {
  error "placement is not legal after repair, see $reports/6_check_placement.rpt"
}
file delete $reports/6_congestion.rpt
if {$reroute_incremental} {
  global_route -end_incremental -congestion_report_file $reports/6_congestion.rpt
  puts "route: the repair's changes routed incrementally"
} else {
  global_route -congestion_report_file $reports/6_congestion.rpt -verbose
}
check_overflow $reports/6_congestion.rpt
global_connect

# Check antennas on the global routes
# The kit's technology LEF has no antenna rules, so nothing is expected; a finding stops
# the flow, since the kit has no diode cell to repair it with.
set antennas [check_antennas -report_file $reports/6_antenna_global.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes, see $reports/6_antenna_global.rpt"
}

estimate_parasitics -global_routing
read_tree_constraints $reports/6_read_sdc.rpt
foreach corner {ss ff} {
  puts [format "route: repaired %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Route in detail
detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

# Mend hold on extracted wires
# Port delays follow the mean clock arrival, which the detailed routes move by a few
# picoseconds, so ends that met on the global routes can miss by as much. Ends under
# 11 ps are brought to 11 ps. Sign-off's timer read the figure inputs' delay cells up
# to 5 ps faster at the fast corner, and the 5 ps left after that are for flat timing
# in the processor, where hold inside a block reads 4 to 6 ps worse than alone. New
# buffers, and SRAM clock buffers sized again on the routed wires, are placed, routed
# globally and then in detail around the existing wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
read_tree_constraints $reports/6_read_sdc.rpt
set routed_hold_margin 11.0
global_route -start_incremental
set trimmed [trim_sram_clocks routed]
if {$trimmed == 0 && [sta::worst_slack -min] >= $routed_hold_margin} {
  global_route -end_incremental
} else {
  puts [format "route: routed worst hold %.1f ps, %d SRAM clocks sized again, mending" [sta::worst_slack -min] $trimmed]
  # Sign-off's timer read the SRAM inputs about 4 ps short of this session at FF
  # (6.8 ps where the session read 11), so they are brought to 15 ps at their flops first.
  mend_sram_hold 15.0
  set port_buffers [input_port_buffers]
  set_dont_touch $port_buffers
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
  unset_dont_touch $port_buffers
  detailed_placement
  check_placement -verbose -report_file_name $reports/6_check_placement.rpt
  if {[file exists $reports/6_check_placement.rpt] && [file size $reports/6_check_placement.rpt] > 0} {
    error "placement is not legal after the hold repair, see $reports/6_check_placement.rpt"
  }
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_tree_constraints $reports/6_read_sdc.rpt
}
write_db $results/6_route.unchecked.odb

# Check antennas and router violations on the detailed routes
set antennas [check_antennas -report_file $reports/6_antenna.rpt]
set markers 0
if {[file exists $reports/6_route_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/6_route_drc.rpt]]]
}
puts "route: $markers router violations, $antennas antenna violations"

# Report timing, skew and the arrival spread on extracted wires
set timing_report $reports/6_timing.rpt
set report [open $timing_report w]
close $report
foreach corner {ss ff} {
  puts [format "route: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -format full_clock_expanded >> $timing_report
  report_checks -path_delay min -corner $corner -format full_clock_expanded >> $timing_report
  report_clock_skew -corner $corner >> $timing_report
}
report_clock_skew
report_arrival_spread routed core_clk
report_arrival_spread routed ahb_hclk

# Count instances and the threshold mix
set total 0
set slvt 0
foreach inst [$block getInsts] {
  incr total
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts [format "route: %d instances, SLVT %.1f %%" $total [expr {100.0 * $slvt / $total}]]

# Count the hold cells, and those in front of SRAM inputs
proc feeds_sram {inst {depth 0}} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$load getMaster] isBlock] || ($depth < 4
        && [regexp {^(HB|BUF|INV)} [[$load getMaster] getName]] && [feeds_sram $load [expr {$depth + 1}]]))} {
      return 1
    }
  }
  return 0
}
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(hold|sram_hold)} [$inst getName]]} {
    incr hold_cells
    if {[feeds_sram $inst]} {
      incr sram_hold_cells
    }
  }
}
puts "route: $hold_cells hold cells, $sram_hold_cells of them in front of SRAM inputs"

if {$markers > 0 || $antennas > 0} {
  error "detailed route left $markers violations and $antennas antenna violations, see $reports/6_route_drc.rpt"
}

write_db $results/6_route.odb
write_def $results/6_route.def

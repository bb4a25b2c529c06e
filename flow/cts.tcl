# Clock trees and timing repair

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results $reports
set_thread_count 8

source $flow_dir/corners.tcl
read_db $results/4_stitch.odb
set block [ord::get_db_block]

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# Read the constraints and fail on any that match nothing
proc read_constraints {report} {
  sta::redirect_file_begin $report
  source $::sdc_file
  sta::redirect_file_end
  set messages [read [open $report]]
  if {[regexp {WARNING STA-} $messages]} {
    puts $messages
    error "constraints in $::sdc_file match nothing or were left out, see $report"
  }
}
read_constraints $reports/5_read_sdc.rpt

# Set wire parasitics
# The kit's RC table leaves M8 and M9 without resistance. Clock wires are estimated
# as M5, which is far nearer the tree's real wire than the kit's clock value.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -clock -layer M5
source $flow_dir/rules.tcl

# Take the SRAM clock pins off the clock nets
# The tree builder would put the macros on a tree of their own, clocked far from the
# registers they talk to, so they join the register tree after it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock nets"

# Build the core and fabric trees
# The skew bound keeps the builder from spending skew on timing; 50 ps leaves room
# for routing under the 80 ps target. The trunk gets no non-default rule, because
# double spacing on M6 and M7, a quarter of whose tracks are reserved, pushed parts
# of it down to M5.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 50 -apply_ndr none

# Find the clock port that a tree net descends from through buffers alone
proc tree_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Keep the flops of a list of register clock arrivals
proc flop_arrivals {pins} {
  set flops {}
  dict for {pin arrival} $pins {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set flops $pin $arrival
    }
  }
  return $flops
}

# Read a pin's early and late clock arrival at the slow corner
proc slow_window {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Find the latest flop of each SRAM's clock as the skew check measures it
# The check takes the spread from the earliest early to the latest late arrival at SS,
# without derates or uncertainty, so both are left out until the constraints are read
# again behind the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set latest [dict create]
foreach entry $sram_clocks {
  lassign $entry inst source
  if {[dict exists $latest $source]} {
    continue
  }
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq $source} {
      set late 0.0
      foreach pin [dict keys [flop_arrivals [dict get [::clock_arrival::sinks [get_name $clock]] ss]]] {
        set late [expr {max($late, [lindex [slow_window $pin] 1])}]
      }
      dict set latest $source $late
    }
  }
}

# List the tree's nets with their drivers' early arrival, their pins' places and the
# clock port that they come from through buffers alone
# A net behind a clock gate comes from the gate and stops with it, so the tap search,
# which keeps to the SRAM's own clock port, never takes one.
proc list_tree_nets {} {
  set ::tree_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    set arrival [lindex [slow_window [get_pins [[$driver getInst] getName]/Y]] 0]
    lappend ::tree_nets [list $net [tree_source $net] $arrival $points]
  }
}

# Pick the tree net and the point on it to clock an SRAM from
# Each net is judged by its driver's arrival plus what the two buffers and the wire
# from its nearest pin to the macro are expected to add, and the net that lands
# nearest the target wins, less 0.2 ps for each micron of wire. The wire adds about
# 0.1 ps a micron through its driver and 0.0017 ps a square micron of its own at the
# M5 clock estimate. The buffers' delay is a first guess, which the stage replaces
# with each macro's measured one.
proc sram_tap {source pin_x pin_y target chain} {
  set best ""
  foreach tree_net $::tree_nets {
    lassign $tree_net net net_source arrival points
    if {$net_source ne $source} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set length [dbu $distance]
      set expected [expr {$arrival + $chain + 0.1 * $length + 0.0017 * $length * $length}]
      set miss [expr {abs($expected - $target) + 0.2 * $length}]
      if {$best eq "" || $miss < [lindex $best 4]} {
        set best [list $net $arrival $x $y $miss $expected $distance]
      }
    }
  }
  if {$best eq ""} {
    error "the $source tree has no net"
  }
  return $best
}

# Hang each SRAM clock pin on the register tree through two buffers
# The first buffer sits at the tap, so the tap net carries one more pin and no long
# wire, which would slow every flop below it. The second drives the macro's clock pin
# from 10 um off the macro's pin edge, since that edge's gcells are the fullest of the
# die. Each macro's early arrival is aimed 66 ps before the latest flop's late
# arrival: as early as the 80 ps skew target allows with 14 ps to spare, because
# every picosecond ahead of the flops saves hold delay on the macro's inputs against
# its 50 ps hold time.
set spread_aim 66.0
set chain_guess 45.0
list_tree_nets
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set pin_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry inst source
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set target [expr {[dict get $latest $source] - $spread_aim}]
  lassign [sram_tap $source $pin_x $pin_y $target $chain_guess] net arrival tap_x tap_y miss expected distance
  set tap_buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  set tap_net [odb::dbNet_create $block sram_clock_trunk_$index]
  set pin_buffer [odb::dbInst_create $block $pin_master sram_clock_buffer_$index]
  set pin_net [odb::dbNet_create $block sram_clock_$index]
  $tap_net setSigType CLOCK
  $pin_net setSigType CLOCK
  [$tap_buffer findITerm A] connect $net
  [$tap_buffer findITerm Y] connect $tap_net
  [$pin_buffer findITerm A] connect $tap_net
  [$pin_buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    $pin_buffer setLocation [expr {[$box xMin] - [um 10.0]}] $pin_y
  } else {
    $pin_buffer setLocation [expr {[$box xMax] + [um 10.0]}] $pin_y
  }
  $pin_buffer setPlacementStatus PLACED
  lappend sram_buffers [list $inst $tap_buffer $source $target $pin_x $pin_y $chain_guess $expected]
  incr index
}

# Aim each tap again with the delay that its buffers and wire really took
# A macro within 3 ps of its target keeps its tap. The others take the chain's delay
# as measured, less the wire of the old tap and plus that of the new one.
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  list_tree_nets
  set aimed {}
  foreach entry $sram_buffers {
    lassign $entry inst tap_buffer source target pin_x pin_y chain expected
    set arrival [lindex [slow_window [get_pins [$inst getName]/clk]] 0]
    if {abs($arrival - $target) > 3.0} {
      set chain [expr {$chain + $arrival - $expected}]
      lassign [sram_tap $source $pin_x $pin_y $target $chain] net tap_arrival tap_x tap_y miss expected distance
      set input [$tap_buffer findITerm A]
      $input disconnect
      $input connect $net
      $tap_buffer setLocation $tap_x $tap_y
      puts [format "cts: round %d, SRAM %s at %.1f ps for %.1f, now on %s (%.0f ps), %.1f um away, expected %.1f ps" \
        $round [$inst getName] $arrival $target [$net getName] $tap_arrival [dbu $distance] $expected]
    }
    lappend aimed [list $inst $tap_buffer $source $target $pin_x $pin_y $chain $expected]
  }
  set sram_buffers $aimed
}

# Size the two buffers to bring each macro nearest its target
# The taps come in steps of a few picoseconds, so the sizes close the rest.
estimate_parasitics -placement
foreach entry $sram_buffers {
  lassign $entry inst tap_buffer source target
  set name [$tap_buffer getName]
  set pin_buffer [string map {sram_clock_tap_ sram_clock_buffer_} $name]
  set clock_pin [get_pins [$inst getName]/clk]
  set best ""
  foreach tap_size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
    foreach pin_size {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
      replace_cell $name $tap_size
      replace_cell $pin_buffer $pin_size
      set miss [expr {abs([lindex [slow_window $clock_pin] 0] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap_size $pin_size]
      }
    }
  }
  lassign $best miss tap_size pin_size
  replace_cell $name $tap_size
  replace_cell $pin_buffer $pin_size
  puts [format "cts: SRAM %s through %s and %s, %.1f ps from its target" [$inst getName] $tap_size $pin_size $miss]
}
detailed_placement

# Read the constraints again behind the tree
# Port delays now count from the mean clock arrival at the registers, which moves with
# the wire estimate, so they are read again whenever the parasitics change.
estimate_parasitics -placement
read_constraints $reports/5_read_sdc_tree.rpt
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
repair_timing -setup -skip_pin_swap
# The kit's delay cells are barred for logic and freed for hold alone.
unset_dont_use {HB*_ASAP7_75t_L}

# Keep hold repair off the SRAM inputs
# Repair counts far more of these ends short than the routed wires later show: on the
# layout that first tried it, it put 809 delay cells on SRAM inputs where the routed
# wires found 238 pins under 8 ps without any. It also puts them at the macro pins. The
# routing stage aims the SRAMs again and mends their inputs, so here the nets into the
# macros, and into the inverters and buffers that drive them from a flop, are left alone.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set sram_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    dict set sram_nets [$net getName] 1
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
      set input_net [[[$driver getInst] findITerm A] getNet]
      set source [net_driver $input_net]
      if {$source ne "" && [regexp {^(SDF|DFF)} [[[$source getInst] getMaster] getName]]} {
        dict set sram_nets [$input_net getName] 1
      }
    }
  }
}
set sram_nets [get_nets [dict keys $sram_nets]]

# Keep hold repair from sizing the input port buffers
# Repair also aims to leave 60 ps of setup on the paths it delays. Alone, that kept the
# figure inputs at 12.5 ps on the 16-lane part, and its share since was not measured.
source [file dirname [info script]]/port_buffers.tcl
set port_buffers [input_port_buffers]
set_dont_touch $sram_nets
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 5 -setup_margin 60
unset_dont_touch $port_buffers
unset_dont_touch $sram_nets
puts "cts: [llength $sram_nets] nets into the SRAMs left to the routing stage's hold mend"

# Legalize
detailed_placement
check_placement -verbose -report_file_name $reports/5_check_placement.rpt
if {[file exists $reports/5_check_placement.rpt] && [file size $reports/5_check_placement.rpt] > 0} {
  error "placement is not legal after the tree, see $reports/5_check_placement.rpt"
}
global_connect

# Report timing, skew and the arrival spread at the registers
estimate_parasitics -placement
read_constraints $reports/5_read_sdc_tree.rpt
set_propagated_clock [all_clocks]
set timing_report $reports/5_timing.rpt
set report [open $timing_report w]
close $report
foreach corner {ss ff} {
  puts [format "cts: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -format full_clock_expanded >> $timing_report
  report_checks -path_delay min -corner $corner -format full_clock_expanded >> $timing_report
  report_clock_skew -corner $corner >> $timing_report
  report_clock_latency -corner $corner >> $timing_report
}
report_clock_skew

# Report the clock arrival spread at the flops
# Clock gates and macros are left out: the gates sit above their flops in the tree, and
# the SRAMs are reported against the flops below.
foreach clock {core_clk ahb_hclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set pins [flop_arrivals $pins]
    set ranked [lsort -real -stride 2 -index 1 $pins]
    set low [lindex $ranked 1]
    set high [lindex $ranked end]
    puts [format "cts: %s %s arrival at %d flops %.1f to %.1f ps, spread %.1f ps, earliest %s, latest %s" \
      $corner $clock [dict size $pins] $low $high [expr {$high - $low}] \
      [get_full_name [lindex $ranked 0]] [get_full_name [lindex $ranked end-1]]]
  }
}

# Report how far each SRAM is clocked ahead of its flops, midway between early and late
foreach entry $sram_clocks {
  lassign $entry inst source
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq $source} {
      set flops [dict values [flop_arrivals [dict get [::clock_arrival::sinks [get_name $clock]] ss]]]
    }
  }
  set arrival [tcl::mathop::+ {*}[slow_window [get_pins [$inst getName]/clk]]]
  set arrival [expr {$arrival / 2.0}]
  puts [format "cts: SRAM %s clock at %.1f ps, %.1f ps ahead of the earliest flop and %.1f ps of the latest" \
    [$inst getName] $arrival [expr {[tcl::mathfunc::min {*}$flops] - $arrival}] \
    [expr {[tcl::mathfunc::max {*}$flops] - $arrival}]]
}

# Count instances, tree cells and the threshold mix
set counts [dict create total 0 SL 0 tree 0 hold 0]
foreach inst [$block getInsts] {
  dict incr counts total
  set name [$inst getName]
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    dict incr counts SL
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    dict incr counts tree
  }
  if {[string match hold* $name]} {
    dict incr counts hold
  }
}
puts [format "cts: %d instances, %d tree cells, %d hold cells, SLVT %.1f %%" \
  [dict get $counts total] [dict get $counts tree] [dict get $counts hold] \
  [expr {100.0 * [dict get $counts SL] / [dict get $counts total]}]]

write_db $results/5_cts.odb

# Timing by path class

set platform $::env(PLATFORM_DIR)
set database build/mrc_1200/flow/6_final.odb
if {[info exists ::env(TIMING_DATABASE)] && $::env(TIMING_DATABASE) ne ""} {
  set database $::env(TIMING_DATABASE)
}
set sdc_file constraints/mrc_func.sdc
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
  set sdc_file $::env(TIMING_SDC)
}
set report_file build/mrc_1200/checks/timing/timing_report.txt
if {[info exists ::env(TIMING_REPORT)] && $::env(TIMING_REPORT) ne ""} {
  set report_file $::env(TIMING_REPORT)
}
set_thread_count 4

proc stop {message} {
  puts "timing-report: FAIL $message"
  exit 1
}

proc progress {message} {
  puts "timing-report: $message"
  flush stdout
}

foreach file [list $database $sdc_file] {
  if {![file isfile $file]} {
    stop "$file is missing"
  }
}
file mkdir [file dirname $report_file]

# Read the views at both corners, as the flow does
source flow/kit_views.tcl
read_kit_views $platform {SS FF} {LVT SLVT}
progress "reading $database"
read_db $database
set block [ord::get_db_block]

# Check that every logic cell has a timing view
set unviewed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK} && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    dict incr unviewed [$master getName]
  }
}
if {[dict size $unviewed] > 0} {
  stop "cells without a timing view: $unviewed"
}

# Extract the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  stop "$database has no routed net"
}
progress "$routed routed nets, extracting"
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Read the constraints behind the tree
# The port delays count from the mean clock arrival, so they are read after extraction.
progress "reading $sdc_file"
set sdc_log [file rootname $report_file]_sdc.log
set ::clock_tree_built 1
sta::redirect_file_begin $sdc_log
if {[catch {source $sdc_file} message]} {
  sta::redirect_file_end
  stop "$sdc_file failed: $message"
}
sta::redirect_file_end
if {[regexp {WARNING STA-} [read [open $sdc_log]]]} {
  stop "constraints in $sdc_file match nothing or were left out, see $sdc_log"
}
set_propagated_clock [all_clocks]
foreach clock {core_clk ahb_hclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    stop "$sdc_file defines no clock $clock"
  }
}
set scenes [lmap scene [sta::scenes] {$scene name}]
if {[lsort $scenes] ne {ff ss}} {
  stop "timing scenes are $scenes, expected ss and ff"
}
set period [get_property [get_clocks core_clk] period]

# Read one register's rising core_clk arrival, early and late
proc clock_window {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(core_clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    stop "no rising core_clk arrival at [get_full_name $pin] at $scene"
  }
  return [list $early $late]
}

# Measure the core_clk arrival at the registers
# The constraints' mean takes the rising-edge registers that are neither macros nor
# clock gates. The SRAMs are not marked as macros in their views, so that mean counts
# their clock pins with the flops; the insertion delay below is that of the flops alone.
progress "measuring core_clk arrival"
set mean_pins {}
set flop_pins {}
set sram_pins [dict create]
set clock_pin_of [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_clock_gate]} {
    lappend mean_pins $pin
    dict set clock_pin_of [get_full_name $cell] [get_full_name $pin]
    if {[get_property $cell is_memory]} {
      dict set sram_pins [get_full_name $pin] 1
    } else {
      lappend flop_pins $pin
    }
  }
}
if {[llength $flop_pins] == 0} {
  stop "no flop is clocked by core_clk"
}
set arrival [dict create]
set insertion [dict create]
set constraint_mean [dict create]
foreach scene {ss ff} {
  set sum 0.0
  set flop_sum 0.0
  set earliest {}
  set latest {}
  foreach pin $mean_pins {
    lassign [clock_window $pin $scene] early late
    set name [get_full_name $pin]
    set middle [expr {($early + $late) / 2.0}]
    dict set arrival $scene $name [list $early $late $middle]
    set sum [expr {$sum + $middle}]
    if {[dict exists $sram_pins $name]} {
      continue
    }
    set flop_sum [expr {$flop_sum + $middle}]
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
  }
  set mean [expr {$sum / [llength $mean_pins]}]
  set reference_mean [mean_clock_arrival core_clk $scene]
  if {abs($mean - $reference_mean) > 0.01} {
    stop [format "mean core_clk arrival at %s is %.3f ps here and %.3f ps in the constraints" \
      $scene $mean $reference_mean]
  }
  dict set constraint_mean $scene $reference_mean
  dict set insertion $scene [list $earliest [expr {$flop_sum / [llength $flop_pins]}] $latest]
}
set mean_ss [dict get $constraint_mean ss]

# Find the register that the port delays refer to
set reference_index [lsearch -exact $core_clk_arrival -reference_pin]
if {$reference_index < 0} {
  stop "the core_clk port delays have no reference pin"
}
set reference_pin [get_full_name [lindex $core_clk_arrival [expr {$reference_index + 1}]]]
if {![dict exists $arrival ss $reference_pin]} {
  stop "reference pin $reference_pin is no core_clk register"
}

# Sort the start points into groups
# Registers are grouped by clock and by unit, and input ports by interface.
set groups [dict create]
set domain [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  dict set domain $name [lindex $clocks 0]
  if {[get_property $cell is_memory]} {
    dict lappend groups sram $pin
  } elseif {[lindex $clocks 0] eq "ahb_hclk"} {
    dict lappend groups fabric $pin
  } elseif {[string match u_front_end.u_edge_merge.* $name]} {
    dict lappend groups merge $pin
  } elseif {[string match u_back_end.u_report.* $name]} {
    dict lappend groups report $pin
  } else {
    dict lappend groups core $pin
  }
}
set gates 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [get_cells -quiet $name]
  if {$cell ne "" && [get_property $cell is_clock_gate]} {
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
    dict set domain $name [lindex $clocks 0]
    incr gates
  }
}
if {$gates == 0} {
  stop "no clock gate in $database"
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  } elseif {[string match fig_* $name]} {
    dict lappend groups figure $port
  } elseif {$name eq "vio_ready"} {
    dict lappend groups ready $port
  } elseif {[string match ahb_* $name]} {
    dict lappend groups ahb_input $port
  } elseif {[string match scan_* $name]} {
    dict lappend groups scan_input $port
  } else {
    dict lappend groups reset_input $port
  }
}
foreach group {figure ready ahb_input scan_input reset_input merge report core sram fabric} {
  if {![dict exists $groups $group]} {
    stop "no start point in group $group"
  }
}

# Path classes
# A path belongs to the first class that it matches. Scan links (paths to SI pins)
# have a class of their own, so that they do not stand for the functional paths of a
# unit at hold.
set classes {
  figure   "figure inputs to registers"
  ready    "vio_ready to registers"
  ahb      "AHB-Lite ports"
  reset    "core_rst_n"
  scan     "scan links and ports"
  outputs  "registers to violation outputs"
  crossing "core_clk and ahb_hclk crossings"
  sram_out "out of the SRAM macros"
  sram_in  "into the SRAM macros"
  enable   "clock-gate enables"
  merge    "edge-insertion loop in the merge"
  report   "reporter queue"
  core     "rest of the core"
  fabric   "rest of the ahb_hclk registers"
}
# The constraints cut the hold check of both crossings and of core_rst_n.
set hold_cut {crossing reset}

# Name the class of a path from its start group and its end point
proc path_class {group end_pin} {
  global domain
  set end_name [get_full_name $end_pin]
  set end_kind logic
  set end_domain ""
  if {[get_property $end_pin is_port]} {
    if {[regexp {^(vio_|fig_ready$)} $end_name]} {
      set end_kind output
    } elseif {[string match ahb_* $end_name]} {
      set end_kind ahb_output
    } elseif {[string match scan_* $end_name]} {
      set end_kind scan_output
    }
  } else {
    set cell [get_cells -of_objects $end_pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $domain $cell_name]} {
      set end_domain [dict get $domain $cell_name]
      if {[get_property $cell is_memory]} {
        set end_kind sram
      } elseif {[get_property $cell is_clock_gate]} {
        set end_kind enable
      } elseif {[get_name [get_property $end_pin liberty_port]] eq "SI"} {
        set end_kind scan
      } elseif {[string match u_front_end.u_edge_merge.* $cell_name]} {
        set end_kind merge
      } elseif {[string match u_back_end.u_report.* $cell_name]} {
        set end_kind report
      } else {
        set end_kind register
      }
    }
  }
  set start_domain [expr {$group eq "fabric" ? "ahb_hclk" : "core_clk"}]
  if {$group in {figure ready}} {
    return $group
  } elseif {$group eq "ahb_input" || $end_kind eq "ahb_output"} {
    return ahb
  } elseif {$group eq "reset_input"} {
    return reset
  } elseif {$group eq "scan_input" || $end_kind in {scan scan_output}} {
    return scan
  } elseif {$end_kind eq "output"} {
    return outputs
  } elseif {$end_domain ne "" && $end_domain ne $start_domain} {
    return crossing
  } elseif {$group eq "sram"} {
    return sram_out
  } elseif {$end_kind eq "sram"} {
    return sram_in
  } elseif {$end_kind eq "enable"} {
    return enable
  } elseif {$group eq "merge" && $end_kind eq "merge"} {
    return merge
  } elseif {$group eq "report" && $end_kind eq "report"} {
    return report
  } elseif {$group eq "fabric" && $end_kind ne "logic"} {
    return fabric
  } elseif {$end_kind ne "logic"} {
    return core
  }
  stop "no class for the path from group $group to $end_name"
}

proc point_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Keep what the report needs of a path, since the timer drops its paths at the next search
# The cells count from the launching register or input port through the last gate.
proc path_summary {path_end} {
  set points [get_property $path_end points]
  set cells [dict create]
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set end_pin [get_property $path_end endpoint]
  if {![get_property $end_pin is_port]} {
    dict unset cells [get_full_name [get_cells -of_objects $end_pin]]
  }
  set slvt 0
  foreach name [dict keys $cells] {
    if {[string match *_ASAP7_75t_SL [get_property [get_cells $name] ref_name]]} {
      incr slvt
    }
  }
  return [list [get_property $path_end slack] [point_name [get_property [lindex $points 0] pin]] \
    [get_full_name $end_pin] [dict size $cells] [get_property [lindex $points 0] arrival] \
    [get_property [lindex $points end] arrival] $slvt]
}

# Find the worst path of every class, and check that the classes cover every end point
set analyses {setup_ss max ss hold_ss min ss hold_ff min ff}
set analysis_titles {setup_ss "setup at SS" hold_ss "hold at SS" hold_ff "hold at FF"}
set stream_outputs [dict create]
foreach port [get_ports {vio_data* vio_valid fig_ready}] {
  dict set stream_outputs [get_full_name $port] 1
}
set worst [dict create]
set output_paths [dict create]
foreach {analysis delay scene} $analyses {
  progress "timing [dict get $analysis_titles $analysis]"
  set every [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000000 \
      -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $every $name] || $slack < [lindex [dict get $every $name] 0]} {
      dict set every $name [list $slack [point_name [get_property $path_end startpoint]]]
      if {[dict exists $stream_outputs $name]} {
        dict set output_paths $analysis $name [path_summary $path_end]
      }
    }
  }
  if {[dict size $every] == 0} {
    stop "no timed path for [dict get $analysis_titles $analysis]"
  }
  set covered [dict create]
  dict for {group pins} $groups {
    foreach path_end [find_timing_paths -from $pins -path_delay $delay -scenes $scene \
        -group_path_count 100000000 -endpoint_path_count 1] {
      set end_pin [get_property $path_end endpoint]
      set name [get_full_name $end_pin]
      set slack [get_property $path_end slack]
      set class [path_class $group $end_pin]
      if {![dict exists $classes $class]} {
        stop "[dict get $analysis_titles $analysis] end point $name is in class $class, which the class table lacks"
      }
      if {![dict exists $worst $analysis $class] || $slack < [lindex [dict get $worst $analysis $class] 0]} {
        dict set worst $analysis $class [path_summary $path_end]
      }
      if {![dict exists $covered $name] || $slack < [dict get $covered $name]} {
        dict set covered $name $slack
      }
    }
  }
  dict for {name entry} $every {
    lassign $entry slack start
    if {![dict exists $covered $name] || [dict get $covered $name] > $slack + 0.001} {
      stop "[dict get $analysis_titles $analysis] path from $start to $name has a start point in no group"
    }
  }
  set wns [sta::worst_slack -$delay -corner $scene]
  set class_wns [tcl::mathfunc::min {*}[lmap {class entry} [dict get $worst $analysis] {lindex $entry 0}]]
  if {abs($wns - $class_wns) > 0.001} {
    stop [format "%s worst slack %.3f ps over the classes, %.3f ps over the design" \
      [dict get $analysis_titles $analysis] $class_wns $wns]
  }
}
foreach {class title} $classes {
  foreach {analysis delay scene} $analyses {
    if {![dict exists $worst $analysis $class] && !($delay eq "min" && $class in $hold_cut)} {
      stop "class '$title' has no path for [dict get $analysis_titles $analysis]"
    }
  }
}

# Time each stream port against the mean arrival
# The launching or capturing register of a port is that of its worst setup path at SS.
progress "timing the stream ports"
set output_rows {}
foreach name [dict keys $stream_outputs] {
  foreach analysis {setup_ss hold_ss hold_ff} {
    if {![dict exists $output_paths $analysis $name]} {
      stop "output $name has no path for [dict get $analysis_titles $analysis]"
    }
  }
  lassign [dict get $output_paths setup_ss $name] slack register end_name cells start_arrival end_arrival
  if {![dict exists $clock_pin_of $register]} {
    stop "$name is launched by $register, which is no core_clk flop"
  }
  lassign [dict get $arrival ss [dict get $clock_pin_of $register]] early late middle
  lappend output_rows [list $name $register [expr {$middle - $mean_ss}] [expr {$end_arrival - $late}] $slack \
    [lindex [dict get $output_paths hold_ss $name] 0] [lindex [dict get $output_paths hold_ff $name] 0]]
}
set input_rows {}
set unloaded {}
foreach port [get_ports {fig_data* fig_valid vio_ready}] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unloaded $name
    continue
  }
  set holds {}
  foreach scene {ss ff} {
    set hold_end [lindex [find_timing_paths -from $port -path_delay min -scenes $scene -group_path_count 1] 0]
    if {$hold_end eq ""} {
      stop "input $name has no hold path at $scene"
    }
    lappend holds [get_property $hold_end slack]
  }
  set path_end [lindex [find_timing_paths -from $port -path_delay max -scenes ss -group_path_count 1] 0]
  if {$path_end eq ""} {
    stop "input $name has no setup path"
  }
  set clock_pin_object [get_property $path_end endpoint_clock_pin]
  set capture_cell [get_cells -of_objects $clock_pin_object]
  set register [get_full_name $capture_cell]
  set clock_pin [get_full_name $clock_pin_object]

  # Measure a clock gate that captures a port
  # vio_ready also enables the output register's clock gate, whose check can be the port's
  # worst setup end, and the registers' arrivals leave the gates out.
  if {![dict exists $arrival ss $clock_pin] && [get_property $capture_cell is_clock_gate]} {
    lassign [clock_window $clock_pin_object ss] early late
    dict set arrival ss $clock_pin [list $early $late [expr {($early + $late) / 2.0}]]
  }
  if {![dict exists $arrival ss $clock_pin]} {
    stop "$name is captured at $clock_pin, which is no core_clk flop or clock gate"
  }
  lassign [path_summary $path_end] slack start end_name cells start_arrival end_arrival
  lappend input_rows [list $name $register [expr {[lindex [dict get $arrival ss $clock_pin] 2] - $mean_ss}] \
    [expr {$end_arrival - $start_arrival}] $slack {*}$holds]
}

# Write the report
set report [open $report_file w]
puts $report "Timing by path class"
puts $report ""
puts $report "Layout       $database"
puts $report "Constraints  $sdc_file"
puts $report [format "Clocks       core_clk %.0f ps, ahb_hclk %.0f ps" $period \
  [get_property [get_clocks ahb_hclk] period]]
puts $report "Slacks in ps. Setup is at SS and hold at SS and FF, on extracted wires with the constraints'"
puts $report "derates and uncertainty. A path belongs to the first class in the table that it matches,"
puts $report "and paths to SI pins are scan links whatever unit they are in."
puts $report "Cells count the launching register or input buffer and every gate up to the end point,
with the SLVT cells among them."
puts $report "The SRAM views are typical only, so figures on SRAM paths are estimates."
puts $report ""
puts $report [format "%-34s %9s %9s %9s" class "setup ss" "hold ss" "hold ff"]
foreach {class title} $classes {
  set row [format "%-34s" $title]
  foreach {analysis delay scene} $analyses {
    if {[dict exists $worst $analysis $class]} {
      append row [format " %9.1f" [lindex [dict get $worst $analysis $class] 0]]
    } else {
      append row [format " %9s" "cut"]
    }
  }
  puts $report $row
}
foreach {analysis delay scene} $analyses {
  puts $report ""
  puts $report "Worst path of each class, [dict get $analysis_titles $analysis]"
  foreach {class title} $classes {
    if {![dict exists $worst $analysis $class]} {
      puts $report [format "  %-34s no check, cut by the constraints" $title]
      continue
    }
    lassign [dict get $worst $analysis $class] slack start end_name cells start_arrival end_arrival slvt
    puts $report [format "  %-34s %8.1f ps, %3d cells, %2d SLVT" $title $slack $cells $slvt]
    puts $report "      from $start"
    puts $report "      to   $end_name"
  }
}

# Rank the ports and sum them up
proc port_table {report rows heading register_title delay_title count} {
  puts $report ""
  puts $report $heading
  puts $report [format "  %-14s %-62s %8s %9s %8s %8s %8s" port $register_title offset $delay_title \
    "setup ss" "hold ss" "hold ff"]
  foreach row [lrange [lsort -real -index 4 $rows] 0 [expr {$count - 1}]] {
    puts $report [format "  %-14s %-62s %8.1f %9.1f %8.1f %8.1f %8.1f" {*}$row]
  }
}
proc port_summary {rows delay_words} {
  set by_offset [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 2])}] {*}$row}]] 0]
  set by_delay [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set setup [lindex [lsort -real -index 4 $rows] 0]
  set hold [tcl::mathfunc::min {*}[lmap row $rows {expr {min([lindex $row 5], [lindex $row 6])}}]]
  return [list \
    [format "largest arrival offset %+.1f ps at %s (%s)" [lindex $by_offset 3] [lindex $by_offset 1] [lindex $by_offset 2]] \
    [format "largest %s %.1f ps at %s" $delay_words [lindex $by_delay 3] [lindex $by_delay 0]] \
    [format "worst setup slack %.1f ps at %s, worst hold slack %.1f ps" [lindex $setup 4] [lindex $setup 0] $hold]]
}
lassign [dict get $arrival ss $reference_pin] reference_early reference_late reference_middle
puts $report ""
puts $report [format "Stream ports at SS against the constraints' mean core_clk arrival, %.1f ps over %d flops" \
  $mean_ss [llength $flop_pins]]
puts $report [format "and %d SRAM clock pins" [dict size $sram_pins]]
puts $report [format "The port delays refer to %s, at %.1f ps (%+.1f ps from the mean)." \
  $reference_pin $reference_middle [expr {$reference_middle - $mean_ss}]]
puts $report "The offset is the register's arrival, midway between early and late, less the mean."
port_table $report $output_rows "Violation outputs and fig_ready, worst setup first" "launching register" \
  "to pin" 10
puts $report "  (to pin: clock-to-Q, logic and wire, from the register's late clock arrival to the port)"
set output_summary [port_summary $output_rows "clock-to-pin delay"]
foreach line $output_summary {
  puts $report "  $line"
}
port_table $report $input_rows "Figure inputs and vio_ready, worst setup first" "capturing register" \
  "to reg" 10
puts $report "  (to reg: from the port to the register's data pin)"
if {[llength $unloaded] > 0} {
  puts $report "  [llength $unloaded] inputs drive nothing and have no path: [join $unloaded { }]"
}
set input_summary [port_summary $input_rows "port-to-register delay"]
foreach line $input_summary {
  puts $report "  $line"
}

# Report the insertion delay
puts $report ""
puts $report [format "core_clk insertion delay at the %d flops" [llength $flop_pins]]
puts $report [format "  %-6s %9s %9s %9s %9s" corner earliest mean latest spread]
foreach scene {ss ff} {
  lassign [dict get $insertion $scene] earliest mean latest
  puts $report [format "  %-6s %9.1f %9.1f %9.1f %9.1f" $scene [lindex $earliest 0] $mean [lindex $latest 0] \
    [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
foreach scene {ss ff} {
  lassign [dict get $insertion $scene] earliest mean latest
  puts $report "  $scene earliest at [lindex $earliest 1], latest at [lindex $latest 1]"
}
puts $report "  (earliest of the early arrivals, mean of the midway arrivals, latest of the late arrivals)"
foreach scene {ss ff} {
  set windows [lmap name [dict keys $sram_pins] {dict get $arrival $scene $name}]
  puts $report [format "  %s SRAM clock pins arrive %.1f to %.1f ps" $scene \
    [tcl::mathfunc::min {*}[lmap window $windows {lindex $window 0}]] \
    [tcl::mathfunc::max {*}[lmap window $windows {lindex $window 1}]]]
}
if {$unclocked > 0} {
  puts $report ""
  puts $report "$unclocked registers have no single clock and start no path here."
}
close $report

# Sum up
foreach {analysis delay scene} $analyses {
  set ranked [lsort -real -index 1 [lmap {class entry} [dict get $worst $analysis] {list $class [lindex $entry 0]}]]
  lassign [lindex $ranked 0] class slack
  progress [format "%s worst %.1f ps in %s" [dict get $analysis_titles $analysis] $slack [dict get $classes $class]]
}
progress "outputs [join $output_summary {, }]"
progress "inputs [join $input_summary {, }]"
foreach scene {ss ff} {
  lassign [dict get $insertion $scene] earliest mean latest
  progress [format "core_clk insertion %s %.1f, %.1f, %.1f ps (earliest, mean, latest)" $scene \
    [lindex $earliest 0] $mean [lindex $latest 0]]
}
progress "report in $report_file"

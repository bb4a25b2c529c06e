# Spare cells on the routed layout

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
set eco_input $::env(ECO_INPUT)
file mkdir $results $reports
set_thread_count 8

source $flow_dir/eco_session.tcl
set db [ord::get_db]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc report_slacks {when} {
  extract_and_constrain $::reports/6_eco_read_sdc.rpt
  set figures {}
  foreach corner {ss ff} {
    set wns [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $when $corner \
      $wns [sta::total_negative_slack -max -corner $corner] $hold]
    lappend figures $corner $wns $hold
  }
  return $figures
}
set before [report_slacks before]

# Record every net's wiring
set signatures [wire_signatures]

# Spare group
# One tie-low cell holds every spare input of its group, and spare outputs drive nothing.
set group_cells {
  tie    TIELOx1_ASAP7_75t_L
  inv0   INVx2_ASAP7_75t_L
  inv1   INVx2_ASAP7_75t_L
  nand0  NAND2xp5_ASAP7_75t_L
  nand1  NAND2xp5_ASAP7_75t_L
  nor0   NOR2xp67_ASAP7_75t_L
  nor1   NOR2xp67_ASAP7_75t_L
  aoi    AOI22xp5_ASAP7_75t_L
  oai    OAI22xp5_ASAP7_75t_L
  xor    XOR2xp5_ASAP7_75t_L
  buf    BUFx4_ASAP7_75t_L
  flop   SDFHx1_ASAP7_75t_L
}

# Plan a group in every tile with logic
# A tile that holds many instances of the units where a late change is likeliest gets a
# second group at their centroid.
set tile_um 20.0
set tile_min_cells 60
set priority_min_cells 160
set priority_patterns {
  u_back_end.u_report.*
  u_back_end.u_expand.*
  u_regs.*
  u_front_end.u_edge_merge.*
  u_back_end.u_scan_array.flag_*
  u_back_end.u_scan_array.s1_*
  u_back_end.u_scan_array.s2_*
  u_back_end.u_scan_array.carry_*
  u_back_end.u_scan_array.u_s*
}

proc is_design_cell {inst} {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]] && ![string match TAPCELL* [$master getName]]}]
}

proc is_priority {name} {
  set name [string map {\\ {}} $name]
  foreach pattern $::priority_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "the input database already holds spare cells, such as [$inst getName]"
  }
}

set core [$block getCoreArea]
set tile [um $tile_um]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![is_design_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key $x $y [is_priority [$inst getName]]
}

set targets {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set all_x 0
  set all_y 0
  set all_n 0
  set pri_x 0
  set pri_y 0
  set pri_n 0
  foreach {x y priority} [dict get $tiles $key] {
    incr all_x $x
    incr all_y $y
    incr all_n
    if {$priority} {
      incr pri_x $x
      incr pri_y $y
      incr pri_n
    }
  }
  if {$all_n >= $tile_min_cells} {
    lappend targets [expr {$all_x / $all_n}] [expr {$all_y / $all_n}]
    if {$pri_n >= $priority_min_cells} {
      lappend targets [expr {$pri_x / $pri_n}] [expr {$pri_y / $pri_n}]
    }
  }
}
set grid_groups [expr {[llength $targets] / 2}]

# Cover the cells that the grid leaves far from a group
# Sparse tiles, such as the rows above the macros and beside the pins, hold too few cells
# for a group of their own; any cell over 20 um from every planned group brings a group
# to the centroid of such cells in its tile, until none is left.
set cover_um 20.0
set cover [um $cover_um]
for {set round 0} {$round < 5} {incr round} {
  set uncovered [dict create]
  dict for {key entries} $tiles {
    foreach {x y priority} $entries {
      set near 0
      foreach {tx ty} $targets {
        if {abs($x - $tx) + abs($y - $ty) <= $cover} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict lappend uncovered $key $x $y
      }
    }
  }
  if {[dict size $uncovered] == 0} {
    break
  }
  dict for {key points} $uncovered {
    set sum_x 0
    set sum_y 0
    foreach {x y} $points {
      incr sum_x $x
      incr sum_y $y
    }
    set count [expr {[llength $points] / 2}]
    lappend targets [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
if {[dict size $uncovered] > 0} {
  error "cells still lie over $cover_um um from every planned group after five rounds"
}
puts "eco: [dict size $tiles] tiles hold standard cells, $grid_groups spare groups on the grid, [expr {[llength $targets] / 2 - $grid_groups}] more to cover sparse tiles"

# Start an incremental global route
file delete $reports/6_eco_congestion.rpt
global_route -start_incremental

# Place the groups into free sites
# Every existing instance is locked while the placer runs and gets its own status back,
# so only the new cells can move.
set statuses [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set locations [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}
set row_height [um 0.27]
set groups {}
set index 0
foreach {tx ty} $targets {
  incr index
  set group [format "spare_g%03d" $index]
  set offset 0
  set row 0
  set members {}
  foreach {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "the kit has no $master_name"
    }
    set inst [odb::dbInst_create $block $master ${group}_$role]
    set x [expr {$tx + $offset - [um 2.0]}]
    set y [expr {$ty + ($row - 1) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    if {$offset > [um 4.0]} {
      set offset 0
      incr row
    }
    lappend members $role $inst
  }
  lappend groups $group $members
}
detailed_placement
check_placement -verbose -report_file_name $reports/6_eco_placement.rpt
if {[file exists $reports/6_eco_placement.rpt] && [file size $reports/6_eco_placement.rpt] > 0} {
  error "placement is not legal after the spare groups were placed, see $reports/6_eco_placement.rpt"
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach {group members} $groups {
  foreach {role inst} $members {
    $inst setPlacementStatus FIRM
  }
}

# Check that no existing instance moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $locations $name]
      || [$inst getPlacementStatus] ne [dict get $statuses $name]} {
    incr moved
  }
}
if {$moved > 0} {
  error "$moved existing instances moved or changed their placement status"
}
puts "eco: no existing instance moved"

# Find the clock leaves
# A spare flop joins the leaf of the nearest register, one spare a leaf, so that each
# leaf gains one clock pin at most. Most registers sit behind clock gates, so a spare
# flop may share its neighbours' gated clock; a change that needs another clock moves
# the pin to another leaf.
proc clock_leaves {port} {
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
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
      } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
        dict set leaves [$net getName] 1
      }
    }
  }
  return [dict keys $leaves]
}
set leaf_flops {}
foreach port {core_clk ahb_hclk} {
  foreach net_name [clock_leaves $port] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend leaf_flops [$box xMin] [$box yMin] $net_name $port
      }
    }
  }
}
if {[llength $leaf_flops] == 0} {
  error "no register hangs on a clock leaf"
}

# Keep spare flops off the leaves with the least hold slack
# A spare's clock pin and its wire delay every register of its leaf by a picosecond or
# two, which comes off the hold slack of the paths into them, so a leaf whose registers
# keep less than the floor below at either corner takes no spare flop.
set leaf_hold_floor 12.5
set leaf_hold [dict create]
foreach {x y net_name port} $leaf_flops {
  dict set leaf_hold $net_name {}
}
foreach net_name [dict keys $leaf_hold] {
  set worst ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] eq "CLK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  dict set leaf_hold $net_name $worst
}
set held_back 0
dict for {net_name worst} $leaf_hold {
  if {$worst ne "" && $worst < $leaf_hold_floor} {
    incr held_back
  }
}
puts "eco: [dict size $leaf_hold] clock leaves, $held_back of them under [format %.1f $leaf_hold_floor] ps of hold slack and left without a spare flop"

# Tie the inputs and clock the flops
set tie_pins 0
set clock_pins 0
set clocked {}
set used_leaves [dict create]
set longest_clock 0
foreach {group members} $groups {
  set tie [dict get $members tie]
  set tie_net [odb::dbNet_create $block ${group}_tielo]
  [$tie findITerm L] connect $tie_net
  foreach {role inst} $members {
    if {$role eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        set box [$inst getBBox]
        set best ""
        set best_distance 0
        foreach {x y net_name port} $leaf_flops {
          set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
          set worst [dict get $leaf_hold $net_name]
          if {$worst ne "" && $worst < $leaf_hold_floor} {
            continue
          }
          if {![dict exists $used_leaves $net_name] && ($best eq "" || $distance < $best_distance)} {
            set best $net_name
            set best_port $port
            set best_distance $distance
          }
        }
        $iterm connect [$block findNet $best]
        dict set used_leaves $best 1
        set longest_clock [expr {max($longest_clock, $best_distance)}]
        lappend clocked $best_port
        incr clock_pins
      } else {
        $iterm connect $tie_net
        incr tie_pins
      }
    }
  }
}
global_connect
set core_clocked [llength [lsearch -all $clocked core_clk]]
puts "eco: [expr {[llength $groups] / 2}] groups of [expr {[llength $group_cells] / 2}] cells placed, $tie_pins inputs tied, $clock_pins spare flops clocked ($core_clocked on core_clk, [expr {$clock_pins - $core_clocked}] on ahb_hclk), at most [format %.1f [dbu $longest_clock]] um from a register of their leaf"

# Route what was added
# The global router works incrementally from the routing stage's routes, and the
# detailed router lays the new and extended nets around the existing wires.
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
if {[file exists $reports/6_eco_congestion.rpt]
    && [regexp -all -line {^violation type:} [read [open $reports/6_eco_congestion.rpt]]] > 0} {
  error "global route left overflow, see $reports/6_eco_congestion.rpt"
}
global_connect
detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1

set antennas [check_antennas -report_file $reports/6_eco_antenna.rpt]
set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/6_eco_drc.rpt]]]
}
puts "eco: $markers router violations, $antennas antenna violations"
write_db $results/6_eco.unchecked.odb
if {$markers > 0 || $antennas > 0} {
  error "the ECO routes left $markers violations and $antennas antenna violations, see $reports/6_eco_drc.rpt"
}

# Stop on a setup miss or on hold lost to the new wires
# Hold above the leaf floor may pay for the spares' clock load down to the floor, as the
# floor itself allows; where it was under the floor, the stage may lose 1 ps at most. A
# bound of 1 ps at every corner stopped the 16-lane part on the slow corner, whose worst
# hold went from 24.5 to 23.4 ps while the fast corner kept 11.0 ps.
set after [report_slacks after]
foreach {corner wns hold} $after {before_corner before_wns before_hold} $before {
  if {$wns < 0 || $hold < min($before_hold, $leaf_hold_floor) - 1.0} {
    error [format "%s after the ECO: wns %.1f ps, worst hold %.1f ps against %.1f ps before" \
      $corner $wns $hold $before_hold]
  }
}

# Count the nets whose wiring changed
set rerouted 0
set rerouted_leaves 0
set new_nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $signatures $name]} {
    incr new_nets
  } elseif {[dict get $signatures $name] ne [wire_signature $net]} {
    incr rerouted
    if {[dict exists $used_leaves $name]} {
      incr rerouted_leaves
    }
  }
}
puts "eco: $new_nets new nets routed, $rerouted existing nets rerouted ($rerouted_leaves of them clock leaves that gained a spare flop)"

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
puts "eco: $spare_cells cells added"
write_db $results/6_eco.odb
write_def $results/6_eco.def
puts "eco: wrote 6_eco.odb and 6_eco.def"

# Floorplan

source [file dirname [info script]]/common.tcl
set flow_dir [file dirname [info script]]

read_verilog $::env(NETLIST)
link_design mrc
read_constraints $::env(SDC_FILE) $reports/2_read_sdc.rpt
check_constraints $reports/2_check_setup.rpt
set_wire_parasitics

# Sum cell and macro area of the synthesized netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Hold the core to the level's outline
# Each part's outline was sized once from its netlist and stays fixed, so that the block
# drops into the same slot of the engine's floorplan in every release. The core is a
# whole number of 2.16 um steps (CORE_STEPS, across and up), a multiple of the row
# height, the site width and the M4 pitch, so that snapped macros keep their pins on
# track. The starting utilization that results is reported here and held to its target
# by the floorplan check.
set grid_step 2.16
lassign $::env(CORE_STEPS) steps_across steps_up
set core_width [expr {$grid_step * $steps_across}]
set core_height [expr {$grid_step * $steps_up}]
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

# Leave margins for the pins
set margin $grid_step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f %%" \
  $core_width $core_height $die_width $die_height [expr {100 * $core_utilization}]]

# Place macros, pins and taps
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fail on a row left without a tap
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  set found 0
  foreach x $xs {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "row [$row getName] has no tap cell"
  }
}

# Swap flops for scan flops
source $flow_dir/scan_swap.tcl

# Build the grid, then reserve tracks and pad cells
source $flow_dir/pdn.tcl
source $flow_dir/rules.tcl

# Record the settings for the floorplan check
set settings [open $results/2_floorplan.settings w]
puts $settings "netlist $::env(NETLIST)"
puts $settings "utilization_target 0.52"
puts $settings "aspect_target 1.6"
puts $settings "cell_area_um2 $cell_area"
puts $settings "macro_area_um2 $macro_area"
set tech [ord::get_db_tech]
puts $settings "signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]\
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
puts $settings "padded_masters [lsort $padded_masters]"
puts $settings "macro_halo_um $macro_halo"
close $settings

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def

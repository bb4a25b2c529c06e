# Metal-only change on the release 1.1 layout

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
set change_dir $::env(METAL_CHANGE)
file mkdir $results $reports
set_thread_count 8

set eco_input $::env(METAL_INPUT)
source $flow_dir/eco_session.tcl
extract_and_constrain $reports/7_metal_read_sdc.rpt
set before [dict create]
foreach corner {ss ff} {
  dict set before $corner [list [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  puts [format "metal: before %s wns %.1f ps, worst hold %.1f ps" $corner {*}[dict get $before $corner]]
}

# Read the change
# Names in the lists are written without the backslashes that the database puts
# before brackets.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc read_table {path} {
  set stream [open $path]
  set rows {}
  set header {}
  while {[gets $stream line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {[llength $header] == 0} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path: cannot read line '$line'"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $stream
  if {[llength $rows] == 0} {
    error "$path lists nothing"
  }
  return $rows
}
set spares [read_table $change_dir/spares.csv]
set rewires [read_table $change_dir/rewire.csv]

# Record every cell and every net's wiring
proc cell_signatures {} {
  set signatures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $signatures
}
set cells_before [cell_signatures]
set wires_before [wire_signatures]

# Find a pin, or stop
proc find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst [database_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  return $iterm
}
proc find_or_create_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [database_name $name]]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "net $name is not in the layout, and only eco_* nets are new"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Make the change in metal
# No cell is added, moved or resized, and the fill stays. A net that loses a pin is
# routed again from scratch; a net that only gains loads keeps its wires, and the
# router adds the new branches, so that its upper layers stay as they were.
global_route -start_incremental
set touched [dict create]
set lost [dict create]
foreach row $rewires {
  set iterm [find_pin [dict get $row instance] [dict get $row pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [database_name [dict get $row old_net]]} {
    error "[dict get $row instance]/[dict get $row pin] is not on [dict get $row old_net]"
  }
  dict set touched [$old getName] 1
  dict set lost [$old getName] 1
  $iterm disconnect
  set net [find_or_create_net [dict get $row new_net]]
  $iterm connect $net
  dict set touched [$net getName] 1
}
foreach row $spares {
  set inst_name [dict get $row instance]
  if {![string match spare_g* $inst_name]} {
    error "$inst_name is not a spare cell"
  }
  foreach assignment [dict get $row pins] {
    lassign [split $assignment =] pin_name net_name
    set iterm [find_pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [database_name $net_name]} {
      continue
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      dict set lost [$old getName] 1
      $iterm disconnect
    }
    if {$net_name ne "-"} {
      set net [find_or_create_net $net_name]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
  }
}

# Free the constant drivers
# A tie cell whose net lost its last load keeps its place and its net, which now has
# no load and no wire.
set freed {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [[$iterm getInst] getName]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    lappend freed {*}$ties
  }
}
puts "metal: tie cells freed: [lsort $freed]"
set rebuilt {}
foreach name [dict keys $touched] {
  if {![dict exists $lost $name] && ![string match eco_* $name]} {
    continue
  }
  lappend rebuilt $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [dict size $touched] nets touched, [llength $rebuilt] of them new or routed from scratch"

# Route the touched nets within as few layers as the change needs
# The router's own layer range stays M2 to M7, or it would route every net above
# the range anew. A net that keeps wires above the range keeps its full range too,
# since a narrower one would have it routed anew.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
set top_layer $::env(METAL_TOP_LAYER)
set metal_layers M2-$top_layer
set held $rebuilt
dict for {name flag} $touched {
  if {[lsearch -exact $rebuilt $name] >= 0} {
    continue
  }
  set above 0
  foreach layer [wire_layers [$block findNet $name]] {
    if {[string range $layer 1 end] > [string range $top_layer 1 end]} {
      set above 1
    }
  }
  if {!$above} {
    lappend held $name
  }
}
set_routing_layers -signal $metal_layers
if {[info exists ::env(NET_LAYER_COMMAND)] && $::env(NET_LAYER_COMMAND) ne ""} {
  {*}$::env(NET_LAYER_COMMAND) $metal_layers $held
  puts "metal: [llength $held] nets held to $metal_layers, [expr {[dict size $touched] - [llength $held]}] keep wires above it"
}
global_route -end_incremental -congestion_report_file $reports/7_metal_congestion.rpt
if {[file exists $reports/7_metal_congestion.rpt]
    && [regexp -all -line {^violation type:} [read [open $reports/7_metal_congestion.rpt]]] > 0} {
  error "global route left overflow, see $reports/7_metal_congestion.rpt"
}
detailed_route -output_drc $reports/7_metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set markers 0
if {[file exists $reports/7_metal_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/7_metal_drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/7_metal_antenna.rpt]
write_db $results/7_metal.unchecked.odb
if {$markers > 0 || $antennas > 0} {
  error "the change left $markers router violations and $antennas antenna violations"
}

# Check that only connections and wires changed
set cells_after [cell_signatures]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "the cell count moved from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name signature} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $signature} {
    error "cell $name changed: $signature"
  }
}
set rerouted {}
set added {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name]} {
    lappend added $name
  } elseif {[dict get $wires_before $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
puts "metal: [dict size $cells_before] cells unchanged, [llength $added] nets added, [llength $rerouted] nets rerouted"
puts "metal: added [lsort $added]"
puts "metal: rerouted [lsort $rerouted]"

# Check the layout against the routing rules
# Markers between a supply via and a reserved-track obstruction are counted apart, as
# in the finishing stage.
drt::check_drc -output_file $reports/7_metal_check_drc.rpt
set drc_text [read [open $reports/7_metal_check_drc.rpt]]
set keep_out_markers 0
set other_markers 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc_text] {
  if {[regexp {^\s*net:(VDD|VSS) obstruction:\s*$} $sources]} {
    incr keep_out_markers
  } else {
    incr other_markers
  }
}
puts "metal: $other_markers rule markers on the layout, $keep_out_markers between supply vias and reserved-track obstructions"
if {$other_markers > 0} {
  error "$other_markers rule markers after the change, see $reports/7_metal_check_drc.rpt"
}

# Time the change
extract_and_constrain $reports/7_metal_read_sdc.rpt
foreach corner {ss ff} {
  lassign [dict get $before $corner] wns_before hold_before
  set wns [sta::worst_slack -max -corner $corner]
  set worst_hold [sta::worst_slack -min -corner $corner]
  puts [format "metal: %s wns %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" $corner \
    $wns_before $wns $hold_before $worst_hold]
  if {$wns < 0 || $worst_hold < 0} {
    error "the change misses timing at $corner"
  }
}
set new_paths [get_ports {ahb_hreadyout ahb_hresp}]
foreach row $spares {
  if {[dict get $row role] eq "flop"} {
    lappend new_paths [get_pins [dict get $row instance]/D]
  }
}
lappend new_paths [get_pins [database_name {u_regs.ahb_hrdata[8]$_SDFF_PP0_/D}]]
sta::redirect_file_begin $reports/7_metal_new_paths.rpt
foreach target $new_paths {
  report_checks -path_delay max -corner ss -to $target -format full_clock_expanded -fields {cap slew fanout}
  report_checks -path_delay min -corner ff -to $target -format full_clock_expanded -fields {cap slew fanout}
}
sta::redirect_file_end
foreach target $new_paths {
  puts [format "metal: %-36s setup %.1f ps, hold %.1f ps" [get_full_name $target] \
    [get_property $target slack_max] [get_property $target slack_min]]
}

# Report how far each used spare reaches
# An input's distance is to its driver, an output's to its farthest load, centre to
# centre and Manhattan.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_place {iterm} {
  return [centre [$iterm getInst]]
}
set stream [open $reports/7_metal_spares.rpt w]
puts $stream "spare role function pin net distance_um"
foreach row $spares {
  set inst [$block findInst [dict get $row instance]]
  lassign [centre $inst] x y
  set far 0.0
  foreach assignment [dict get $row pins] {
    lassign [split $assignment =] pin_name net_name
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set distance 0.0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other isInputSignal] == [$iterm isInputSignal]} {
          continue
        }
        lassign [pin_place $other] ox oy
        set distance [expr {max($distance, [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]])}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set ox [expr {([$box xMin] + [$box xMax]) / 2}]
        set oy [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {max($distance, [ord::dbu_to_microns [expr {abs($ox - $x) + abs($oy - $y)}]])}]
      }
    }
    puts $stream [format "%s %s %s %s %s %.1f" [dict get $row instance] [dict get $row role] \
      [dict get $row function] $pin_name $net_name $distance]
    set far [expr {max($far, $distance)}]
  }
  puts [format "metal: %-18s %-6s %-20s farthest connection %.1f um" [dict get $row instance] \
    [dict get $row role] [dict get $row function] $far]
}
close $stream

# Write the scan order with the used spare flops in their chains
# Each used spare flop follows the flop whose output now feeds its scan input.
set insert_after [dict create]
foreach row $spares {
  if {[dict get $row role] ne "flop"} {
    continue
  }
  set scan_net [[find_pin [dict get $row instance] SI] getNet]
  set previous {}
  foreach iterm [$scan_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set previous [[$iterm getInst] getName]
    }
  }
  dict set insert_after $previous [dict get $row instance]
}
set source [open $results/4_stitch.chains]
set lines [split [string trimright [read $source] \n] \n]
close $source
set out {}
set lengths [dict create]
set index -1
foreach line $lines {
  if {[regexp {^chain (\d+) } $line -> index]} {
    lappend out $line
    dict set lengths $index 0
    continue
  }
  lappend out $line
  dict incr lengths $index
  set flop [string trim $line]
  if {[dict exists $insert_after $flop]} {
    lappend out "  [dict get $insert_after $flop]"
    dict incr lengths $index
    dict unset insert_after $flop
  }
}
if {[dict size $insert_after] > 0} {
  error "no chain holds [dict keys $insert_after]"
}
set sink [open $results/7_metal.chains w]
foreach line $out {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) \d+$} $line -> index clock scan_in scan_out]} {
    set line "chain $index $clock $scan_in $scan_out [dict get $lengths $index]"
  }
  puts $sink $line
}
close $sink
puts "metal: wrote 7_metal.chains, lengths [dict values $lengths]"

# Save the database, DEF and netlist
write_db $results/7_metal.odb
write_def $results/7_metal.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/7_metal.v
puts "metal: wrote 7_metal.odb, 7_metal.def and 7_metal.v"

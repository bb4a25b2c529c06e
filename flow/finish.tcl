# Fill and final checks

source [file dirname [info script]]/common.tcl
set_thread_count 8

read_db $results/6_eco.odb
set block [ord::get_db_block]

# Fill the empty sites, decoupling cells first
# The kit has filler cells but no metal fill rules, so only the rows are filled. Each
# threshold voltage in use needs its own fillers beside its cells. The placer takes the
# widest cell that fits a gap, so decoupling cells, four sites and wider, fill every gap
# they fit, and plain fillers the rest.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/6_final_placement.rpt
if {[file exists $reports/6_final_placement.rpt] && [file size $reports/6_final_placement.rpt] > 0} {
  error "placement is not legal after fill, see $reports/6_final_placement.rpt"
}

# Check every instance is placed and every supply pin is on the grid
set unplaced 0
set fillers 0
set filler_area 0.0
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fillers
    set filler_area [expr {$filler_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  } elseif {[string match DECAP* [$master getName]]} {
    incr decaps
    set decap_area [expr {$decap_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
}
if {$unplaced > 0} {
  error "$unplaced instances are not placed"
}
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/6_final_power_grid_$net_name.rpt
}
puts [format "finish: %d decoupling cells (%.1f um2), %d filler cells (%.1f um2), %d other instances" \
  $decaps $decap_area $fillers $filler_area [expr {[llength [$block getInsts]] - $fillers - $decaps}]]

# Trace every scan chain through the final netlist
# Each chain must run from its scan_in port through the flops that stitching gave it, in
# their order, to its scan_out port; buffers and inverters that repair added may stand
# between two flops. Functional loads of a flop, output ports included, are passed by.
proc next_scan_stops {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend stops [$inst getName]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}
set chain_file [open $results/4_stitch.chains]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock scan_in scan_out length]} {
    dict set chains $index [list $scan_in $scan_out $length {}]
  } else {
    set entry [dict get $chains $index]
    lset entry 3 [concat [lindex $entry 3] [list [string trim $line]]]
    dict set chains $index $entry
  }
}
close $chain_file
set traced 0
dict for {index entry} $chains {
  lassign $entry scan_in scan_out length flops
  set net [[$block findBTerm $scan_in] getNet]
  foreach expected [concat $flops [list $scan_out]] {
    set stops [next_scan_stops $net]
    if {[llength $stops] != 1 || [lindex $stops 0] ne $expected} {
      error "chain $index breaks before $expected: the scan path reaches [list $stops]"
    }
    if {$expected ne $scan_out} {
      set net [[[$block findInst $expected] findITerm QN] getNet]
    }
  }
  incr traced [llength $flops]
}
puts "finish: [dict size $chains] scan chains traced through $traced flops from scan_in to scan_out"

# Check the layout against the routing rules
# Markers between a supply via and a reserved-track obstruction lie between the grid
# and a routing keep-out, not between two shapes of metal, so they are counted apart.
# Any other marker fails the stage.
drt::check_drc -output_file $reports/6_final_drc.rpt
set drc_text [read [open $reports/6_final_drc.rpt]]
set keep_out_markers 0
set other_markers 0
foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $drc_text] {
  if {[regexp {^\s*net:(VDD|VSS) obstruction:\s*$} $sources]} {
    incr keep_out_markers
  } else {
    incr other_markers
  }
}
puts "finish: $other_markers rule markers on the layout, $keep_out_markers between supply vias and reserved-track obstructions"
if {$other_markers > 0} {
  error "$other_markers rule markers on the final layout, see $reports/6_final_drc.rpt"
}

# Save the final database, DEF and netlist
# Taps, fillers and decoupling cells carry no logic, so the netlist leaves them out.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v"

# Metal-only change trial

set flow_dir [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sdc_file $::env(SDC_FILE)
file mkdir $results $reports
set_thread_count 8

set eco_input $::env(TRIAL_INPUT)
source $flow_dir/eco_session.tcl
extract_and_constrain $reports/trial_read_sdc.rpt
foreach corner {ss ff} {
  puts [format "trial: before %s wns %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Pick a net beside a spare buffer
# The change puts a group's spare BUFx4 in front of one load of a nearby net whose
# driver is a plain gate, where the load has setup and hold to spare, so the
# function stays the same and only metal changes.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_g*_buf [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set chosen {}
foreach spare [lsort $spares] {
  set buffer [$block findInst $spare]
  lassign [centre $buffer] bx by
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {^(NAND2|NOR2|AND2|OR2|INV)x} $master]} {
      continue
    }
    lassign [centre $inst] x y
    if {abs($x - $bx) + abs($y - $by) > [ord::microns_to_dbu 10.0]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
        continue
      }
      set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {$setup > 300.0 && $hold > 30.0 && $hold < 1e6} {
        set chosen [list $buffer $net $iterm $setup $hold]
        break
      }
    }
    if {[llength $chosen] > 0} {
      break
    }
  }
  if {[llength $chosen] > 0} {
    break
  }
}
if {[llength $chosen] == 0} {
  error "no net beside a spare buffer has a load with setup and hold to spare"
}
lassign $chosen buffer net load setup hold
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts [format "trial: %s goes in front of %s on net %s, which keeps %.1f ps of setup and %.1f ps of hold" \
  [$buffer getName] $load_name [$net getName] $setup $hold]

# Record every net's wiring
set signatures [wire_signatures]

# Make the change in metal
# Only connections change: the spare's input leaves its tie net for the chosen net, and
# the chosen load moves to a new net that the spare drives.
global_route -start_incremental
set input [$buffer findITerm A]
$input disconnect
$input connect $net
set buffered [odb::dbNet_create $block trial_buffered]
$load disconnect
$load connect $buffered
[$buffer findITerm Y] connect $buffered
global_route -end_incremental -congestion_report_file $reports/trial_congestion.rpt
detailed_route -output_drc $reports/trial_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
set markers 0
if {[file exists $reports/trial_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [read [open $reports/trial_drc.rpt]]]
}
set antennas [check_antennas -report_file $reports/trial_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  error "the change left $markers router violations and $antennas antenna violations"
}

# Count the nets whose wiring changed, and the layers of the changed nets
set rerouted {}
foreach other [$block getNets] {
  set name [$other getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [wire_signature $other]} {
    lappend rerouted $name
  }
}
puts "trial: [llength $rerouted] nets routed again: [lsort $rerouted]"

# Time the change
extract_and_constrain $reports/trial_read_sdc.rpt
set pin [get_pins [string map {\\ {}} $load_name]]
puts [format "trial: %s now keeps %.1f ps of setup and %.1f ps of hold" $load_name \
  [get_property $pin slack_max] [get_property $pin slack_min]]
foreach corner {ss ff} {
  set wns [sta::worst_slack -max -corner $corner]
  set worst_hold [sta::worst_slack -min -corner $corner]
  puts [format "trial: after %s wns %.1f ps, worst hold %.1f ps" $corner $wns $worst_hold]
  if {$wns < 0 || $worst_hold < 0} {
    error "the change misses timing at $corner"
  }
}
write_db $results/6_eco.odb
puts "trial: wrote 6_eco.odb for the finishing stage"

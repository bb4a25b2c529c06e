# Timing model and parasitics at one corner

source [file dirname [info script]]/views_read.tcl
if {[llength $corners] != 1} {
  error "a model session takes one corner, not $corners"
}
set corner [lindex $corners 0]

# Extract the routed wires with the kit's rules
# The kit has one rule set, so the extraction is the same at every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/mrc_$corner.spef
write_spef $spef
read_spef $spef
puts "views: wrote $spef"

if {$::env(VIEWS_MODEL)} {
  # Read the functional constraints without drivers on the clock ports
  # A driver on a clock port adds its own delay to the clock latency and so to every
  # arc of the model.
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  read_mode_constraints $::env(SDC_FILE) $views/mrc_${corner}_constraints.log
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]

  # Report the slack and clock arrivals the model rests on
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    puts [format "views: %s mean clock arrival %.2f ps at %s" $name [mean_clock_arrival $name] $corner]
  }
  report_clock_latency -digits 2

  # Write the model
  # The timing view leaves the tool's stamp on its first line. It is replaced by the
  # file's own header, so that the view holds nothing of the machine that built it.
  set model $views/mrc_$corner.lib
  write_timing_model -corner $corner -library_name mrc_$corner -cell_name mrc $model.raw
  set stream [open $model.raw]
  set text [read $stream]
  close $stream
  regsub {^/\*[^\n]*\*/\n} $text {} text
  set stream [open $model w]
  fconfigure $stream -translation lf
  puts $stream "/* Timing model of the mrc block at the [string toupper $corner] corner, written by"
  puts $stream "   flow/views.tcl from the routed database, its extracted parasitics and the"
  puts $stream "   functional constraints. The SRAM macros have abstract views with a typical"
  puts $stream "   timing view only, so every figure here is an estimate. */"
  puts -nonewline $stream $text
  close $stream
  file delete $model.raw
  puts "views: wrote $model"
}

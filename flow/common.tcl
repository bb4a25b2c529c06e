# Kit views and settings

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Runs repeat exactly only at a fixed thread count
set_thread_count 6

# Read the kit's views at the slow corner
source [file dirname [info script]]/kit_views.tcl
read_kit_views $platform SS {LVT RVT SLVT} 0

# Keep repair to LVT and SLVT, and away from weak, scan and gating cells
# The plan uses LVT throughout and SLVT on critical paths, so RVT is left out too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# Set wire parasitics
# The kit's RC table leaves M8 and M9 without resistance, which stops grid analysis.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
}

# Set signal and clock layers
# Signals stay on M7 and below; M8 and M9 carry power. The kit's stock derating of a
# quarter of each layer's tracks is kept for the global-route estimate.
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Read the constraints and fail on any that match nothing
# The SDC is read under a capture of the timer's messages, because an unmatched
# object is only a warning to the timer.
proc read_constraints {sdc_file report} {
  sta::redirect_file_begin $report
  read_sdc $sdc_file
  sta::redirect_file_end
  set messages [read [open $report]]
  if {[regexp {WARNING STA-} $messages]} {
    puts $messages
    error "constraints in $sdc_file match nothing or were left out, see $report"
  }
}

# Fail on endpoints and clocks that the constraints leave open
# The reset synchronizer's first flop samples the asynchronous reset pin, which a max delay
# bounds without a clock, so the timer lists that flop's data input as unconstrained. The
# line is dropped only while the path from the pin to it is timed against the max delay.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set open_lines {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.$} $line] || $line eq ""} {
      continue
    }
    if {[regexp {^\s+(u_reset_sync\.first_stage\S*)/D$} $line -> flop]} {
      with_output_to_variable path {report_checks -from [get_ports core_rst_n] -to [get_pins $flop/D]}
      if {[regexp {Path Group: path delay} $path] && [regexp {max_delay} $path]} {
        continue
      }
    }
    lappend open_lines $line
  }
  if {[llength $open_lines] > 0} {
    puts [read [open $report]]
    error "constraints leave endpoints or clocks open, see $report"
  }
}

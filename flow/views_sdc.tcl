# Stand-alone constraints of one mode

source [file dirname [info script]]/views_read.tcl
if {[llength $corners] != 1} {
  error "a constraints session takes one corner, not $corners"
}
set corner [lindex $corners 0]
set mode $::env(VIEWS_MODE)
set step $::env(VIEWS_STEP)
set sdc $views/mrc_${mode}_$corner.sdc
set table $views/mrc_${mode}_$corner.slacks
read_spef $::env(VIEWS_SPEF)

# Worst setup and hold slack through a port, or of the whole design
proc worst_slacks {through} {
  set found {}
  foreach side {max min} {
    if {$through eq ""} {
      with_output_to_variable text {report_checks -path_delay $side -format slack_only -digits 3}
    } else {
      with_output_to_variable text {report_checks -through $through -path_delay $side -format slack_only -digits 3}
    }
    set worst none
    foreach line [split $text \n] {
      if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
        set slack [lindex $line 1]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend found $worst
  }
  return $found
}

proc slack_table {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines [list "design [worst_slacks {}]"]
  foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    if {$port ni $clock_ports} {
      lappend lines "$port [worst_slacks [get_ports $port]]"
    }
  }
  return $lines
}

if {$step eq "write"} {
  # Read the mode's constraints on the built tree
  # Port delays then count from the register whose clock arrival lies nearest the mean
  # at this corner, as sign-off takes them. Another register moves the port slacks by
  # its distance from the mean and by its share of the tree with each port's register,
  # up to 11 ps here, so each corner gets constraints of its own.
  set ::clock_tree_built 1
  read_mode_constraints $::env(SDC_FILE) $views/mrc_${mode}_${corner}_constraints.log
  set_propagated_clock [all_clocks]

  # Keep the slacks for the check in a fresh session
  set stream [open $table w]
  puts $stream "# port, then setup and hold slack in ps at $corner"
  puts $stream [join [slack_table] \n]
  close $stream

  # Measure how far each reference register lies from the mean arrival
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    set mean [mean_clock_arrival $name]
    with_output_to_variable text {report_arrival -digits 3 $reference}
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "cannot read the arrival of [get_full_name $reference]"
    }
    lappend arrivals [format "%s: mean register arrival %.1f ps at %s, reference register %+.1f ps from it" \
      $name $mean [string toupper $corner] [expr {($early + $late) / 2 - $mean}]]
  }

  # Write the constraints as the timer holds them
  # The stamp and library list of the writer are replaced by the file's own header.
  write_sdc -digits 6 $sdc.raw
  set stream [open $sdc.raw]
  set text [read $stream]
  close $stream
  regsub {^(#[^\n]*\n)*} $text {} text
  set stream [open $sdc w]
  fconfigure $stream -translation lf
  puts $stream "# Constraints of the mrc block in $mode mode, written by flow/views_sdc.tcl from"
  puts $stream "# [file tail $::env(SDC_FILE)] on the routed database with its clock tree. Port delays count"
  puts $stream "# from the clock pin of the register whose arrival lies nearest the mean at [string toupper $corner],"
  puts $stream "# so these constraints hold at that corner."
  foreach line $arrivals {
    puts $stream "# $line"
  }
  puts -nonewline $stream $text
  close $stream
  file delete $sdc.raw
  puts "views: wrote $sdc and $table"
}

if {$step eq "check"} {
  # Read the written constraints alone and compare the slacks
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[regexp -line {^\s*source\s} $text]} {
    error "$sdc sources another file"
  }
  read_mode_constraints $sdc $views/mrc_${mode}_${corner}_check.log
  set stream [open $table]
  set expected [lrange [split [string trimright [read $stream] \n] \n] 1 end]
  close $stream
  set measured [slack_table]
  set differ 0
  foreach want $expected got $measured {
    if {$want ne $got} {
      incr differ
      if {$differ <= 5} {
        puts "views: $mode at $corner, the mode constraints give {$want}, the written ones {$got}"
      }
    }
  }
  if {$differ > 0 || [llength $expected] == 0} {
    error "$sdc gives other slacks than [file tail $::env(SDC_FILE)] on [expr {max($differ, 1)}] lines"
  }
  puts "views: $sdc reads alone and gives the worst slacks and those of [expr {[llength $measured] - 1}] ports as [file tail $::env(SDC_FILE)] does"
}

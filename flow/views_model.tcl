# Timing model against the flat layout at one corner

set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set corner [string tolower $::env(VIEWS_CORNERS)]
set flat_table $views/mrc_model_$corner.flat
set model_table $views/mrc_model_$corner.model

# Read the flat layout, or the model in a wrapper of the same ports
if {$step eq "flat"} {
  source [file dirname [info script]]/views_read.tcl
  read_spef $views/mrc_$corner.spef
} else {
  set_thread_count 8
  read_liberty $::env(VIEWS_MODEL_LIB)
  set stream [open $views/mrc.v]
  set declarations {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;" $name
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $stream
  set names [dict values $declarations]
  set wrapper $views/mrc_model_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module mrc_wrapper ([join $names {, }]);"
  puts $stream [join [dict keys $declarations] \n]
  puts $stream "  mrc u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design mrc_wrapper
}

# Constrain every port from the clock edge at the block's clock port
# The stand-alone constraints give the clocks, exceptions, case analysis and derates.
# Port delays become zero against each port's own clock, drivers are left off, and the
# model session drops what names cells inside the block.
set stream [open $views/mrc_func_$corner.sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set port_clocks {}
foreach line [split $text \n] {
  set command [lindex [split [string trim $line]] 0]
  if {$command in {set_input_delay set_output_delay}} {
    regexp {get_clocks \{([^\}]+)\}} $line -> clock
    regexp {get_ports \{([^\}]+)\}\]\s*$} $line -> port
    dict set port_clocks $port [list $command $clock]
  } elseif {$command in {set_driving_cell current_design} || [string match #* $line] || $line eq ""} {
    continue
  } elseif {$step eq "model" && [regexp {get_(pins|cells|lib_cells)} $line]} {
    continue
  } else {
    eval $line
  }
}
dict for {port entry} $port_clocks {
  lassign $entry command clock
  $command 0 -clock [get_clocks $clock] [get_ports $port]
}

# Worst setup and hold slack through each port
set lines {}
foreach port [lsort [dict keys $port_clocks]] {
  set row $port
  foreach side {max min} {
    with_output_to_variable report {report_checks -through [get_ports $port] -path_delay $side -format slack_only -digits 3}
    set worst none
    foreach line [split $report \n] {
      if {[llength $line] == 2 && [string is double -strict [lindex $line 1]]} {
        set slack [lindex $line 1]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    lappend row $worst
  }
  lappend lines $row
}

if {$step eq "flat"} {
  set stream [open $flat_table w]
  puts $stream [join $lines \n]
  close $stream
  puts "views: wrote the flat port slacks at $corner to $flat_table"
} else {
  # Compare with the flat layout
  set stream [open $model_table w]
  puts $stream [join $lines \n]
  close $stream
  set stream [open $flat_table]
  set expected [split [string trimright [read $stream] \n] \n]
  close $stream
  set tolerance $::env(VIEWS_MODEL_TOLERANCE)
  set worst 0.0
  set worst_port ""
  set faults 0
  foreach want $expected got $lines {
    set apart 0.0
    if {[lindex $want 0] ne [lindex $got 0]} {
      set apart inf
    } else {
      foreach a [lrange $want 1 end] b [lrange $got 1 end] {
        if {$a ne $b} {
          set apart [expr {$a eq "none" || $b eq "none" ? "inf" : max($apart, abs($a - $b))}]
        }
      }
    }
    if {$apart > $worst} {
      set worst $apart
      set worst_port [lindex $want 0]
    }
    if {$apart > $tolerance} {
      incr faults
      if {$faults <= 5} {
        puts "views: model at $corner, the flat layout gives {$want}, the model {$got}"
      }
    }
  }
  if {$faults > 0 || [llength $lines] == 0} {
    error "the $corner model misses the flat port slacks by more than $tolerance ps on [expr {max($faults, 1)}] ports"
  }
  puts [format "views: the %s model gives the flat setup and hold slacks of %d ports within %.2f ps (%s)" \
    $corner [llength $lines] $worst $worst_port]
}

# Core clock skew on the routed database

set platform $::env(PLATFORM_DIR)
set database $::env(SKEW_DATABASE)
set sdc_file $::env(SKEW_SDC)
set clock_name core_clk
set limit_ps 80.0
set_thread_count 4

proc report_item {ok name detail} {
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  return $ok
}

# Stop on what cannot be read, which is never a pass
proc stop {name detail} {
  report_item 0 $name $detail
  exit 1
}

if {![file isfile $database]} {
  stop "core clock skew" "$database is missing"
}

# Read the views at the slow corner, as the flow does
source [file join [file dirname [info script]] .. flow kit_views.tcl]
read_kit_views $platform SS {LVT RVT SLVT} 0
puts "skew: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the self-test's bad copy and stop
# One SRAM clock pin is moved onto the clock port's own net, so that it is clocked
# far ahead of the flops that write it.
if {[info exists ::env(SKEW_BAD_COPY)] && $::env(SKEW_BAD_COPY) ne ""} {
  set root [[$block findBTerm $clock_name] getNet]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      set pin [$inst findITerm clk]
      $pin disconnect
      $pin connect $root
      puts "skew: [$inst getName]/clk moved onto [$root getName]"
      write_db $::env(SKEW_BAD_COPY)
      exit 0
    }
  }
  stop "bad copy" "no SRAM in $database"
}

# Read the constraints as they stand behind the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extract the routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  stop "core clock skew" "$database has no routed clock net"
}
puts "skew: $routed clock nets routed, extracting"
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Sort the clock pins of core_clk into flops, SRAMs and clock gates
set sinks [dict create]
set flops 0
set srams 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_lib_cells */[get_property [get_cells -of_objects $pin] ref_name]]
  if {[get_property $cell is_memory]} {
    dict set sinks $name sram
    incr srams
  } else {
    dict set sinks $name flop
    incr flops
  }
}
set clocked [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] in $sram_masters && ![dict exists $sinks $name/clk]} {
    stop "sink arrival spread" "SRAM $name is not clocked by $clock_name"
  }
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell ne "" && [get_property [lindex $cell 0] is_sequential]
      && ![get_property [lindex $cell 0] is_clock_gate] && ![dict exists $clocked $name]} {
    stop "sink arrival spread" "flop $name is clocked by no clock"
  }
}
if {$flops == 0 || $srams == 0} {
  stop "sink arrival spread" "$flops flops and $srams SRAMs clocked by $clock_name"
}
set gates {}
foreach inst [$block getInsts] {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![get_property [lindex $cell 0] is_clock_gate]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {$clock_name in [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]} {
    lappend gates $name
  }
}
puts "skew: $flops flops, $srams SRAMs and [llength $gates] clock gates on $clock_name"

# Report the clock gating checks with the constraints' derates and uncertainty
proc worst_pin {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} {
      stop "clock gating checks" "[get_full_name $pin] has no $property"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}
if {[llength $gates] > 0} {
  set enables [lmap gate $gates {get_pins $gate/ENA}]
  puts [format "skew: clock gating checks, worst setup slack %.1f ps at %s, worst hold slack %.1f ps at %s" \
    {*}[worst_pin $enables slack_max] {*}[worst_pin $enables slack_min]]
}

# Take out the derates and the uncertainty
# Both would enter the timer's skew, and the target is one of the tree itself.
unset_timing_derate
set_clock_uncertainty 0 [get_clocks $clock_name]

# Cut the check arcs from a cell's clock pin to its other inputs
proc check_arcs {cells command} {
  foreach cell $cells {
    set clock_pin ""
    set inputs {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] ne "input"} {
        continue
      }
      if {[get_property $port is_clock]} {
        set clock_pin [get_name $port]
      } else {
        lappend inputs [get_name $port]
      }
    }
    foreach input $inputs {
      $command -from $clock_pin -to $input $cell
    }
  }
}

# Read the timer's worst pair and the two pins it names
proc skew_pair {check} {
  sta::redirect_string_begin
  report_clock_skew -clock $::clock_name -$check -digits 2
  set text [sta::redirect_string_end]
  puts $text
  if {![regexp {source latency (\S+) } $text -> source]
      || ![regexp {target latency (\S+) } $text -> target]
      || ![regexp "(-?\[0-9.\]+) $check skew" $text -> skew]} {
    stop "sink pair skew $check" "no $check skew in the timer's report"
  }
  return [list $skew $source $target]
}

# Report the skew from flops to clock gate enables
# A gate's clock pin sits above the flops it gates, so this figure has no bar; the
# gating checks above hold the enables. The flops' and SRAMs' own checks are cut for
# this reading alone.
set used_cells [dict create]
dict for {pin kind} $sinks {
  dict set used_cells [get_property [get_cells -of_objects [get_pins $pin]] ref_name] 1
}
set sink_cells [lmap name [dict keys $used_cells] {get_lib_cells */$name}]
set gate_cells [lsort -unique [lmap gate $gates {get_property [get_cells $gate] ref_name}]]
set gate_cells [lmap name $gate_cells {get_lib_cells */$name}]
if {[llength $gates] > 0} {
  check_arcs $sink_cells set_disable_timing
  foreach check {setup hold} {
    lassign [skew_pair $check] skew source target
    puts [format "skew: clock gate enables, %s skew %.1f ps from %s to %s, not held to the target" \
      $check $skew $source $target]
  }
  check_arcs $sink_cells unset_disable_timing
}

# Report the skew between related flops and SRAMs
# The clock gates' checks are cut, so only pairs of sinks remain; the timer credits
# their common path.
check_arcs $gate_cells set_disable_timing
set ok 1
foreach check {setup hold} {
  lassign [skew_pair $check] skew source target
  foreach pin [list $source $target] {
    if {![dict exists $sinks $pin]} {
      stop "sink pair skew $check" "$pin is no flop or SRAM clock pin of $clock_name"
    }
  }
  set ok [expr {[report_item [expr {abs($skew) <= $limit_ps}] "sink pair skew $check" \
    [format "%.1f ps from %s %s to %s %s, at most %.0f" $skew [dict get $sinks $source] $source \
      [dict get $sinks $target] $target $limit_ps]] && $ok}]
}

# Measure the arrival spread over every sink, flops and SRAMs together
set earliest ""
set latest ""
set flop_range ""
set missing {}
dict for {name kind} $sinks {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend missing $name
    continue
  }
  if {$earliest eq "" || $early < [lindex $earliest 0]} {
    set earliest [list $early $kind $name]
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $kind $name]
  }
  if {$kind eq "flop"} {
    set flop_range [expr {$flop_range eq "" ? [list $early $late] :
      [list [expr {min($early, [lindex $flop_range 0])}] [expr {max($late, [lindex $flop_range 1])}]]}]
  }
}
if {[llength $missing] > 0} {
  stop "sink arrival spread" "[llength $missing] sinks without an arrival, such as [lrange $missing 0 2]"
}
puts [format "skew: earliest sink %.1f ps at %s %s" {*}$earliest]
puts [format "skew: latest sink %.1f ps at %s %s" {*}$latest]
puts [format "skew: flops alone arrive %.1f to %.1f ps, a spread of %.1f ps" {*}$flop_range \
  [expr {[lindex $flop_range 1] - [lindex $flop_range 0]}]]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set ok [expr {[report_item [expr {$spread <= $limit_ps}] "sink arrival spread" \
  [format "%.1f ps over %d flops and %d SRAMs of %s, at most %.0f" $spread $flops $srams $clock_name \
    $limit_ps]] && $ok}]

exit [expr {$ok ? 0 : 1}]

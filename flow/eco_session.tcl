# Session for changes on the routed layout

source $flow_dir/corners.tcl
read_db $eco_input
set block [ord::get_db_block]

# Read the constraints behind the tree, as routing does
set ::clock_tree_built 1
proc read_tree_constraints {report} {
  sta::redirect_file_begin $report
  source $::sdc_file
  sta::redirect_file_end
  if {[regexp {WARNING STA-} [read [open $report]]]} {
    error "constraints in $::sdc_file match nothing or were left out, see $report"
  }
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
source $flow_dir/rules.tcl

# Route as the routing stage does
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.0

# Time on extracted wires
proc extract_and_constrain {report} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  read_tree_constraints $report
}

# Sum up a net's wiring, to tell which nets were routed again
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set signatures [$net getName] [wire_signature $net]
  }
  return $signatures
}

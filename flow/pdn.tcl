# Power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved track offsets
proc track_start {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    return [lindex [$grid getGridPatternX 0] 0]
  }
  return [lindex [$grid getGridPatternY 0] 0]
}
set reserved_step [expr {4 * [[$tech findLayer M7] getPitchX]}]
set reserved_x0 [track_start M7 x]
set reserved_y0 [track_start M6 y]

# Place M5 straps on M5 tracks between reserved M7 tracks
# Their vias to M8 land on M7, so each strap takes the M5 track in a period of four
# M7 tracks that lies farthest from the reserved one. Strap pitches are whole multiples
# of that period and of the M5 pitch (0.768 um), so every strap keeps the same place.
set m5_width 0.12
set m5_pitch 3.072
set m5_pair 1.536
set m5_grid_start [track_start M5 x]
set m5_step [[$tech findLayer M5] getPitchX]
set first [expr {[$core xMin] + [um 1.0]}]
set first [expr {$m5_grid_start + $m5_step * int(ceil(double($first - $m5_grid_start) / $m5_step))}]
set best_x $first
set best_clearance -1
for {set k 0} {$k < 16} {incr k} {
  set x [expr {$first + $k * $m5_step}]
  set phase [expr {($x - $reserved_x0) % $reserved_step}]
  set clearance [expr {min($phase, $reserved_step - $phase)}]
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set best_x $x
  }
}
set m5_offset [dbu [expr {$best_x - [$core xMin]}]]

# The offsets of add_pdn_stripe count to the straps' centre lines.

# Place M8 straps midway between reserved M6 tracks
# Pitches are multiples of 1.28 um, which is four M6 tracks and a whole number of M8
# tracks. The one-cut stacks from M5 to M8 carry most of the drop under the macros, so
# the straps stand every 5.12 um to double the stacks. They are 1.5 um wide, because
# the deck wants 1 um between M8 wires that wide, and the pair leaves 1.06 um.
set m8_width 1.5
set m8_pitch 5.12
set m8_pair 2.56
set middle [expr {$reserved_y0 + $reserved_step / 2}]
set first [expr {[$core yMin] + [um 2.0]}]
set first_y [expr {$middle + $reserved_step * int(ceil(double($first - $middle) / $reserved_step))}]
set m8_offset [dbu [expr {$first_y - [$core yMin]}]]

# Build the core grid
# M6 and M7 carry no straps; the vias from M5 to M8 are kept to one cut row, so their
# M6 and M7 pads stay off the reserved tracks. Their cuts are set 78 nm apart, because
# the default array put V6 cuts 34 nm apart against the 45 nm of the DRC deck; on the
# 120 nm strap that leaves one V6 cut at each crossing.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pair - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pair - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.24 -spacing 3.52 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tie the macros' M4 supply pins to the M5 straps
# The grid's halo is narrower than the placement halo, so that the core straps reach
# the rails of the row just outside it.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Fail on an unconnected supply
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $reports/2_power_grid_$net_name.rpt
}

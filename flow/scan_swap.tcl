# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable and make a low tie for the scan inputs
# The scan inputs stay low until the chains are stitched after a first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}
set tie_low [odb::dbNet_create $block scan_tie_low]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low_cell]
[$tie_cell findITerm L] connect $tie_low

# Swap each plain flop for the scan flop of the same drive and Vt
# ASAP7 scan flops have QN only, like DFFHQN, so no output changes polarity. The reset
# synchronizer's two flops stay plain and outside the chains.
proc reset_synchronizer_flop {name} {
  return [regexp {^u_reset_sync[./](first|second)_stage} $name]
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && [reset_synchronizer_flop [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan_swap]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_low
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped"

# Keep the clock gates' test enables on scan_en
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
puts "scan swap: $gates clock gates, $rewired test enables moved to scan_en"

# List the sequential cells left without scan
# Only the reset synchronizer's two flops may stay.
foreach entry $kept {
  puts "scan swap: kept $entry"
  if {![reset_synchronizer_flop $entry]} {
    error "flop without a scan twin: $entry"
  }
}
if {[llength $kept] != 2} {
  error "[llength $kept] flops kept out of scan, where the reset synchronizer has two"
}

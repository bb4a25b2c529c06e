# Input port buffers

# List the buffers that the input ports drive
# A port's buffer feeds both its port registers and its setup paths. Hold repair sized
# the figure inputs' buffers to HB1xp67 delay cells (80 ps at SS) for the gated figure
# slice, whose clock at FF comes 30 ps after the ports' reference register, so the
# stages keep these buffers as they are while hold is repaired. Repair may still put its
# delay on the port net ahead of a kept buffer, where the setup paths share it.
proc input_port_buffers {} {
  set buffers {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$term getNet] getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  return $buffers
}

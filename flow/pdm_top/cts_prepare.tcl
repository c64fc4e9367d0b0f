# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, against 19 on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# On one macro tree with the tiles, the SRAMs would be clocked far ahead of the registers that feed them.
# Their pins are taken off the clock net here and put on the nearest leaf of the register tree after it.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::top_sram_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "SRAM clock pins off the tree: [llength $::top_sram_clocks]."

# CLOCK STRUCTURE
if {$::env(TOP_CLOCK_STRUCTURE) eq "trunk"} { source $::env(TOP_CLOCK_TRUNK_TCL) }

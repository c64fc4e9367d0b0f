read_db $::env(TILE_ODB)

# PHYSICAL CELLS
# Taps, fill and decaps have no logic, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set type [$master getType]
    if {[regexp {^(CORE_(SPACER|WELLTAP|ANTENNACELL)|ENDCAP)} $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(TILE_VERILOG)

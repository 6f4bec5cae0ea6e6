# Abstract and netlists of dpe

read_db $::env(VIEW_ODB)

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/dpe.lef

# Netlists
# The plain netlist leaves out filler, decap and tap cells, which have no signal pin. The one
# with supplies keeps every cell, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_DIR)/dpe.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/dpe_pg.v

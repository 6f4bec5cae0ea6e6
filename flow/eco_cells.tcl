# Cells that an ECO added, resized or moved, against its start database
# Run: openroad -exit flow/eco_cells.tcl with ECO_START, ECO_FINAL and ECO_CELLS (the list
# written, one cell a line: kind, name, master, box in um).
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [[$start_db getChip] getBlock]
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ECO_FINAL)
set final [[$final_db getChip] getBlock]
set micron [$final getDbUnitsPerMicron]

set counts [dict create added 0 resized 0 moved 0 removed 0]
set out [open $::env(ECO_CELLS) w]
foreach inst [$final getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] } {
    continue
  }
  set before [$start findInst [$inst getName]]
  if { $before eq "NULL" } {
    set kind added
  } elseif { [[$before getMaster] getName] ne $master } {
    set kind resized
  } elseif { [$before getLocation] ne [$inst getLocation] } {
    set kind moved
  } else {
    continue
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $out [format "%s %s %s %.2f %.2f %.2f %.2f" $kind [$inst getName] $master \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
    [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
foreach inst [$start getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_fill* $master] || [string match sg13g2_decap* $master] } {
    continue
  }
  if { [$final findInst [$inst getName]] eq "NULL" } {
    dict incr counts removed
    set box [$inst getBBox]
    puts $out [format "removed %s %s %.2f %.2f %.2f %.2f" [$inst getName] $master \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
close $out
puts "ECO cells against the start, fill aside: [dict get $counts added] added,\
  [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts removed] removed"

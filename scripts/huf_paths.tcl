# Worst paths through the stepping's changed logic, on a sign-off run's layout and extraction.
# The changed logic is every cell that the list of flow/eco_cells.tcl (one cell a line: kind,
# name, master, box) gives as added, moved or resized and whose name is a patch cell (huf_*), a
# bank's refusal or turn flop (host_wait, host_turn) or a directory cell, and every spare cell
# of the layout (spare_*: an unused spare has its inputs tied, so no path runs through it);
# repair buffers and antenna diodes are left out. One corner a session, as sign-off times it.
# Run: openroad -no_init -exit scripts/huf_paths.tcl with
#   SIGNOFF_OUT  sign-off's --out folder of the stepping (layout/final.odb, parasitics/*.spef)
#   CORNER       slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
#   LIBS         the Liberty files of that corner (cells and both SRAMs), space-separated
#   SDC          the mode's SDC (constraints/dpe_func.sdc)
#   CELLS        the cell list of flow/eco_cells.tcl
#   KIND         max (setup) or min (hold)
foreach name {SIGNOFF_OUT CORNER LIBS SDC CELLS KIND} {
  if { ![info exists ::env($name)] } { puts "huf_paths: FAIL: $name is not set"; exit 1 }
}
set spef $::env(SIGNOFF_OUT)/parasitics/$::env(CORNER).spef
foreach file [list $::env(SIGNOFF_OUT)/layout/final.odb $spef $::env(SDC) $::env(CELLS) {*}$::env(LIBS)] {
  if { ![file readable $file] } { puts "huf_paths: FAIL: cannot read $file"; exit 1 }
}
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(SIGNOFF_OUT)/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] { if { ![$clock is_virtual] } { set_propagated_clock $clock } }

set names {}
set f [open $::env(CELLS)]
while { [gets $f line] >= 0 } {
  set name [lindex $line 1]
  if { [lindex $line 0] eq "removed" } { continue }
  if { [regexp {^(huf_|spare_|g_bank.*/host_(wait|turn)|u_directory/)} $name] } { lappend names $name }
}
close $f
set cells [get_cells -quiet $names]
if { [llength $cells] == 0 || [llength $cells] != [llength $names] } {
  puts "huf_paths: FAIL: [llength $names] changed cells listed, [llength $cells] found in the layout"
  exit 1
}
set spares [get_cells -quiet spare_*]
if { [llength $spares] == 0 } { puts "huf_paths: FAIL: no spare cell in the layout"; exit 1 }
set cells [concat $cells $spares]
set pins [get_pins -quiet -of_objects $cells -filter "direction == output"]
puts "huf_paths: $::env(CORNER) $::env(KIND): [llength $cells] changed cells, [llength $pins] output pins"
report_checks -path_delay $::env(KIND) -through $pins -format full -digits 3 \
  -group_path_count 3 -endpoint_path_count 1

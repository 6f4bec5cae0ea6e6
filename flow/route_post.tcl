# After detailed routing: antenna repair with room for the diodes, fill, net names
# The routed database is kept before the repair, so that a failure there costs no routing.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Fill is placed ahead of detailed routing, so the rows hold no room for the diodes of antenna
# repair, and the flow's own repair stopped in legalization (DPL-0036, run route-4). The fill
# comes out for the repair and its one reroute, and goes back afterwards.
remove_fillers
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antenna.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_antenna.log {*}$::env(DETAILED_ROUTE_ARGS)
}
filler_placement $::env(FILL_CELLS)
global_connect

# Net names apart from instance names
# The clock tree hooks name each new buffer's output net after the buffer, which Verilog readers
# refuse, since a module cannot hold a wire and a cell of one name. The nets are renamed once
# routed, which leaves their wiring as it is.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 972 "Renamed $renamed nets that shared a name with an instance."

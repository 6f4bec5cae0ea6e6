# After detailed routing: the routed database kept, antennas checked, net names
# The routed database is kept first, so that a failure in a later step costs no routing.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Antennas are repaired on the global route (grt_antenna.tcl) and only checked here. Repaired
# here, with the fill taken out, the diodes moved 681 cells in legalization and the router
# started over from the guides (run route-5). What is left stands in the report for the record.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_post.log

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

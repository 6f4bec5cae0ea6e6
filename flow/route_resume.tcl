# The end of the detailed routing stage, resumed from the routed database that route_post.tcl
# keeps (5_2_route_drt.odb): antenna check and net names as in the stage, then its checks
# and its database. Used by make route-resume when the router's result survived a stop.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join $::env(DPE_FLOW) route_post.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

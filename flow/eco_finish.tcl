# End of the ECO on the routed database: antenna check, fill and the stage's results
# Reads 5_4_eco_N.odb of the last round (DPE_ECO_ROUND) and writes 5_route.odb and 5_route.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_$::env(DPE_ECO_ROUND).odb 5_route.sdc
source [file join $::env(DPE_FLOW) eco_common.tcl]
set block [ord::get_db_block]

lassign [dpe_violation_nets $::env(REPORTS_DIR)/5_4_eco_$::env(DPE_ECO_ROUND)_drc.rpt] count nets
if { $count > 0 } {
  utl::warn FLW 985 "ECO: $count routing violations remain after round $::env(DPE_ECO_ROUND)."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

# New nets apart from instance names, as after detailed routing
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

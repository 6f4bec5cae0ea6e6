# Global route of the clock-tree database, without the flow's repair steps
# The flow's own global route step reroutes after each repair without allowing overflow, and stops
# on the few tiles that stay over. Timing was repaired after the clock tree, so this step only
# routes, keeps what overflow is left for the record, and writes the stage's results.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Global route again, once the antenna diodes stand
# The antenna repair reroutes each net that it gives a diode on its own, without the congestion
# rounds of a full global route. On those guides the detailed router stood at 40,250 violations
# at 60% of its first pass, against 11,147 on a full global route of the same database (runs
# route-8 and route-9). The diodes' nets are routed again with the rest; where a new wire breaks
# the antenna rule, the report says so and the nets stand in the record.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join $::env(DPE_FLOW) fastroute.tcl]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/grt_reroute_antennas.log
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

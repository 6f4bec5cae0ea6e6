# Antenna repair on the global route
# Repaired after detailed routing, the diodes moved 681 cells in legalization and the router
# started again from the guides (67,397 violations after its first pass, run route-5). Here the
# diodes go in while the wires are still guides, so that detailed routing sees them from its
# first pass. The margin leaves room for the detailed router's longer wires. The repair inserts
# diodes only (run route-8). Its reroute of each repaired net, not its jumpers, was what slowed
# the detailed router of run route-7, so the global route is run again afterwards
# (grt_reroute.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
source [file join $::env(DPE_FLOW) fastroute.tcl]

repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -ratio_margin $::env(DPE_ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

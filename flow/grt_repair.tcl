# Repair on global-route parasitics
# Wires that cross the bank rows detour through the vertical channels, so their load is far above
# the placement estimate: slew and timing are repaired again here. Only the changed nets are
# routed again, and the overflow that remains is kept for the record.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# The last pass (DPE_GRT_REPAIR_DESIGN = 0) repairs timing only: after the antenna rounds,
# repair_design counts each diode as a load and split 314 nets over the fanout limit, which
# sign-off does not count diodes against, with 1,145 buffers. On that database the detailed
# router stood at 11,343 violations after six passes, most of them in the vertical channels
# (run route-10a, stopped).
if { ![info exists ::env(DPE_GRT_REPAIR_DESIGN)] || $::env(DPE_GRT_REPAIR_DESIGN) } {
  repair_design -slew_margin $::env(DPE_GRT_SLEW_MARGIN) -cap_margin $::env(DPE_GRT_CAP_MARGIN) -verbose
}
repair_timing_helper
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# End of the ECO on the routed database: antenna check, fill and the stage's results
# Reads 5_4_eco_N.odb of the last round (DPE_ECO_ROUND) and writes 5_route.odb and 5_route.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_$::env(DPE_ECO_ROUND).odb 5_route.sdc
source [file join $::env(DPE_FLOW) eco_common.tcl]
set block [ord::get_db_block]

lassign [dpe_violation_nets $::env(REPORTS_DIR)/5_4_eco_$::env(DPE_ECO_ROUND)_drc.rpt] count nets
# A pass that leaves routing violations stops here, with no routed database written, so that
# no fill, GDS or sign-off follows it: a clean rebuild of release 1.0 carried one Metal2 short of
# its fourth pass into the GDS with only a warning.
if { $count > 0 } {
  utl::error FLW 985 "ECO: $count routing violations remain after round $::env(DPE_ECO_ROUND)."
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Guides back on the nets that the rounds left without them
# A later ECO on this database routes the neighbours of its changes again along their guides.
# Without them they take a new global route, which goes round the SRAMs (run route-12).
set saved [dpe_read_guides $::env(RESULTS_DIR)/5_4_eco_guides.txt $::env(RESULTS_DIR)/5_4_eco_guides_changed.txt]
set restored 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getGuides]] == 0 && [dict exists $saved [$net getName]] } {
    dpe_restore_guides $block $net [dict get $saved [$net getName]]
    incr restored
  }
}
utl::info FLW 992 "ECO: guides restored on $restored nets."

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

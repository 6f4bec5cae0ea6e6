# Parasitics of a routed database at each corner, and its timing and electrical report
# Reads DPE_EXTRACT_INPUT (a database in the results folder) and writes DPE_EXTRACT_NAME_typ,
# _slow and _fast.spef there. The extraction runs in a session of its own, since the detailed
# router stops on the wires of an extracted database (DRT-1010 on 96 nets at SRAM pins and ports,
# run route-10's ECO trials).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPE_EXTRACT_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

# The kit's OpenRCX rules give the typical wires. The slow and fast corners scale their
# capacitance by 1.12 and 0.88 through the SPEF's capacitance unit, as sign-off's extraction of
# run route-10 does (flow/rc.tcl shows the same scale).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set name $::env(RESULTS_DIR)/$::env(DPE_EXTRACT_NAME)
write_spef ${name}_typ.spef
file delete $::env(DESIGN_NAME).totCap
set input [open ${name}_typ.spef]
set text [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  if { [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled] != 1 } {
    error "No capacitance unit of 1 PF in ${name}_typ.spef."
  }
  set output [open ${name}_$corner.spef w]
  puts -nonewline $output $scaled
  close $output
  read_spef -corner $corner ${name}_$corner.spef
}

foreach corner $::env(CORNERS) {
  set scene [get_scenes $corner]
  utl::info FLW 982 [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
# Clock arrivals of the leaves, which the last pass of the base's ECO reads
source [file join $::env(DPE_FLOW) eco_common.tcl]
dpe_write_leaf_arrivals ${name}_leaves.txt

# The pass gate (dpe_eco_gate): this extraction's insertion delay and skew of clk at slow, and
# its pins within 1% of a slew or capacitance limit, in REPORTS_DIR/NAME_clock.txt; checked
# against the extraction of the pass's input where DPE_ECO_GATE_INPUT names that file, and
# against the clock budget and the 1% rule where DPE_ECO_GATE_FINAL is 1.
dpe_eco_gate $::env(REPORTS_DIR)/$::env(DPE_EXTRACT_NAME)_clock.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {cap slew fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators

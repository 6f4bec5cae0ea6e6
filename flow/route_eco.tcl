# Timing ECO on the routed database
# Setup and hold are repaired on parasitics extracted from the routed wires. Unchanged cells stay
# where they are, the global route is renewed for the nets whose pins changed or whose cells were
# resized or moved, and the detailed router routes the design again from the guides. Reads
# DPE_ECO_INPUT (a routed database in the results folder) and writes 5_route.odb and 5_route.sdc.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPE_ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
set block [ord::get_db_block]

proc dpe_extract { name } {
  if { ![info exists ::dpe_extraction_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::dpe_extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc dpe_report { label } {
  puts "ECO $label:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout
}

# Every signal net's pins, and every instance's cell and place, before the repair
proc dpe_snapshot { block } {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
    dict set snapshot net [$net getName] [lsort $pins]
  }
  foreach inst [$block getInsts] {
    dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

dpe_extract 5_4_route_eco_before
dpe_report "before repair, extracted"
set before [dpe_snapshot $block]

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -verbose
repair_timing_helper

# Only new and resized cells move in legalization: the others are locked around it, so that the
# wires on them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst $name]
       && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, and nets on new, resized or moved cells, are routed again
set after [dpe_snapshot $block]
set touched [dict create]
dict for {name pins} [dict get $after net] {
  if { ![dict exists $before net $name] || [dict get $before net $name] ne $pins } {
    dict set touched $name 1
  }
}
set changed_insts 0
dict for {name shape} [dict get $after inst] {
  if { [dict exists $before inst $name] && [dict get $before inst $name] eq $shape } {
    continue
  }
  incr changed_insts
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] 1
    }
  }
}
utl::info FLW 980 "ECO: $changed_insts new, resized or moved instances, [dict size $touched] touched nets."

# The touched nets' wires are removed, and so are those of every net on an SRAM pin or a port:
# the detailed router reads its own off-grid pin-access jogs there back as non-orthogonal wires
# and stops (DRT-1010, run route-9's ECO: all 91 such errors, on 90 nets, were on those nets). The
# router routes them again from the guides, which the incremental global route renews for the
# touched nets. DPE_ECO_REROUTE = all removes every wire instead (commit 2b08b09's ECO).
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  if { [llength [$net getBTerms]] } {
    dict set touched [$net getName] 1
    continue
  }
  foreach term [$net getITerms] {
    if { [[[$term getInst] getMaster] isBlock] } {
      dict set touched [$net getName] 1
      break
    }
  }
}
set reroute_all [expr {[info exists ::env(DPE_ECO_REROUTE)] && $::env(DPE_ECO_REROUTE) eq "all"}]
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { $reroute_all || [dict exists $touched [$net getName]] } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 981 "ECO: wires removed from $rerouted nets."

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
# Antennas are only checked, as after the detailed route (route_post.tcl).
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

dpe_extract 5_4_route_eco_after
dpe_report "after repair and routing, extracted"

# New nets apart from instance names, as after detailed routing
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename [$net getName]_net
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

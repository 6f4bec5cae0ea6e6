# Another round of the ECO's detailed route
# Reads 5_4_eco_N.odb of round N = DPE_ECO_ROUND - 1 and its router's report, and writes
# 5_4_eco_ROUND.odb. The router cannot move a kept wire, so every net in a remaining violation,
# and every net whose kept wire passes through one, is routed again from its saved guides, and
# the other nets keep their wires. Each round runs in a session of its own, since a second
# detailed route in one session took the nets of the first one up again (70 violations after
# eight passes where 16 had been left, run route-10's ECO trials).
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(DPE_ECO_ROUND)
set last [expr {$round - 1}]
load_design 5_4_eco_$last.odb 5_route.sdc
source [file join $::env(DPE_FLOW) eco_common.tcl]
set block [ord::get_db_block]

lassign [dpe_violation_nets $::env(REPORTS_DIR)/5_4_eco_${last}_drc.rpt] count nets boxes
set again [dict create]
if { $count > 0 } {
  foreach name [concat $nets [dpe_nets_through $boxes $round]] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set again $name 1
    }
  }
  # The stepping's frozen clock nets keep their wires, and the other nets in each violation go
  # round them.
  if { [dpe_clock_frozen] } {
    set clocks [dpe_clock_nets $block [dict keys $again]]
    foreach name $clocks {
      dict unset again $name
    }
    utl::info FLW 934 "ECO round $round: [llength $clocks] clock nets in or through violations keep their wires."
  }
  utl::info FLW 986 "ECO round $round: $count violations left, [dict size $again] nets routed again."
} else {
  # Antennas of the rerouted nets
  # A net routed again can break the antenna rule where its old diodes no longer fit its new
  # wires. Diodes go beside its gates and it is routed again along its saved guides, which cover
  # the gates that the diodes sit beside.
  set again [dpe_repair_antennas $block]
  utl::info FLW 990 "ECO round $round: antenna diodes on [dict size $again] nets, routed again."
  if { [dpe_clock_frozen] && [llength [dpe_clock_nets $block [dict keys $again]]] } {
    utl::error FLW 941 "ECO round $round: antenna diodes on clock nets of the frozen tree:\
      [dpe_clock_nets $block [dict keys $again]]"
  }
}

# Nets left without wires, and nets without saved guides, which a global route gives guides to
# once their wires are gone
set saved [dpe_read_guides $::env(RESULTS_DIR)/5_4_eco_guides.txt $::env(RESULTS_DIR)/5_4_eco_guides_changed.txt]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set again [$net getName] 1
  }
}
set unsaved 0
foreach name [dict keys $again] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { ![dict exists $saved $name] } {
    incr unsaved
  }
}
if { $unsaved > 0 } {
  utl::info FLW 988 "ECO round $round: $unsaved nets without saved guides take a new global route."
  source [file join $::env(DPE_FLOW) fastroute.tcl]
  dpe_close_srams $block
  global_route -allow_congestion
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $again $name] } {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  } elseif { [dict exists $saved $name] } {
    dpe_restore_guides $block $net [dict get $saved $name]
  } elseif { [llength [$net getGuides]] == 0 } {
    error "ECO round $round: net $name has neither saved guides nor a global route."
  }
}
dpe_detailed_route $round

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb

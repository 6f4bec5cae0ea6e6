# ECO on the routed database
# Reads DPE_ECO_INPUT (a routed database in the results folder) and writes 5_4_eco_1.odb, routed
# once, with its router's report; flow/eco_reroute.tcl then routes what violations remain and
# flow/eco_finish.tcl fills and writes 5_route.odb. DPE_ECO_EDIT names a script sourced before
# the repairs (the functional patch of a later stepping); without it the ECO repairs antennas,
# slew, capacitance, setup and hold on the extracted wires. Unchanged cells keep their places
# and wires, and only the nets that the changes touch, or that cross a changed cell, are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
source [file join $::env(DPE_FLOW) fastroute.tcl]
source [file join $::env(DPE_FLOW) eco_common.tcl]
set block [ord::get_db_block]

# SRAMs closed to the global route below Metal5 (dpe_close_srams)
dpe_close_srams $block

set before [dpe_snapshot $block]
remove_fillers

# Antennas on the detailed routes
# Diodes go beside the gates of each net over the rule, with every other cell locked, and those
# nets are routed again with the others below.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set violations [check_antennas]
utl::info FLW 983 "ECO: $violations nets over the antenna rule before the changes."
if { $violations } {
  dpe_fill_diode_names $block
  repair_antennas -diode_only -ratio_margin 10
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Registers far from their clock leaf move to a nearer leaf of the same clock (dpe_releaf_strays),
# on the base's first pass only: the stepping's ECO keeps the clock tree as the base left it.
if { [info exists ::env(DPE_ECO_RELEAF)] && $::env(DPE_ECO_RELEAF) } {
  dpe_releaf_strays $block
}

# Antenna diodes count as loads against the fanout limit of 8, which sign-off does not count, so
# they are taken off their nets for the repairs and put back on the same nets after. They go
# before the parasitics are read, since the resizer stops on nets changed since then (EST-0104).
set diodes {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_antennanp [[$inst getMaster] getName]] } {
    set term [$inst findITerm A]
    set net [$term getNet]
    if { $net ne "NULL" } {
      lappend diodes $term [$net getName]
      $term disconnect
    }
  }
}

# The functional patch of a later stepping goes in here too
set patched [expr {[info exists ::env(DPE_ECO_EDIT)] && $::env(DPE_ECO_EDIT) ne ""}]
if { $patched } {
  source $::env(DPE_ECO_EDIT)
  # The base's cells, which the repair passes that follow keep in place (DPE_ECO_FROZEN_EXCEPT)
  set output [open $::env(RESULTS_DIR)/5_4_base_cells.txt w]
  puts $output [join [lsort [dict keys [dict get $before inst]]] "\n"]
  close $output
}

# Early clock leaves trimmed on the extraction's arrivals (dpe_trim_early_leaves), in the base's
# passes, before the repairs, so that these see the new clock arrivals
if { [info exists ::env(DPE_ECO_SKEW)] && $::env(DPE_ECO_SKEW) } {
  dpe_trim_early_leaves $block $::env(RESULTS_DIR)/5_4_eco_before_leaves.txt
}

# Unchanged nets keep their extracted parasitics. The resizer estimates the nets that it changes
# from placement: with global-route parasitics it stopped on routes that miss a pin, which a
# global route of the routed database gives on a few nets (RSZ-0074, EST-0026).
estimate_parasitics -placement
set open_nets {}
if { !$patched } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
  }
  set open_nets [dpe_open_nets $block]
  utl::info FLW 991 "ECO: [llength $open_nets] nets open in the extraction: $open_nets"
}

# Clock leaves near sign-off's clock slew limit keep new wires off theirs (dpe_clock_guard), where
# DPE_ECO_CLOCK_GUARD gives the slew at a register clock pin, on the extraction, from which a
# clock net is guarded: the stepping's repair passes, whose frozen clock tree cannot take a
# repair. The regions go to the global route below.
set guard_regions {}
if { !$patched && [info exists ::env(DPE_ECO_CLOCK_GUARD)] && $::env(DPE_ECO_CLOCK_GUARD) ne "" } {
  set guard_regions [dpe_clock_guard $block $::env(DPE_ECO_CLOCK_GUARD)]
}

# Pins within DPE_ECO_LIMIT_MARGIN percent of their slew or capacitance limit on the extraction
# count as over it in the repairs below (dpe_electrical_nets): the stepping's repair passes,
# whose last extraction has no pass after it to mend a pin that its routes take over.
set limit_margin 0
if { [info exists ::env(DPE_ECO_LIMIT_MARGIN)] && $::env(DPE_ECO_LIMIT_MARGIN) ne "" } {
  set limit_margin $::env(DPE_ECO_LIMIT_MARGIN)
}
set_dont_use $::env(DONT_USE_CELLS)

# Frozen base cells
# Where DPE_ECO_FROZEN_EXCEPT gives a regular expression of instance names, every cell of the
# base (the names that the patch pass wrote) that it does not match is kept from the resizer, so
# that no base cell outside the stepping's frozen exceptions is resized and then moved by the
# legalization: on a clean rebuild of release 1.0 the repair passes moved fanout9673,
# u_fill0.wr_bank[3] and u_host_read._1614_, and the exceptions that one build's legalization had
# named (fanout8246 and others) matched nothing. New cells, and the base's cells that the
# expression matches, may still be resized; buffers may still go on any net.
if { [info exists ::env(DPE_ECO_FROZEN_EXCEPT)] && $::env(DPE_ECO_FROZEN_EXCEPT) ne "" } {
  set base_file $::env(RESULTS_DIR)/5_4_base_cells.txt
  if { ![file exists $base_file] } {
    error "ECO: $base_file, the base's cells, is missing."
  }
  set input [open $base_file]
  set base_cells [split [string trim [read $input]] "\n"]
  close $input
  set kept 0
  foreach name $base_cells {
    # Matched without the database's escapes of brackets, as sign-off prints the names
    if { [regexp -- $::env(DPE_ECO_FROZEN_EXCEPT) [string map {\\ ""} $name]] } {
      continue
    }
    # Antenna diodes stay free: the repairs take them off their nets and put them back or
    # remove them (below), and the frozen check does not count them.
    set inst [$block findInst $name]
    if { $inst ne "NULL" && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "sg13g2_antennanp" } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  utl::info FLW 935 "ECO: $kept base cells outside the frozen exceptions kept from the resizer."
}

# Cells on the frozen clock tree
# The stepping's passes keep every cell with a pin on a clock net from the resizer: a register or
# clock buffer of another size has its pins elsewhere, and its clock net would have to be routed
# again.
if { [dpe_clock_frozen] } {
  set kept 0
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
        $inst setDoNotTouch 1
        incr kept
        break
      }
    }
  }
  utl::info FLW 932 "ECO: $kept cells on clock nets kept from the resizer, so that the clock tree keeps its wires."
}

# Slew and capacitance, then setup and hold at both corners. A patched run leaves them to the
# repair pass that follows it on its own extraction, since its changed nets have no extracted
# wires. Buffers stay, since a removed one would take its routed nets with it and count against
# a frozen placement.
set unrepaired [dpe_snapshot $block]
if { !$patched } {
  # The resizer's incremental global route hooks into the database without filling the global
  # router's net table, and the first size-up without a buffer inserted before it crashed there
  # (SIGSEGV in grt::GlobalRouter::addDirtyNet from dbInst::swapMaster, route-14's database). An
  # empty incremental session fills the table first.
  global_route -start_incremental
  global_route -end_incremental

  # Nets over the limits on their extracted wires
  # The resizer buffers a net along its Steiner tree, which runs straight over the SRAMs, while
  # the routed wire goes round them: a broadcast from u_drain0 to four banks carried 1.1 pF on
  # a buf_4 and kept its slew of 3.64 ns at slow through repair_design (route-12, first pass of
  # the two-pass ECO). These nets alone get repeaters every 500 um along their tree, with every
  # other net held.
  set long_nets [dpe_electrical_nets $block $limit_margin]
  utl::info FLW 995 "ECO: [dict size $long_nets] nets over the slew or capacitance limit on the extraction."
  if { [dict size $long_nets] } {
    set held {}
    foreach net [$block getNets] {
      if { ![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $long_nets [$net getName]] } {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    dpe_resize $block {repair_design -max_wire_length 500 -slew_margin 10 -cap_margin 10 -verbose}
    foreach net $held {
      $net setDoNotTouch 0
    }
  }

  dpe_resize $block {repair_design -slew_margin 10 -cap_margin 10 -verbose}

  # Nets that the resizer left over the limits on their extracted wires
  # Where a net's tree is shorter than the repeater spacing, the resizer takes it as within the
  # limits and leaves it (g_bank[5].u_bank/rdata[31] kept 0.34 pF on its register). A buf_8
  # beside the driver then takes the whole load.
  set units [$block getDbUnitsPerMicron]
  set driven 0
  dict for {name net} [dpe_electrical_nets $block $limit_margin] {
    set db_net [$block findNet $name]
    # Nets that the resizer made or changed are its own result, and the next pass judges them
    if { [$db_net getSigType] ne "SIGNAL" || ![dict exists $unrepaired net $name]
         || [dpe_net_pins $db_net] ne [dict get $unrepaired net $name] } {
      continue
    }
    foreach term [$db_net getITerms] {
      if { [$term isOutputSignal] } {
        lassign [$term getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name eco_drive -net_name eco_drive_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
        incr driven
      }
    }
  }
  utl::info FLW 998 "ECO: $driven nets over the limits take a buffer beside their driver."

  # The setup margin covers the routes of the nets that the repairs change, which the resizer
  # estimates from placement: the estimate read +0.033 ns where sign-off read -0.094 ns after
  # route-12's ECO, and +0.049 ns where the ECO's own extraction read -0.083 ns after the second
  # pass of the two-pass ECO on route-12. The stepping's repair pass sets a smaller one
  # (DPE_ECO_SETUP_MARGIN), since every cell that it changes counts against the ECO's limit.
  set setup_margin 0.12
  if { [info exists ::env(DPE_ECO_SETUP_MARGIN)] } {
    set setup_margin $::env(DPE_ECO_SETUP_MARGIN)
  }
  # Pins are not swapped: a swap gives its nets placement estimates in place of their extracted
  # wires, and on route-13's database the third pass's two swaps read +0.115 ns on the worst path
  # (u_task_table/exec_read_first to u_directory/res_pin) that its routes gave back in full:
  # -0.020 ns after, against -0.018 ns before. The path's gates are sized up instead.
  # The share of failing endpoints that the setup repair works on (DPE_ECO_REPAIR_TNS, percent):
  # the stepping's repair pass works on the worst one only (flow/flow.mk says why).
  set repair_tns 100
  if { [info exists ::env(DPE_ECO_REPAIR_TNS)] } {
    set repair_tns $::env(DPE_ECO_REPAIR_TNS)
  }
  dpe_resize $block [list repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_buffer_removal -skip_pin_swap -verbose]
  dpe_resize $block [list repair_timing -hold -hold_margin $::env(DPE_ECO_HOLD_MARGIN) -verbose]
  dpe_report "after the repairs, on the extraction and placement estimates"
}

# Diodes back on their nets
# A diode whose net the repairs split sat beside a load that may now hang on a new buffer, and
# back on the driver's part it would pull that wire out to it again. It goes, and the rounds'
# antenna check puts diodes where the new wires need them.
set repaired [dpe_snapshot $block]
set dropped 0
foreach {term name} $diodes {
  if { [dict exists $repaired net $name] && [dict get $repaired net $name] eq [dict get $unrepaired net $name] } {
    $term connect [$block findNet $name]
  } else {
    odb::dbInst_destroy [$term getInst]
    incr dropped
  }
}
utl::info FLW 996 "ECO: $dropped diodes removed from nets that the repairs changed."

dpe_legalize $block $before
# Padding cells of the clock stand beside the leaf that each one delays (dpe_check_padding).
dpe_check_padding $block eco_trim_*

# Guides
# The routed database holds the guides of the last detailed route, which follow each net's
# wires. A net that is only in the way of a change is routed again along them: from a new global
# route, 2,562 such nets took detours and setup fell from -0.22 to -0.54 ns at slow (run
# route-11's first ECO). A net whose pins changed keeps its old guides too where they cover
# every pin, as they do for most antenna diodes: from a new global route 81 nets with new diodes
# grew by over 0.1 mm, up to 2.3 mm round the SRAMs that the ECO closes to the global router,
# and setup fell from -0.22 to -0.41 ns (run route-12's first ECO). The other nets whose pins
# changed take the guides of a new global route of the whole design, and so do the nets that the
# extraction finds open, whose wires miss a pin (a spare tie net on route-12, which sign-off's
# parasitics check failed).
set guides_file $::env(RESULTS_DIR)/5_4_eco_guides.txt
set changed_file $::env(RESULTS_DIR)/5_4_eco_guides_changed.txt
dpe_save_guides $block $guides_file
set old_guides [dpe_read_guides $guides_file]
set after [dpe_snapshot $block]
set touched [dpe_touched $block $before $after]
set new_guides [dict create]
foreach name $open_nets {
  dict set touched $name 1
  dict set new_guides $name 1
}
if { [dpe_clock_frozen] } {
  set clocks [dpe_clock_nets $block [dict keys $touched]]
  if { [llength $clocks] } {
    utl::error FLW 933 "ECO: [llength $clocks] clock nets of the frozen tree changed: [lrange $clocks 0 9]"
  }
}
# A net that lost a pin takes new guides as well. Its old guides still lead to the pin that has
# gone, and the detailed router prunes that branch: on run route-18 the H-tree branch net from
# which the first pass moved u_drain1/done_valid to a nearer leaf kept guides that covered every
# pin left, and the router stopped with DRT-0222 (its driver's pin visited by no guide).
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set lost 0
  if { [dict exists $before net $name] } {
    set pins [dict get $after net $name]
    foreach pin [dict get $before net $name] {
      if { $pin ni $pins } {
        set lost 1
        break
      }
    }
  }
  if { $lost || ![dict exists $old_guides $name] || ![dpe_pins_covered $net [dict get $old_guides $name]] } {
    dict set new_guides $name 1
  }
}
dpe_add_covering $block $before $after touched 1
foreach name [dict keys $touched] {
  if { ![dict exists $old_guides $name] } {
    dict set new_guides $name 1
  }
}
utl::info FLW 980 "ECO: [dict size $touched] nets to route again, [dict size $new_guides] of them on new guides."

# Route the touched nets again
# Their wires go before the global route, so that it routes them as open nets. With the wires
# destroyed after it, on a start that kept guides on few nets (dpe's final layout), the stepping's
# first ECO left 712 touched nets with neither guides nor wires. In a new session the detailed router takes every net that has guides as one to route,
# and on top of the kept wires its first pass climbed past 900,000 violations (run route-10's
# ECO trials). The untouched nets therefore lose their guides and keep their wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
dpe_guard_regions $guard_regions
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
dpe_save_guides $block $changed_file $new_guides
set kept 0
set unguided 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $touched $name] } {
    if { ![dict exists $new_guides $name] } {
      dpe_restore_guides $block $net [dict get $old_guides $name]
    } elseif { [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unguided
    }
  } else {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    incr kept
  }
}
if { $unguided > 0 } {
  error "ECO: $unguided nets to route again have no guides."
}
utl::info FLW 981 "ECO round 1: [dict size $touched] nets routed again, $kept keep their wires."
dpe_detailed_route 1

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_1.odb

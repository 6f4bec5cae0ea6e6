# Procedures of the ECO on the routed database (route_eco.tcl, eco_reroute.tcl, eco_finish.tcl)

proc dpe_report { label } {
  puts "ECO $label:"
  foreach corner $::env(CORNERS) {
    set scene [get_scenes $corner]
    utl::info FLW 982 [format "%s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Every signal net's pins, and every instance's cell and place
proc dpe_snapshot { block } {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    dict set snapshot net [$net getName] [dpe_net_pins $net]
  }
  foreach inst [$block getInsts] {
    dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc dpe_net_pins { net } {
  set pins [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
  lappend pins {*}[lmap term [$net getBTerms] { $term getName }]
  return [lsort $pins]
}

# Nets whose pins changed, and nets on new, resized or moved cells
proc dpe_touched { block before after } {
  set touched [dict create]
  dict for {name pins} [dict get $after net] {
    if { ![dict exists $before net $name] || [dict get $before net $name] ne $pins } {
      dict set touched $name 1
    }
  }
  dict for {name shape} [dict get $after inst] {
    if { [dict exists $before inst $name] && [dict get $before inst $name] eq $shape } {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] 1
      }
    }
  }
  return $touched
}

# The Metal1 and Metal2 wires and via landings of every clock net, each a box (dbu) grown by
# 0.3 um, the room that a signal's via beside them needs
proc dpe_clock_wire_shapes { block } {
  set bloat [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
  set shapes {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set layer [[$decoder getLayer] getName]
        set last {}
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if { [llength $last] && $layer in {Metal1 Metal2} } {
          lassign [concat $last $point] ax ay bx by
          lappend shapes [list [expr {min($ax, $bx) - $bloat}] [expr {min($ay, $by) - $bloat}] \
            [expr {max($ax, $bx) + $bloat}] [expr {max($ay, $by) + $bloat}]]
        }
        set last $point
      } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
        if { [llength $last] && $layer in {Metal1 Metal2 Metal3} } {
          lassign $last ax ay
          lappend shapes [list [expr {$ax - $bloat}] [expr {$ay - $bloat}] [expr {$ax + $bloat}] [expr {$ay + $bloat}]]
        }
        set layer [[$decoder getLayer] getName]
      }
    }
  }
  return $shapes
}

# The shapes in tiles of 20 um, for dpe_on_clock_wire
proc dpe_shape_index { shapes } {
  set index [dict create]
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    for { set i [expr {$x1 / 20000}] } { $i <= $x2 / 20000 } { incr i } {
      for { set j [expr {$y1 / 20000}] } { $j <= $y2 / 20000 } { incr j } {
        dict lappend index $i,$j $shape
      }
    }
  }
  return $index
}

# Whether a box (dbu) overlaps any of the indexed shapes
proc dpe_on_clock_wire { index box } {
  lassign $box x1 y1 x2 y2
  for { set i [expr {$x1 / 20000}] } { $i <= $x2 / 20000 } { incr i } {
    for { set j [expr {$y1 / 20000}] } { $j <= $y2 / 20000 } { incr j } {
      if { ![dict exists $index $i,$j] } {
        continue
      }
      foreach shape [dict get $index $i,$j] {
        lassign $shape sx1 sy1 sx2 sy2
        if { $x1 < $sx2 && $x2 > $sx1 && $y1 < $sy2 && $y2 > $sy1 } {
          return 1
        }
      }
    }
  }
  return 0
}

# Hard placement blockages over the clock wire shapes near the given boxes (dbu), so that a cell
# is not legalized where a frozen clock wire covers its pin access: in the stepping's patch pass
# on run route-20, with the clock wires kept, 18 Metal2 shorts between clock wires and the pins
# of new cells stayed through the routing rounds.
proc dpe_clock_wire_blockages { block shapes boxes {reach 20} } {
  set reach [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set areas [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
  }]
  set blockages {}
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    foreach area $areas {
      lassign $area ux1 uy1 ux2 uy2
      if { $x1 < $ux2 && $x2 > $ux1 && $y1 < $uy2 && $y2 > $uy1 } {
        lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        break
      }
    }
  }
  return $blockages
}

proc dpe_box { inst } {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Legalize new and resized cells only: the others are locked around it, so that their wires
# stay valid.
# With the stepping's frozen clock wires, the sites under them are closed to the cells that
# move, and a kept cell that lies under one with a signal pin that had no net before (a spare
# gate's output, say) moves too, since no wire reaches that pin yet: on run route-21's base, a
# taken spare inverter under a clock net's Metal2 wire kept a short through six routing rounds.
# A cell that the legalizer leaves under a clock wire, outside the blockages around its first
# place, is legalized again with blockages around its new place, up to four times; on route-21's
# base a new multiplexer near bank 8's SRAM went more than 20 um from its first place.
proc dpe_legalize { block before } {
  set moving [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before inst $name] || [lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName] } {
      dict set moving $name 1
    }
  }
  set frozen [dpe_clock_frozen]
  if { $frozen } {
    set shapes [dpe_clock_wire_shapes $block]
    set index [dpe_shape_index $shapes]
    set joined [dict create]
    dict for {name pins} [dict get $before net] {
      foreach pin $pins {
        dict set joined $pin 1
      }
    }
    set freed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $moving $name] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $joined $name/[[$term getMTerm] getName]]
             && [dpe_on_clock_wire $index [dpe_box $inst]] } {
          dict set moving $name 1
          incr freed
          break
        }
      }
    }
    utl::info FLW 905 "ECO: $freed kept cells under clock wires, with pins joined for the first time, to legalize."
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  set boxes [lmap name [dict keys $moving] { dpe_box [$block findInst $name] }]
  set attempt 0
  while { 1 } {
    incr attempt
    if { $frozen } {
      set more [dpe_clock_wire_blockages $block $shapes $boxes]
      lappend blockages {*}$more
      utl::info FLW 904 "ECO: legalization $attempt, [llength $more] placement blockages over clock wires near [llength $boxes] cells."
    }
    detailed_placement
    if { !$frozen } {
      break
    }
    set left {}
    foreach name [dict keys $moving] {
      set inst [$block findInst $name]
      if { [dpe_on_clock_wire $index [dpe_box $inst]] } {
        lappend left $name
      }
    }
    if { [llength $left] == 0 || $attempt == 4 } {
      break
    }
    set boxes [lmap name $left { dpe_box [$block findInst $name] }]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if { $frozen } {
    if { [llength $left] } {
      utl::warn FLW 906 "ECO: [llength $left] cells still under clock wires after $attempt legalizations: [lrange $left 0 9]"
    } else {
      utl::info FLW 907 "ECO: no legalized cell under a clock wire after $attempt legalizations."
    }
  }
  check_placement -verbose
}

# Nets whose kept wires pass through any of the boxes (x1 y1 x2 y2 in database units), read
# from a DEF of the current layout by flow/eco_neighbours.py
proc dpe_nets_through { boxes label } {
  set def $::env(RESULTS_DIR)/5_4_eco_${label}.def
  set list $::env(RESULTS_DIR)/5_4_eco_${label}.boxes
  write_def $def
  set output [open $list w]
  foreach box $boxes {
    puts $output $box
  }
  close $output
  set names [exec python3 [file join $::env(DPE_FLOW) eco_neighbours.py] $def $list]
  file delete $def $list
  return [split [string trim $names] "\n"]
}

# Nets whose kept wires cross a new, resized or moved cell on Metal1 or Metal2 are routed again
# too, so that the cell's pins can be reached
# The stepping's passes keep the base's clock tree whole, wires included (DPE_ECO_CLOCK_FROZEN):
# no clock net is routed again, and new wires go round the clock wires.
proc dpe_clock_frozen {} {
  return [expr {[info exists ::env(DPE_ECO_CLOCK_FROZEN)] && $::env(DPE_ECO_CLOCK_FROZEN) eq "1"}]
}

# Clock nets among a dictionary of net names
proc dpe_clock_nets { block names } {
  set clocks {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      lappend clocks $name
    }
  }
  return $clocks
}

proc dpe_add_covering { block before after touched_name label } {
  upvar 1 $touched_name touched
  set boxes {}
  dict for {name shape} [dict get $after inst] {
    if { [dict exists $before inst $name] && [dict get $before inst $name] eq $shape } {
      continue
    }
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] Metal1,Metal2]
  }
  set added 0
  set kept 0
  foreach name [dpe_nets_through $boxes $label] {
    set net [$block findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [dict exists $touched $name] } {
      continue
    }
    if { [dpe_clock_frozen] && [$net getSigType] eq "CLOCK" } {
      incr kept
      continue
    }
    dict set touched $name 1
    incr added
  }
  utl::info FLW 987 "ECO: $added more nets cross the [llength $boxes] new or changed cells."
  if { [dpe_clock_frozen] } {
    utl::info FLW 973 "ECO: $kept clock nets that cross new or changed cells keep their wires."
  }
}

# Guides of every net, or of the nets named in a dictionary, a line each: net, layer, via layer
# and box
proc dpe_save_guides { block file {only {}} } {
  set output [open $file w]
  foreach net [$block getNets] {
    if { [llength $only] && ![dict exists $only [$net getName]] } {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set via_name [expr {$via eq "NULL" ? "-" : [$via getName]}]
      puts $output [list [$net getName] [[$guide getLayer] getName] $via_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $output
}

# Saved guides by net; a later file replaces the guides of the nets that it holds
proc dpe_read_guides { args } {
  set guides [dict create]
  foreach file $args {
    set replaced [dict create]
    set input [open $file]
    while { [gets $input line] >= 0 } {
      set name [lindex $line 0]
      if { ![dict exists $replaced $name] } {
        dict set replaced $name 1
        dict unset guides $name
      }
      dict lappend guides $name [lrange $line 1 end]
    }
    close $input
  }
  return $guides
}

proc dpe_restore_guides { block net guides } {
  set tech [ord::get_db_tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via x1 y1 x2 y2
    set via_layer [expr {$via eq "-" ? "NULL" : [$tech findLayer $via]}]
    odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}

# Whether every pin of a net lies inside one of its saved guides on Metal1 or Metal2, as the
# antenna diodes that go beside a net's gates do
proc dpe_pins_covered { net guides } {
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2
      if { $layer in {Metal1 Metal2} && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

# Nets whose extracted parasitics reach only some of their pins, from the partially annotated
# drivers that the timer lists
proc dpe_open_nets { block } {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set nets {}
  set partial 0
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ partially unannotated drivers} $line] } {
      set partial 1
    } elseif { $partial && [regexp {^ (\S+)/(\S+)$} $line -> inst pin] } {
      set term [[$block findInst [string map {[ \\[ ] \\]} $inst]] findITerm $pin]
      if { [$term getNet] ne "NULL" } {
        lappend nets [[$term getNet] getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Violations of the detailed router's report, their nets and their boxes widened by 1 um
proc dpe_violation_nets { report } {
  set nets {}
  set boxes {}
  set count 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [string match "violation type:*" $line] } {
      incr count
    } elseif { [regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [list [expr {round(($x1 - 1) * $units)}] [expr {round(($y1 - 1) * $units)}] \
        [expr {round(($x2 + 1) * $units)}] [expr {round(($y2 + 1) * $units)}]]
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [string match net:* $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $channel
  if { $count != [llength $boxes] } {
    error "ECO: $count violations but [llength $boxes] boxes read from $report."
  }
  return [list $count [lsort -unique $nets] $boxes]
}

# A round's detailed route. Once it leaves no violation, its antenna check decides whether another
# round follows: the count goes to 5_4_eco_ROUND_antennas.txt, which the ECO's make loop reads.
proc dpe_detailed_route { round } {
  set report $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt
  # A pass whose repairs changed nothing leaves no net with guides, and the detailed router
  # stops on that (DRT-0626: the stepping's third repair pass on route-17's database); the
  # wires are then as the pass found them, and only the antenna check runs.
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if { [llength [$net getGuides]] > 0 } {
      set guided 1
      break
    }
  }
  if { $guided } {
    detailed_route -droute_end_iter $::env(DPE_ECO_ROUTE_PASSES) -output_drc $report -verbose 1
  } else {
    utl::info FLW 974 "ECO round $round: no net to route again, the detailed router is not run."
    close [open $report w]
  }
  lassign [dpe_violation_nets $report] count nets
  utl::info FLW 984 "ECO round $round: $count violations on [llength $nets] nets."
  set antennas 0
  if { $count == 0 } {
    set antennas [check_antennas]
    utl::info FLW 989 "ECO round $round: $antennas nets over the antenna rule."
  }
  set output [open $::env(REPORTS_DIR)/5_4_eco_${round}_antennas.txt w]
  puts $output $antennas
  close $output
}

# Diodes on the nets over the antenna rule, with every other cell locked, and the new diodes
# legalized; returns the nets whose pins changed
proc dpe_repair_antennas { block } {
  set before [dpe_snapshot $block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dpe_fill_diode_names $block
  repair_antennas -diode_only -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dpe_legalize $block $before
  return [dpe_touched $block $before [dpe_snapshot $block]]
}

# The cell and pin that a clock net's logical clock starts from: the first driver up the tree
# that is not a clock buffer (a clock gate's output, or a port)
proc dpe_clock_root { net } {
  while { 1 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none:[$net getName]"}]
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return "none:[$inst getName]"
    }
  }
}

# Stray clock sinks
# A register whose clock pin lies far from its leaf buffer takes the leaf's long wire: on run
# route-12 g_bank[6].u_bank/issued_tag[1] sat 257 um from its leaf buffer, whose three sinks
# were the latest of the tree (2.885 ns at slow) and set a skew of 0.704 ns against 0.7. Each
# register that lies over MIN_DISTANCE um from its leaf buffer moves to the nearest leaf net of
# the same logical clock (same gate or port, through buffers only) whose buffer lies within half
# that distance, or at least 100 um nearer, and which drives fewer than MAX_LOADS pins. An SRAM's capture leaf from
# flow/cts_post.tcl may take one too: on route-12 it was the only leaf with room within reach of
# g_bank[6].u_bank/issued_tag[1]. Returns the nets whose pins changed.
proc dpe_releaf_strays { block {min_distance 150} {max_loads 8} } {
  set units [$block getDbUnitsPerMicron]
  # Leaf nets: driven by a clock buffer, every load a register's clock pin
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      } elseif { [[$term getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$term getInst] getMaster] getName]] } {
        lappend sinks $term
      } else {
        set leaf 0
      }
    }
    if { $driver eq "" || !$leaf || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$driver getAvgXY] ok x y
    lappend leaves [list $net [dpe_clock_root $net] $x $y [llength $sinks] $sinks]
  }
  set loads [dict create]
  foreach leaf $leaves {
    dict set loads [[lindex $leaf 0] getName] [lindex $leaf 4]
  }
  set changed [dict create]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net root x y count sinks
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok sx sy
      set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($units)}]
      if { $distance <= $min_distance } {
        continue
      }
      # A leaf within half the distance, or at least 100 um nearer: on run route-20
      # u_drain0/done_valid stayed 325 um from its leaf (1.09 mm of routed wire, 164 ps of clock
      # slew at typical at sign-off), since the nearest leaf with room lay 167 um away.
      set best ""
      set best_distance [expr {max($distance / 2, $distance - 100)}]
      foreach other $leaves {
        lassign $other other_net other_root ox oy
        if { $other_root ne $root || $other_net eq $net || [dict get $loads [$other_net getName]] >= $max_loads } {
          continue
        }
        set other_distance [expr {(abs($sx - $ox) + abs($sy - $oy)) / double($units)}]
        if { $other_distance < $best_distance } {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if { $best eq "" } {
        continue
      }
      $sink disconnect
      $sink connect $best
      dict incr loads [$net getName] -1
      dict incr loads [$best getName]
      dict set changed [$net getName] 1
      dict set changed [$best getName] 1
      incr moved
      utl::info FLW 993 [format "ECO: %s moves from %s (%.0f um) to %s (%.0f um)." \
        [[$sink getInst] getName] [$net getName] $distance [$best getName] $best_distance]
    }
  }
  utl::info FLW 994 "ECO: $moved stray clock sinks on new leaves, [dict size $changed] clock nets changed."
  return $changed
}

# SRAMs closed to the global route below Metal5
# The macros' Metal4 is power stripes and obstructions with gaps of 0.26 um, yet the global
# router counts none of its Metal4 tracks as blocked over them. The detailed router then has to
# take such a wire round the macro, which a kept wire beside it can prevent: on run route-10's
# ECO trials a buffered broadcast net stayed shorted to the SRAM supplies over bank 5 through
# three rounds. The edge band, where the pins are, stays open.
proc dpe_close_srams { block } {
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($units) + 8}] [expr {[$box yMin] / double($units) + 8}] \
      [expr {[$box xMax] / double($units) - 8}] [expr {[$box yMax] / double($units) - 8}]]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# A resizer command that may meet kept loads
# The stepping's repair passes keep the base's cells from the resizer (dont-touch), and the
# resizer then stops with RSZ-3006 (or, in the hold repair, RSZ-3009) where it would put a
# buffer before a kept load, since the load's input pin changes net: on the stepping's patched
# layout the address net net13352 of banks 6 and 9, extended to the new address multiplexers,
# stopped the long-net repair. A buffer before a cell changes neither its master nor its place,
# which are what the freeze keeps, so the kept loads of that net are freed for the call, which
# runs again. A register among them keeps its clock pin where it is as long as it keeps its
# master: afterwards the freed cells are kept again, and one that the resizer gave another
# master stops the pass (FLW-0909).
proc dpe_resize { block command } {
  set freed {}
  set done 0
  for { set attempt 1 } { $attempt <= 50 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { uplevel #0 $command } result options]
    set log [utl::teeStringEnd]
    if { !$failed } {
      set done 1
      break
    }
    if { $result eq "RSZ-3006" && [regexp {Failed to insert buffer before loads for net (\S+)} $log -> name] } {
      set net [$block findNet $name]
    } elseif { $result eq "RSZ-3009" && [regexp {insert_buffer failed on drvr_pin '(\S+)/([^/\s']+)'} $log -> inst_name pin_name] } {
      set driver [$block findInst $inst_name]
      if { $driver eq "NULL" || [$driver findITerm $pin_name] eq "NULL" } {
        error "ECO: driver pin $inst_name/$pin_name of RSZ-3009 is not in the database."
      }
      set net [[$driver findITerm $pin_name] getNet]
      set name [$net getName]
    } else {
      return -options $options $result
    }
    if { $net eq "NULL" } {
      error "ECO: the net of $result is not in the database."
    }
    set count 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isInputSignal] || ![$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
        continue
      }
      $inst setDoNotTouch 0
      lappend freed $inst [[$inst getMaster] getName]
      incr count
    }
    if { $count == 0 } {
      error "ECO: [lindex $command 0] stopped on net $name ($result) with no kept load that may be freed."
    }
    utl::info FLW 908 "ECO: [lindex $command 0] stopped on net $name ($result); $count kept loads freed for a buffer before them, and the call runs again."
  }
  if { !$done } {
    error "ECO: [lindex $command 0] still stops on kept loads after 50 calls."
  }
  foreach {inst master} $freed {
    $inst setDoNotTouch 1
    if { [[$inst getMaster] getName] ne $master } {
      utl::error FLW 909 "ECO: kept cell [$inst getName] freed for a buffer before it was resized from $master to [[$inst getMaster] getName]."
    }
  }
}

# The nets with a pin over the slew or capacitance limit, from the timer's report, by name
proc dpe_electrical_nets { block {margin 0} } {
  # With a margin (percent of the limit), every pin within it of its slew or capacitance limit
  # counts. The timer's list of violators leaves out a capacitance less than 1 fF over its limit,
  # since it takes a slack within 1e-15 as zero: fanout8758 kept 300.3 fF against 300 fF through
  # the third repair pass of run huf-7, and sign-off failed it. The margin's list is read from
  # the timer's pins in order of slack; a list cut at its count must end with a slack beyond the
  # margin of the largest limit in it.
  if { $margin > 0 } {
    set count 5000
    sta::with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_count $count -digits 5]
  } else {
    sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  }
  set nets [dict create]
  set violations 0
  set section ""
  set rows 0
  set sections 0
  foreach line [concat [split $text "\n"] [list "max end"]] {
    if { [regexp {^max (slew|capacitance|end)$} $line -> kind] } {
      if { $margin > 0 && $section ne "" && $rows >= $count && $last_slack <= $largest * $margin / 100.0 } {
        error "ECO: the $section list of $count pins ends inside the margin of $margin%."
      }
      set section $kind
      set rows 0
      set largest 0
      set last_slack 0
      incr sections
      continue
    }
    if { $margin > 0 } {
      if { ![regexp {\((MET|VIOLATED)\)\s*$} $line] } {
        continue
      }
      incr rows
      if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value slack] } {
        error "ECO: unparsed line of the limit report: $line"
      }
      set largest [expr {max($largest, $limit)}]
      set last_slack $slack
      if { $value < $limit * (1.0 - $margin / 100.0) } {
        # In order of slack, not of share: a later pin can be nearer its own limit
        continue
      }
    } else {
      if { ![string match "*(VIOLATED)*" $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name] } {
        error "ECO: unparsed line of the limit report: $line"
      }
    }
    incr violations
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports $name]]
    }
    if { [llength $net] != 1 } {
      error "ECO: no net for $name of the limit report."
    }
    dict set nets [[sta::sta_to_db_net $net] getName] $net
  }
  if { $margin > 0 && $sections != 3 } {
    error "ECO: the limit report has [expr {$sections - 1}] sections, not slew and capacitance."
  }
  utl::info FLW 997 "ECO: $violations pins over the slew or capacitance limit (margin $margin%)."
  return $nets
}

# Antenna diode names without gaps
# The antenna repair names its diodes ANTENNA_N from the first free N up, and stops with a crash
# when it meets a name in use (in dbInst::getBBox, after a removed diode left a gap). The
# diodes with the highest numbers take the free names below them.
proc dpe_fill_diode_names { block } {
  set used [dict create]
  set high 0
  foreach inst [$block getInsts] {
    if { [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number] } {
      dict set used $number $inst
      set high [expr {max($high, $number)}]
    }
  }
  set low 1
  set renamed 0
  for {} { $high > $low } { incr high -1 } {
    if { ![dict exists $used $high] } {
      continue
    }
    while { $low < $high && [dict exists $used $low] } {
      incr low
    }
    if { $low >= $high } {
      break
    }
    [dict get $used $high] rename ANTENNA_$low
    dict set used $low [dict get $used $high]
    dict unset used $high
    incr renamed
  }
  if { $renamed } {
    utl::info FLW 999 "ECO: $renamed antenna diodes renamed into the gaps that removed ones left."
  }
}

# Clock arrivals of each leaf of clk on the extraction, written by flow/eco_extract.tcl for the
# pass that follows it: one line per leaf driver, its name with the earliest and the latest
# arrival of its sinks in ns, at the slow corner (the latest of the corners loaded).
proc dpe_write_leaf_arrivals { file } {
  set latest -1e9
  set earliest_all 1e9
  set leaf_arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) > 1e6 } {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest_all [expr {min($earliest_all, $arrival)}]
    set driver ""
    foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if { [$term isOutputSignal] } {
        set driver [[$term getInst] getName]
      }
    }
    if { $driver eq "" } {
      continue
    }
    if { [dict exists $leaf_arrivals $driver] } {
      lassign [dict get $leaf_arrivals $driver] earliest last
      dict set leaf_arrivals $driver [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}]]
    } else {
      dict set leaf_arrivals $driver [list $arrival $arrival]
    }
  }
  if { [dict size $leaf_arrivals] == 0 } {
    error "ECO: no clock arrival on the sinks of clk."
  }
  utl::info FLW 970 [format "ECO: sinks of clk from %.3f to %.3f ns, skew %.3f ns." \
    $earliest_all $latest [expr {$latest - $earliest_all}]]
  set output [open $file w]
  dict for {driver span} $leaf_arrivals {
    puts $output [list $driver {*}$span]
  }
  close $output
}

# Early clock leaves delayed on the extraction
# The clock tree stage delays early leaves on its placement estimate (flow/cts_post.tcl); on
# sign-off's extraction of run route-13 the skew of clk at slow still read 0.704 ns against its
# limit of 0.7 ns, from 2.183 ns (u_regs/delaybuf_59_clk) to 2.887 ns (clkbuf_leaf_173_clk_regs).
# Each leaf buffer whose earliest sink lies more than the window before the latest sink gets
# buffers ahead of it, in its own place, as at the clock tree stage, so that the skew keeps a
# margin for the routes of the pass. The arrivals are those that the pass's extraction wrote
# (dpe_write_leaf_arrivals), and the buffers go in before the parasitics are read, since the
# resizer stops on nets changed after that (EST-0104). Capture leaves are left as they are, since
# their SRAM's clock pin sits on only one of them. Returns the number of buffers put in.
proc dpe_trim_early_leaves { block file {window 0.55} } {
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set buffer_cell [[ord::get_db] findMaster sg13g2_buf_4]
  set delay_step 0.30
  set buffer_step 0.10
  set input [open $file]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  set latest -1e9
  foreach line $lines {
    if { [llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]] } {
      error "ECO: unparsed line of $file: $line"
    }
    set latest [expr {max($latest, [lindex $line 2])}]
  }
  if { [llength $lines] == 0 } {
    error "ECO: no leaf in $file."
  }
  set number 0
  while { [$block findInst eco_trim_[expr {$number + 1}]] ne "NULL" } {
    incr number
  }
  set first $number
  foreach line $lines {
    lassign $line name earliest last
    set leaf [$block findInst $name]
    if { $leaf eq "NULL" } {
      error "ECO: no leaf driver $name of $file."
    }
    if { ![string match sg13g2_buf_* [[$leaf getMaster] getName]] || [string match capture_* $name] } {
      continue
    }
    # A leaf that also feeds a clock gate or a buffer is left alone: its file entry holds only
    # its own registers, and a delay ahead of it would delay the whole subtree below as well.
    set feeds_tree 0
    foreach term [[[$leaf findITerm X] getNet] getITerms] {
      if { [$term getIoType] eq "INPUT"
           && [regexp {lgcp|^sg13g2_(buf|dlygate)} [[[$term getInst] getMaster] getName]] } {
        set feeds_tree 1
      }
    }
    if { $feeds_tree } {
      continue
    }
    # The delay is rounded up to the buffer step, so that the leaf ends inside the window, and
    # kept below the latest sink: rounded down, leaves up to one step outside the window were
    # left as they were (run route-20's first pass: sinks at 1.840 ns against 2.477 ns).
    set wanted [expr {$latest - $window - $earliest}]
    if { $wanted <= 0 } {
      continue
    }
    set steps [expr {min(int(ceil($wanted / $buffer_step)), int(($latest - $last) / $buffer_step))}]
    if { $steps < 1 } {
      continue
    }
    set count_delay [expr {int($steps * $buffer_step / $delay_step + 1e-6)}]
    set count_buffer [expr {$steps - int(round($count_delay * $delay_step / $buffer_step))}]
    set cells [concat [lrepeat $count_buffer $buffer_cell] [lrepeat $count_delay $delay_cell]]
    foreach master $cells {
      set input [$leaf findITerm A]
      set feed [$input getNet]
      lassign [$leaf getLocation] x y
      set trim_name eco_trim_[incr number]
      set trim [odb::dbInst_create $block $master $trim_name]
      $trim setLocation $x $y
      $trim setPlacementStatus PLACED
      set trim_net [odb::dbNet_create $block $trim_name]
      $trim_net setSigType CLOCK
      $input disconnect
      $input connect $trim_net
      [$trim findITerm X] connect $trim_net
      [$trim findITerm A] connect $feed
      set leaf $trim
    }
    utl::info FLW 971 [format "ECO: leaf %s (sinks from %.3f ns, latest %.3f ns) delayed by %d delay cells and %d buffers." \
      $name $earliest $latest $count_delay $count_buffer]
  }
  utl::info FLW 972 "ECO: [expr {$number - $first}] padding cells ahead of early clock leaves."
  return [expr {$number - $first}]
}

# Padding cells beside their loads
# After legalization each padding cell (name pattern given) must stand within the distance (um)
# of the cell that it drives; an error otherwise. On the clean rebuild of release 1.0 an ECO
# padding buffer stood at the end of a 529 fF net, 0.8 ns of wire from its leaf.
proc dpe_check_padding { block pattern {distance 30} } {
  set units [$block getDbUnitsPerMicron]
  set far {}
  set count 0
  foreach inst [$block getInsts] {
    if { ![string match $pattern [$inst getName]] } {
      continue
    }
    incr count
    lassign [$inst getLocation] x y
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if { [$term getIoType] ne "INPUT" } {
        continue
      }
      lassign [[$term getInst] getLocation] load_x load_y
      set gap [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($units)}]
      if { $gap > $distance } {
        lappend far [format "%s %.0f um from %s" [$inst getName] $gap [[$term getInst] getName]]
      }
    }
  }
  if { [llength $far] } {
    utl::error FLW 937 "[llength $far] padding cells over $distance um from their loads: [join [lrange $far 0 9] {; }]"
  }
  utl::info FLW 936 "$count padding cells ($pattern), each within $distance um of its loads."
}

# Clock nets whose register clock pins reach a slew of threshold (ns, the worst corner on the
# extraction), and the global-route regions along their wires that the routes of this pass keep
# off: each wire on Metal2 to Metal5 (the signal layers of flow/fastroute.tcl) bloated by half a
# global-route cell (7.2 um), so that a new wire on its layer runs at least that far from it. The
# stepping's ECO cannot repair its clock tree, which is frozen, and in run huf-7 a repeater net
# of the second repair pass ran 250 um along clknet_leaf_11_clk_regs on Metal3, 0.2 to 1.9 um
# from it, and took its register pins from 146.3 to 150.05 ps at typical, over sign-off's 150 ps.
# Returns a list of {layer x1 y1 x2 y2} in microns, for dpe_guard_regions.
proc dpe_clock_guard { block threshold {bloat 3.6} } {
  set units [$block getDbUnitsPerMicron]
  set guarded [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      error "ECO: no slew at [get_full_name $pin]."
    }
    if { $slew >= $threshold } {
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] != 1 } {
        error "ECO: no net at the clock pin [get_full_name $pin]."
      }
      set db_net [sta::sta_to_db_net $net]
      dict set guarded [$db_net getName] $db_net
    }
  }
  set regions {}
  dict for {name net} $guarded {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      error "ECO: the guarded clock net $name has no wires."
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $shape] } {
        set box [$shape cget -shape]
        set layer [$shape cget -layer]
        if { [$box isVia] || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 5 } {
          continue
        }
        lappend regions [list [$layer getName] \
          [expr {max(0.0, [$box xMin] / double($units) - $bloat)}] \
          [expr {max(0.0, [$box yMin] / double($units) - $bloat)}] \
          [expr {[$box xMax] / double($units) + $bloat}] \
          [expr {[$box yMax] / double($units) + $bloat}]]
      }
    }
  }
  utl::info FLW 975 "ECO: [dict size $guarded] clock nets at or over [format %.3f $threshold] ns at a register, [llength $regions] wire regions closed to new routes: [dict keys $guarded]"
  return $regions
}

# The regions of dpe_clock_guard closed to the global route
proc dpe_guard_regions { regions } {
  foreach region $regions {
    lassign $region layer x1 y1 x2 y2
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 1.0
  }
}

# Pass gate of the ECO, on the extraction of a pass's result (flow/eco_extract.tcl)
# Writes the insertion delay (latest sink), earliest sink and skew of clk at slow and the count
# of pins within 1% of a slew or capacitance limit to the file given. The make recipe stops (an
# error here) where:
# - DPE_ECO_GATE_INPUT names the file of the pass's input and this result's insertion delay or
#   skew is over the clock budget and worse than that input's by more than 5 ps: a pass may not
#   spend a budget that the tree no longer has (the fourth pass of the clean rebuild of release
#   1.0 took the skew from 0.852 to 1.373 ns at slow and the flow went on);
# - DPE_ECO_GATE_FINAL is 1 (the last pass's result) and the insertion delay or skew is over the
#   budget, or any pin lies within 1% of its slew or capacitance limit.
# The budget is the specification's (Clock tree): 2.7 ns of insertion delay and 0.60 ns of skew
# at slow on the final extraction.
proc dpe_eco_gate { file } {
  set latest -1e9
  set earliest 1e9
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) > 1e6 } {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  if { $latest < 0 } {
    error "ECO gate: no clock arrival on the sinks of clk."
  }
  set skew [expr {$latest - $earliest}]
  set near [dict size [dpe_electrical_nets [ord::get_db_block] 1]]
  set output [open $file w]
  puts $output [format "insertion %.3f earliest %.3f skew %.3f near_limit_nets %d" $latest $earliest $skew $near]
  close $output
  utl::info FLW 939 [format "ECO gate: insertion %.3f ns, skew %.3f ns at slow, %d nets within 1%% of a limit." \
    $latest $skew $near]
  set failures [dpe_eco_gate_judge $latest $skew $near \
    [expr {[info exists ::env(DPE_ECO_GATE_INPUT)] ? $::env(DPE_ECO_GATE_INPUT) : ""}] \
    [expr {[info exists ::env(DPE_ECO_GATE_FINAL)] && $::env(DPE_ECO_GATE_FINAL) eq "1"}]]
  if { [llength $failures] } {
    utl::error FLW 938 "ECO gate: [join $failures {; }]."
  }
}

# The gate's verdict on a result's insertion delay, skew and count of nets near a limit (see
# dpe_eco_gate): the list of failures, empty where the result passes. input_file is the clock
# file of the pass's input, or empty; final is 1 for the last pass's result. Plain Tcl, so that
# tests/cases/eco_gate.tcl can try it on bad inputs.
proc dpe_eco_gate_judge { latest skew near input_file final } {
  set max_insertion 2.7
  set max_skew 0.60
  set failures {}
  if { $input_file ne "" } {
    set input [open $input_file]
    set text [string trim [read $input]]
    close $input
    if { ![regexp {^insertion ([0-9.]+) earliest ([0-9.]+) skew ([0-9.]+) near_limit_nets ([0-9]+)$} $text -> in_latest in_earliest in_skew in_near] } {
      error "ECO gate: unparsed file $input_file: $text"
    }
    if { $latest > $max_insertion && $latest > $in_latest + 0.005 } {
      lappend failures [format "insertion delay %.3f ns over %.1f ns and worse than the input's %.3f ns" $latest $max_insertion $in_latest]
    }
    if { $skew > $max_skew && $skew > $in_skew + 0.005 } {
      lappend failures [format "skew %.3f ns over %.2f ns and worse than the input's %.3f ns" $skew $max_skew $in_skew]
    }
  }
  if { $final } {
    if { $latest > $max_insertion } {
      lappend failures [format "insertion delay %.3f ns over %.1f ns" $latest $max_insertion]
    }
    if { $skew > $max_skew } {
      lappend failures [format "skew %.3f ns over %.2f ns" $skew $max_skew]
    }
    if { $near > 0 } {
      lappend failures "$near nets with a pin within 1% of a slew or capacitance limit"
    }
  }
  return $failures
}

# Clock tree completion and timing repair
set block [ord::get_db_block]

# Registers that capture an SRAM's read data, directly or through buffers
proc capture_registers { sram } {
  set registers {}
  set pending [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
  while { [llength $pending] } {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [get_property $cell is_buffer] } {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif { [get_property $load lib_pin_name] eq "D" } {
        lappend registers [sta::sta_to_db_inst $cell]
      }
    }
  }
  return [dpe_by_name $registers]
}

# Database objects in the order of their names, once each. A list of object handles sorted as
# strings is in the order of their memory addresses, which differs from one run and one machine
# to the next: on a clean rebuild of release 1.0 the capture branches took other attachment nets
# from this stage on, and the tree's latest sink moved from 2.84 to 3.20 ns.
proc dpe_by_name { objects } {
  set keyed [lsort -unique -index 0 [lmap object $objects { list [$object getName] $object }]]
  return [lmap item $keyed { lindex $item 1 }]
}

proc driver_of { net } {
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "OUTPUT" } {
      return $pin
    }
  }
  return ""
}

# Clock arrivals on global-route parasitics
# Clock wires that cross a bank row detour through a vertical channel, which the placement
# estimate does not see: on the tree of run route-6, sinks arrived 0.67 ns later at the global
# route than the estimate said, and the skew was 1.64 ns against 0.64 ns. The tree is therefore
# balanced on a global route of the whole design, which each edit below reroutes incrementally.
set ::dpe_clock_grt_open 0
proc clock_route_open { } {
  if { !$::dpe_clock_grt_open } {
    global_route -start_incremental
    set ::dpe_clock_grt_open 1
  }
}
proc clock_estimate { } {
  if { $::dpe_clock_grt_open } {
    global_route -end_incremental -allow_congestion -congestion_iterations 3
    set ::dpe_clock_grt_open 0
  }
  estimate_parasitics -global_routing
}

# A clock buffer at the centroid of its loads, on a net of its own name
proc place_buffer { name master pins } {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  return [$inst findITerm A]
}

# Items split in order into the fewest groups within the limit, of nearly equal size
proc balanced_groups { items limit } {
  set count [expr {([llength $items] + $limit - 1) / $limit}]
  set groups {}
  set start 0
  for { set i 0 } { $i < $count } { incr i } {
    set end [expr {([llength $items] * ($i + 1)) / $count}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# Clock nets over the fanout limit
# Where a gated branch spans too small a region for a level of the tree, the tree builder hangs
# every cluster on the branch's first buffer (16 loads under some gates). That buffer is split
# into parallel copies in its place, fed by the same net and each driving at most eight loads in
# order along x, so the depth of the branch stays the same.
set fanout_limit 8
foreach net [$block getNets] {
  set driver [driver_of $net]
  if { $driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] } {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      lassign [$pin getAvgXY] found x y
      lappend loads [list $pin $x]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [$inst getMaster]
  set input [[$inst findITerm A] getNet]
  set location [$inst getLocation]
  set ordered {}
  foreach item [lsort -integer -index 1 $loads] {
    lappend ordered [lindex $item 0]
    [lindex $item 0] disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set number 0
  foreach group [balanced_groups $ordered $fanout_limit] {
    set copy [place_buffer ${name}_[incr number] $master $group]
    $copy connect $input
    [$copy getInst] setLocation {*}$location
  }
  utl::info FLW 955 "$name split into $number buffers for [llength $ordered] loads."
}

# Pins split into groups of at most the limit by halving each set across its longer side
# The cut goes into the widest gap that keeps the number of groups, or that costs one more
# group where that gap is more than twice as wide, so a group never straddles two clusters of
# registers far apart.
proc compact_groups { items limit } {
  set count [llength $items]
  if { $count <= $limit } {
    return [list [lmap item $items { lindex $item 0 }]]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set best_split 0
  set best_gap -1
  set extra_split 0
  set extra_gap -1
  for { set split 1 } { $split < $count } { incr split } {
    set needed [expr {($split + $limit - 1) / $limit + ($count - $split + $limit - 1) / $limit}]
    set gap [expr {[lindex $sorted $split $axis] - [lindex $sorted [expr {$split - 1}] $axis]}]
    if { $needed == $groups && $gap > $best_gap } {
      set best_split $split
      set best_gap $gap
    } elseif { $needed == $groups + 1 && $gap > $extra_gap } {
      set extra_split $split
      set extra_gap $gap
    }
  }
  if { $extra_gap > 2 * $best_gap } {
    set best_split $extra_split
  }
  return [concat [compact_groups [lrange $sorted 0 [expr {$best_split - 1}]] $limit] \
    [compact_groups [lrange $sorted $best_split end] $limit]]
}

proc pin_item { pin } {
  lassign [$pin getAvgXY] found x y
  return [list $pin $x $y]
}

# Gated branches
# Below a clock gate the tree builder splits the sinks' region across x and y in turn, so in a
# band 1.7 mm long and 80 um high half of its levels split nothing, and sinks overflow onto
# leaves up to 1.4 mm away. Such a branch is built again with the same depth from compact
# groups of at most eight sinks, its root beside the gate. Its dummy loads go with it.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set far_sink [expr {250 * [$block getDbUnitsPerMicron]}]
set gated_nets {}
foreach net [$block getNets] {
  set gate [driver_of $net]
  if { $gate ne "" && [string match *lgcp* [[[$gate getInst] getMaster] getName]] } {
    lappend gated_nets $net
  }
}
set index 0
foreach net $gated_nets {
  set gate [driver_of $net]
  set buffers {}
  set sinks {}
  set depth 0
  set far 0
  set pending [list $net 0]
  while { [llength $pending] } {
    lassign $pending branch level
    set pending [lrange $pending 2 end]
    lassign [[driver_of $branch] getAvgXY] found driver_x driver_y
    foreach pin [$branch getITerms] {
      if { [$pin getIoType] ne "INPUT" } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      set output [[$inst getFirstOutput] getNet]
      if { [string match sg13g2_buf_* $master] && $output ne "NULL" } {
        lappend buffers $inst
        lappend pending $output [expr {$level + 1}]
        continue
      }
      if { [regexp {^sg13g2_(buf|inv)_} $master] && $output eq "NULL" } {
        lappend buffers $inst
        continue
      }
      lassign [$pin getAvgXY] found x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $far_sink } {
        set far 1
      }
      lappend sinks [list $pin $x $y]
      set depth [expr {max($depth, $level)}]
    }
  }
  if { !$far || $depth < 1 } {
    continue
  }

  foreach item $sinks {
    [lindex $item 0] disconnect
  }
  foreach inst $buffers {
    set output [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if { $output ne "NULL" } {
      odb::dbNet_destroy $output
    }
  }
  set nodes $sinks
  set level 0
  set number 0
  while { $level < $depth || [llength $nodes] > 1 } {
    set inputs {}
    foreach group [compact_groups $nodes $fanout_limit] {
      lappend inputs [pin_item [place_buffer gated_${index}_[incr number] $buffer $group]]
    }
    set nodes $inputs
    incr level
  }
  set root [lindex $nodes 0 0]
  $root connect $net
  [$root getInst] setLocation {*}[[$gate getInst] getLocation]
  utl::info FLW 956 "[$net getName]: [llength $sinks] sinks rebuilt on $number buffers,\
    $level deep, in place of [llength $buffers]."
  incr index
}

# Capture branches
# The tree builder spreads an SRAM's capture registers over leaves of several branches, whose
# arrivals differ by up to 0.35 ns where a branch buffer was pushed off a macro. Each SRAM clock
# and its capture registers get a branch of their own instead, three buffers deep like the
# branch that it replaces: a root beside the old branch's second buffer, one or two buffers in
# the middle, and leaves of at most eight sinks filled in order along the pin edge. With 64
# registers and A_CLK, no single buffer above the leaves can drive them all within the fanout
# limit of 8.
set index 0
foreach name $::dpe_sram_clocks {
  set sram [$block findInst $name]
  set sinks {}
  set leaves {}
  foreach register [capture_registers $name] {
    set clock [$register findITerm CLK]
    dict incr leaves [[$clock getNet] getName]
    lappend sinks $clock
  }
  set old_nets {}
  foreach pin $sinks {
    lappend old_nets [[$pin getNet] getName]
  }
  lappend sinks [$sram findITerm A_CLK]

  # The leaf that holds most of the registers, the first by name among equals
  set net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [lsort -stride 2 -index 0 $leaves]] 0]]
  for { set level 0 } { $level < 3 } { incr level } {
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
  set attachment $net

  set positions {}
  foreach pin $sinks {
    lassign [$pin getAvgXY] found x y
    lappend positions [list $pin $x $y [[$pin getInst] getName]]
  }
  set along [expr {[[$sram getBBox] getDX] > [[$sram getBBox] getDY] ? 1 : 2}]
  set ordered {}
  foreach item [lsort -integer -index $along [lsort -index 3 $positions]] {
    lappend ordered [lindex $item 0]
  }
  foreach pin $ordered {
    if { [$pin getNet] ne "NULL" } {
      $pin disconnect
    }
  }

  set leaf_inputs {}
  set number 0
  foreach group [balanced_groups $ordered $fanout_limit] {
    lappend leaf_inputs [place_buffer capture_leaf_${index}_[incr number] $buffer $group]
  }
  set middle_inputs {}
  set number 0
  foreach group [balanced_groups $leaf_inputs $fanout_limit] {
    lappend middle_inputs [place_buffer capture_middle_${index}_[incr number] $buffer $group]
  }
  set root [place_buffer capture_root_$index $buffer $middle_inputs]
  $root connect $attachment
  utl::info FLW 952 "$name: [expr {[llength $sinks] - 1}] capture registers and A_CLK on\
    [llength $leaf_inputs] leaves under capture_root_$index, from [$attachment getName]."

  # Tree buffers left without loads
  set pending [lsort -unique $old_nets]
  while { [llength $pending] } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
      continue
    }
    set inst [[driver_of $net] getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set input [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if { $input ni $pending } {
      lappend pending $input
    }
  }
  incr index
}

detailed_placement

# Global route for the clock arrivals, with the layers and wire rules of the routing stage
source [file join $::env(DPE_FLOW) fastroute.tcl]
# Layer parasitics fitted to sign-off's extraction (flow/rc.tcl)
source [file join $::env(DPE_FLOW) rc.tcl]
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
global_route -allow_congestion -congestion_iterations 3

# Round trips
# The tree builder places a buffer where its estimate of wire length is least, which can be
# beyond a bank row from its driver and from some of its loads: delaybuf_38 stood north of bank
# 7, fed from the middle band and feeding a branch back there, so both wires went round the
# macro through a channel (0.79 ns at the fast corner, run route-6). Such a buffer moves to the
# centroid of its driver and of its loads on the driver's side, so that only the wires to the
# far loads cross the row. Bands are counted by bank rows whose middle lies below a point.
set ::dpe_bank_rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [string match *g_bank* [$inst getName]] } {
    set box [$inst getBBox]
    lappend ::dpe_bank_rows [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set ::dpe_bank_rows [lsort -integer -unique $::dpe_bank_rows]
proc band_of { pin } {
  lassign [$pin getAvgXY] found x y
  set band 0
  foreach middle $::dpe_bank_rows {
    if { $middle < $y } {
      incr band
    }
  }
  return $band
}
clock_route_open
set returned 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK" } {
    continue
  }
  set driver [driver_of $input]
  if { $driver eq "" } {
    continue
  }
  set home [band_of $driver]
  if { [band_of [$inst findITerm X]] == $home } {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set count 1
  foreach pin [$output getITerms] {
    if { [$pin getIoType] eq "INPUT" && [band_of $pin] == $home } {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      incr count
    }
  }
  if { $count == 1 } {
    continue
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr returned
  utl::info FLW 960 "[$inst getName] moved back to its driver's side of the bank row."
}
utl::info FLW 961 "$returned clock buffers moved out of round trips across bank rows."
detailed_placement

# Long wires on late paths
# Where the H-tree crosses a bank row, a branch buffer sits at the far end of a wire of up to
# 0.8 mm and its registers arrive last. On the path to each register within 0.1 ns of the
# latest, through clock gates, the buffer with the longest input wire (over 300 um) is moved
# halfway from its driver to its loads' centroid, which splits the wire's delay.
clock_estimate
set latest 0.0
set sink_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { abs($arrival) < 1e6 } {
    lappend sink_arrivals [list [sta::sta_to_db_pin $pin] $arrival]
    set latest [expr {max($latest, $arrival)}]
  }
}
set long_wire [expr {300 * [$block getDbUnitsPerMicron]}]
set moved {}
foreach item $sink_arrivals {
  lassign $item pin arrival
  if { $arrival < $latest - 0.1 } {
    continue
  }
  set net [$pin getNet]
  set longest 0
  set target ""
  for { set level 0 } { $level < 6 } { incr level } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if { ![string match sg13g2_buf_* $master] } {
      break
    }
    set input [[$inst findITerm A] getNet]
    set feed [driver_of $input]
    if { $feed eq "" } {
      break
    }
    lassign [$feed getAvgXY] found feed_x feed_y
    lassign [[$inst findITerm A] getAvgXY] found x y
    set length [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
    if { $length > $longest } {
      set longest $length
      set target $inst
    }
    set net $input
  }
  if { $longest > $long_wire && $target ni $moved } {
    lappend moved $target
  }
}
clock_route_open
foreach inst $moved {
  lassign [[driver_of [[$inst findITerm A] getNet]] getAvgXY] found feed_x feed_y
  set load_x 0
  set load_y 0
  set loads 0
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      lassign [$pin getAvgXY] found x y
      incr load_x $x
      incr load_y $y
      incr loads
    }
  }
  $inst setLocation [expr {($feed_x + $load_x / $loads) / 2}] [expr {($feed_y + $load_y / $loads) / 2}]
  utl::info FLW 958 "[$inst getName] moved to the middle of its input wire."
}
detailed_placement

# Clock sink arrivals and subtrees, for the steps below
proc clock_sink_arrivals { } {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { abs($arrival) < 1e6 } {
      dict set arrivals [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $arrivals
}

proc subtree_sinks { inst } {
  set sinks {}
  set pending [list [[$inst findITerm X] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach pin [$net getITerms] {
      if { [$pin getIoType] ne "INPUT" } {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend pending [[$load findITerm X] getNet]
      } elseif { [string match *lgcp* $master] } {
        lappend pending [[$load findITerm GCLK] getNet]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# The tree builder's padding
# The tree builder pads its branches with chains of sg13g2_buf_16 (delaybuf_*) against its own
# estimate of the slowest branch, before the gated and capture branches are rebuilt here, and
# its estimate does not see the global route: on a rebuild of release 1.0 the latest sink of
# the tree sat behind five of them (0.5 ns). Every such buffer that drives a single load is taken
# out; the early branches are padded again below, on global-route parasitics, with delay cells.
clock_route_open
set padding_removed 0
foreach inst [dpe_by_name [$block getInsts]] {
  if { ![string match *delaybuf_* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if { $input eq "NULL" || $output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]] } {
    continue
  }
  foreach pin [$output getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr padding_removed
}
# The tree builder's dummy loads (clkload*, cells with nothing on their output) balance
# its own estimate of a net's load; on the workload run of a rebuild of release 1.0, 56 of them
# took 0.96 mW. They go too, and the padding below balances on the global route.
set dummies_removed 0
foreach inst [dpe_by_name [$block getInsts]] {
  if { ![string match *clkload* [$inst getName]] } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    odb::dbInst_destroy $inst
    incr dummies_removed
  }
}
utl::info FLW 947 "$dummies_removed dummy loads of the tree builder removed."
clock_estimate
set values [dict values [clock_sink_arrivals]]
utl::info FLW 959 [format "%d padding buffers of the tree builder removed, latest sink at %.3f ns, earliest at %.3f ns." \
  $padding_removed [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
detailed_placement


# Sinks on branch nets
# The tree builder can hang a register on a branch net beside the leaf buffers that the net
# feeds. Such a register sees the whole branch wire: u_die_queue/u_die_req_skid/spare_valid sat
# 0.30 pF of wire away from its branch buffer, across a bank row, and its clock slew at the
# typical corner was 200 ps against sign-off's 150 ps (run route-10). Each such sink moves to
# the nearest leaf under the same clock gate that has room for it.
proc clock_gate_of { net } {
  for { set level 0 } { $level < 32 } { incr level } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_clock_buffer { pin } {
  set master [[$pin getInst] getMaster]
  return [expr {[string match sg13g2_buf_* [$master getName]] && [$pin getIoType] eq "INPUT"}]
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [driver_of $net]
  if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads [lmap pin [$net getITerms] { if { [$pin getIoType] eq "INPUT" } { set pin } else { continue } }]
  if { [llength [lmap pin $loads { if { [is_clock_buffer $pin] } { set pin } else { continue } }]] } {
    continue
  }
  if { [string match capture_* [[$driver getInst] getName]] } {
    continue
  }
  lappend leaves [list $net $driver [llength $loads] [clock_gate_of $net]]
}
set moved_sinks 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  set master [[$term getInst] getMaster]
  if { [$master isBlock] || [string match *lgcp* [$master getName]] } {
    continue
  }
  set net [$term getNet]
  set driver [driver_of $net]
  if { $driver eq "" || [string match capture_* [[$driver getInst] getName]] } {
    continue
  }
  set loads [lmap load [$net getITerms] { if { [is_clock_buffer $load] } { set load } else { continue } }]
  if { ![llength $loads] } {
    continue
  }
  set gate [clock_gate_of $net]
  lassign [$term getAvgXY] found x y

  # The leaves below the branch first, so that the register keeps its subtree
  set below {}
  set pending [lmap load $loads { [[$load getInst] findITerm X] getNet }]
  while { [llength $pending] } {
    set next [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $next eq "NULL" } {
      continue
    }
    lappend below $next
    foreach load [$next getITerms] {
      if { [is_clock_buffer $load] } {
        lappend pending [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  set best -1
  foreach scope {below all} {
    set best_distance 1e12
    set index 0
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_driver count leaf_gate
      if { $count < 8 && $leaf_gate eq $gate && ($scope eq "all" || $leaf_net in $below) } {
        lassign [$leaf_driver getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if { $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if { $best >= 0 } {
      break
    }
  }
  if { $best < 0 } {
    utl::warn FLW 963 "No leaf with room for [[$term getInst] getName] on branch net [$net getName]."
    continue
  }
  clock_route_open
  lassign [lindex $leaves $best] leaf_net leaf_driver count leaf_gate
  $term disconnect
  $term connect $leaf_net
  lset leaves $best 2 [expr {$count + 1}]
  incr moved_sinks
  utl::info FLW 964 [format "%s moved from branch net %s to leaf net %s, %.0f um away." \
    [[$term getInst] getName] [$net getName] [$leaf_net getName] [expr {$best_distance / 1000.0}]]
}
utl::info FLW 965 "$moved_sinks sinks moved from branch nets onto leaves."

# Buffer sizes by load
# The tree builder and the rebuilt branches use sg13g2_buf_16 throughout: 2,034 of them on a
# rebuild of release 1.0, whose input pins alone (17 fF each) switch 35 pF every cycle. The
# leaves now take the smaller sg13g2_buf_4 or sg13g2_buf_8 where every load still sees a slew
# within the target at slow on global-route parasitics and the latest load's arrival grows by
# at most the delay allowance. The levels above keep their size: sized by slew alone, they took
# the latest sink from 2.82 to 5.66 ns, since a smaller buffer on a long branch wire meets the
# slew target and not the delay; with the level above the leaves sized too, the latest sink
# moved from 2.47 to 2.70 ns. Capture branches, whose leaves run along 800 um of an SRAM's pin
# edge, keep theirs. On the rebuild's tree, sizing the leaves cut the clock group's power at
# typical (OpenSTA's default activity) from 33.5 to 23.9 mW (run cts-trial-2).
set clock_slew_target 0.100
set clock_delay_allowance 0.030
set clock_sized_levels 0
proc clock_buffer_height { inst heights } {
  set height 0
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [$pin getIoType] ne "INPUT" } {
      continue
    }
    set load [$pin getInst]
    if { [dict exists $heights [$load getName]] } {
      set height [expr {max($height, [dict get $heights [$load getName]] + 1)}]
    }
  }
  return $height
}
proc clock_load_pins { inst } {
  set pins {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [$pin getIoType] eq "INPUT" } {
      set sta_pin [get_pins -quiet [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      if { $sta_pin ne "" } {
        lappend pins $sta_pin
      }
    }
  }
  return $pins
}
proc clock_load_worst { inst property } {
  set worst 0.0
  foreach pin [clock_load_pins $inst] {
    set worst [expr {max($worst, [get_property $pin $property])}]
  }
  return $worst
}
proc size_clock_buffers { target allowance levels } {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    lappend buffers $inst
  }
  # Heights: 0 for a buffer that drives no clock buffer, one more than its highest load else
  set heights [dict create]
  foreach inst $buffers {
    dict set heights [$inst getName] 0
  }
  for { set pass 0 } { $pass < 40 } { incr pass } {
    set changed 0
    foreach inst $buffers {
      set height [clock_buffer_height $inst $heights]
      if { $height != [dict get $heights [$inst getName]] } {
        dict set heights [$inst getName] $height
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
  }
  set order [lsort -integer -index 1 [lsort -index 2 \
    [lmap inst $buffers { list $inst [dict get $heights [$inst getName]] [$inst getName] }]]]
  set counts [dict create]
  foreach item $order {
    lassign $item inst height
    set original [[$inst getMaster] getName]
    if { $height > $levels || [string match capture_* [$inst getName]] } {
      continue
    }
    set arrival [clock_load_worst $inst arrival_max_rise]
    set chosen $original
    foreach size {sg13g2_buf_4 sg13g2_buf_8} {
      if { $size eq $original } {
        break
      }
      $inst swapMaster [[ord::get_db] findMaster $size]
      if { [clock_load_worst $inst slew_max] <= $target
           && [clock_load_worst $inst arrival_max_rise] - $arrival <= $allowance } {
        set chosen $size
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    dict incr counts "level $height $chosen"
  }
  utl::info FLW 944 "Clock buffers sized by load (slew at most $target ns at slow, $allowance ns more delay): $counts."
}
clock_estimate
size_clock_buffers $clock_slew_target $clock_delay_allowance $clock_sized_levels
detailed_placement

# Padding
# Early branches are delayed where they leave the tree, not leaf by leaf: from the root down,
# each clock buffer, delay cell or clock gate whose sinks all lie early enough and late enough
# gets delay cells ahead of its input, so that its earliest sink comes within the window of the
# latest sink of the tree and its latest sink no later than that; a node whose sinks spread
# wider than that passes the question to its children. The latest branches get nothing, so the
# padding never adds insertion delay. A capture branch is padded as a whole, ahead of its root,
# so that an SRAM clock keeps its place among its capture registers. The padding is
# sg13g2_dlygate4sd1_1 (about 0.3 ns at slow, 1.5 fF of input) for whole steps of 0.3 ns and
# sg13g2_buf_4 (about 0.1 ns) for the rest, not sg13g2_buf_16 (0.1 ns for 17 fF of input and
# its own switching): on a rebuild of release 1.0, 1,585 such buffers took 17.7 mW. Each goes
# in its node's own place. The window leaves 0.05 ns of the skew budget (0.60 ns) for the
# difference between these parasitics and sign-off's extraction.
set window 0.55
set delay_step 0.30
set buffer_step 0.10
proc pad_clock_input { inst count_delay count_buffer number_name } {
  upvar $number_name number
  set block [ord::get_db_block]
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
  set buffer_cell [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [$inst getLocation] x y
  set cells [concat [lrepeat $count_buffer $buffer_cell] [lrepeat $count_delay $delay_cell]]
  foreach master $cells {
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    set feed [$input getNet]
    set name trim_[incr number]
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block $name]
    $pad_net setSigType CLOCK
    $input disconnect
    $input connect $pad_net
    [$pad findITerm X] connect $pad_net
    [$pad findITerm A] connect $feed
    set inst $pad
  }
}
# Tree nodes driven by a net: buffers, delay cells and clock gates
proc clock_nodes_on { net } {
  set nodes {}
  foreach pin [$net getITerms] {
    if { [$pin getIoType] ne "INPUT" } {
      continue
    }
    set load [$pin getInst]
    if { [regexp {^sg13g2_(buf|dlygate)|lgcp} [[$load getMaster] getName]] } {
      lappend nodes $load
    }
  }
  return [dpe_by_name $nodes]
}
proc clock_node_output { inst } {
  set output [$inst findITerm X]
  if { $output eq "NULL" } {
    set output [$inst findITerm GCLK]
  }
  return [$output getNet]
}
# Earliest and latest arrival of each node's sinks, into the array named
proc clock_node_spans { inst arrivals spans_name } {
  upvar $spans_name spans
  set low 1e9
  set high -1e9
  set net [clock_node_output $inst]
  if { $net ne "NULL" } {
    foreach pin [$net getITerms] {
      if { [$pin getIoType] eq "INPUT" && [dict exists $arrivals $pin] } {
        set arrival [dict get $arrivals $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    foreach node [clock_nodes_on $net] {
      lassign [clock_node_spans $node $arrivals spans] node_low node_high
      set low [expr {min($low, $node_low)}]
      set high [expr {max($high, $node_high)}]
    }
  }
  set spans([$inst getName]) [list $low $high]
  return [list $low $high]
}
proc pad_clock_node { inst spans_name arrivals_name latest window delay_step buffer_step number_name counts_name } {
  upvar $spans_name spans $arrivals_name arrivals $number_name number $counts_name counts
  lassign $spans([$inst getName]) low high
  if { $low > 1e8 } {
    return
  }
  set needed [expr {$latest - $window - $low}]
  if { $needed < $buffer_step / 2 } {
    return
  }
  set room [expr {$latest - $high - 0.06}]
  set net [clock_node_output $inst]
  set children [expr {$net eq "NULL" ? {} : [clock_nodes_on $net]}]
  if { $room >= $needed || ![llength $children] || [string match capture_root_* [$inst getName]] } {
    set delay [expr {min(ceil($needed / $buffer_step - 1e-6) * $buffer_step, floor($room / $buffer_step + 1e-6) * $buffer_step)}]
    if { $delay < $buffer_step / 2 } {
      return
    }
    set count_delay [expr {int($delay / $delay_step + 1e-6)}]
    set count_buffer [expr {int(($delay - $count_delay * $delay_step) / $buffer_step + 0.5)}]
    pad_clock_input $inst $count_delay $count_buffer number
    dict incr counts delay $count_delay
    dict incr counts buffer $count_buffer
    dict incr counts nodes
    return
  }
  foreach child $children {
    pad_clock_node $child spans arrivals $latest $window $delay_step $buffer_step number counts
  }
  # Registers on this node's own net beside its children: the early ones move behind a chain of
  # their own, ending in a sg13g2_buf_4 that drives them, placed among them
  set early {}
  set early_high -1e9
  set early_low 1e9
  foreach pin [$net getITerms] {
    if { [$pin getIoType] eq "INPUT" && [dict exists $arrivals $pin]
         && [dict get $arrivals $pin] < $latest - $window } {
      lappend early $pin
      set early_low [expr {min($early_low, [dict get $arrivals $pin])}]
      set early_high [expr {max($early_high, [dict get $arrivals $pin])}]
    }
  }
  if { ![llength $early] } {
    return
  }
  set needed [expr {$latest - $window - $early_low}]
  set room [expr {$latest - $early_high - 0.06}]
  set delay [expr {min(ceil($needed / $buffer_step - 1e-6) * $buffer_step, floor($room / $buffer_step + 1e-6) * $buffer_step)}]
  if { $delay < $buffer_step / 2 } {
    return
  }
  foreach pin $early {
    $pin disconnect
  }
  set driver [place_buffer trim_[incr number] [[ord::get_db] findMaster sg13g2_buf_4] $early]
  $driver connect $net
  set delay [expr {$delay - $buffer_step}]
  set count_delay [expr {int($delay / $delay_step + 1e-6)}]
  set count_buffer [expr {int(($delay - $count_delay * $delay_step) / $buffer_step + 0.5)}]
  pad_clock_input [$driver getInst] $count_delay $count_buffer number
  dict incr counts delay $count_delay
  dict incr counts buffer [expr {$count_buffer + 1}]
  dict incr counts nodes
  utl::info FLW 946 "[llength $early] early registers on [$net getName] moved behind their own padding."
}
# The padding's delays are estimates, so it runs again on the new arrivals, up to three rounds,
# until no branch is padded: on run cts-trial-2's third tree one round left six registers
# 0.07 ns short of the window.
set number 0
set root_net [[$block findBTerm clk] getNet]
for { set round 1 } { $round <= 3 } { incr round } {
  clock_estimate
  set arrivals [clock_sink_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  array unset spans
  array set spans {}
  set roots [clock_nodes_on $root_net]
  foreach node $roots {
    clock_node_spans $node $arrivals spans
  }
  set counts [dict create delay 0 buffer 0 nodes 0]
  clock_route_open
  foreach node $roots {
    pad_clock_node $node spans arrivals $latest $window $delay_step $buffer_step number counts
  }
  utl::info FLW 957 [format "Padding round %d: %d early branches padded by %d delay cells and %d buffers, latest sink at %.3f ns." \
    $round [dict get $counts nodes] [dict get $counts delay] [dict get $counts buffer] $latest]
  detailed_placement
  if { [dict get $counts nodes] == 0 } {
    break
  }
}
clock_estimate
set arrivals [clock_sink_arrivals]
set values [dict values $arrivals]
utl::info FLW 962 [format "Clock sinks on global-route parasitics: latest %.3f ns, earliest %.3f ns." \
  [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
set padding [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|dlygate)} $master] && [[$inst findITerm X] getNet] ne "NULL"
       && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK" } {
    dict incr padding [expr {[regexp {trim_|delaybuf_} [$inst getName]] ? "padding" : "tree"} ]_$master
  }
}
utl::info FLW 945 "Clock cells: $padding."

# Constraints with the built tree
# The port budgets count from the tree's mean arrival, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(DPE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing is repaired on placement parasitics, as the flow does at this stage: with global-route
# parasitics and incremental rerouting the resizer stopped (EST-0104). The routing stage repairs
# again on its own global route.
estimate_parasitics -placement
repair_timing_helper

# Buffer chains
# As after placement, single-fanout rebuffer chains are removed and their paths repaired by
# sizing, swapping and cloning only.
set chain {}
foreach inst [$block getInsts] {
  if { ![string match *rebuffer* [$inst getName]] } {
    continue
  }
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [$pin getInst]
    }
  }
  if { [llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]] } {
    lappend chain [$inst getName] [[lindex $loads 0] getName]
  }
}
set chain [lsort -unique $chain]
utl::info FLW 953 "[llength $chain] buffers in rebuffer chains."
if { [llength $chain] } {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  repair_timing -setup -sequence unbuffer,sizeup,swap,clone -repair_tns $::env(TNS_END_PERCENT) -verbose
  repair_timing_helper -hold
}

detailed_placement
estimate_parasitics -placement
global_connect

foreach corner $::env(CORNERS) {
  set scene [get_scenes $corner]
  utl::info FLW 954 [format "%s setup: WNS %.3f ns, TNS %.2f ns; hold: WNS %.3f ns, TNS %.2f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

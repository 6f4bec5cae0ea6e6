# Hit-under-fill patch on the routed base netlist, sourced by route_eco.tcl
set ::huf_added 0
set ::huf_renamed 0
set ::huf_spares 0
set ::huf_tied 0
set ::huf_removed 0
set ::huf_used {}
set ::huf_functions {}

proc huf_find { name } {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

proc huf_inst { name } {
  set inst [huf_find $name]
  if { $inst eq "NULL" } {
    error "hit-under-fill patch: no instance $name"
  }
  return $inst
}

proc huf_net { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net eq "NULL" } {
    error "hit-under-fill patch: no net $name"
  }
  return $net
}

proc huf_new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] [string map {[ \\[ ] \\]} $name]]
}

proc huf_plain { name } {
  return [string map {\\ ""} $name]
}

# Liberty function of an output pin as a Tcl expression over the pin values in ::huf_pins,
# empty for a sequential or physical cell
proc huf_function { master pin } {
  set key $master/$pin
  if { ![dict exists $::huf_functions $key] } {
    set function ""
    set port [lindex [get_lib_pins -quiet $key] 0]
    if { $port ne "" } {
      set function [$port function]
    }
    if { [string match *IQ* $function] } {
      set function ""
    }
    if { $function ne "" } {
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$::huf_pins(&)} function
      set function [string map {* && + ||} $function]
    }
    dict set ::huf_functions $key $function
  }
  return [dict get $::huf_functions $key]
}

proc huf_driver { net } {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return $term
    }
  }
  return ""
}

proc huf_gate_value { inst output values } {
  set master [[$inst getMaster] getName]
  array unset ::huf_pins
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] } {
      set ::huf_pins([[$term getMTerm] getName]) [dict get $values [[$term getMTerm] getName]]
    }
  }
  return [expr [huf_function $master $output]]
}

# Value of a net from the values of its leaf nets (::huf_values, by net name), through
# combinational cells
proc huf_value { net } {
  set name [$net getName]
  if { [info exists ::huf_values($name)] } {
    return $::huf_values($name)
  }
  set driver [huf_driver $net]
  if { $driver eq "" } {
    error "hit-under-fill patch: [huf_plain $name] is not a leaf and has no driver"
  }
  set inst [$driver getInst]
  set output [[$driver getMTerm] getName]
  set function [huf_function [[$inst getMaster] getName] $output]
  if { $function eq "" } {
    error "hit-under-fill patch: [huf_plain $name] comes from a register outside the leaves"
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      dict set inputs [[$term getMTerm] getName] [huf_value [$term getNet]]
    }
  }
  set ::huf_values($name) [huf_gate_value $inst $output $inputs]
  return $::huf_values($name)
}

# The net that a buffer tree starts from
proc huf_root { net } {
  while { [set driver [huf_driver $net]] ne "" } {
    set inst [$driver getInst]
    if { [huf_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] ne {$::huf_pins(A)} } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Truth table of a net over a list of leaf nets, the first leaf the lowest bit. A leaf stands
# for its whole buffer tree.
proc huf_truth { net leaves } {
  set table {}
  for { set row 0 } { $row < (1 << [llength $leaves]) } { incr row } {
    array unset ::huf_values
    set bit 0
    foreach leaf $leaves {
      set ::huf_values([[huf_root $leaf] getName]) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [huf_value $net]
  }
  return $table
}

# Leaf loads of a net, through buffers
proc huf_loads { net } {
  set loads {}
  foreach term [$net getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set inst [$term getInst]
    set output [$inst getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL"
         && [huf_function [[$inst getMaster] getName] [[$output getMTerm] getName]] eq {$::huf_pins(A)} } {
      lappend loads {*}[huf_loads [$output getNet]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}

# Cell pins on a port net of one module of a synthesized netlist, as a list of instance name
# and pin; the names are the netlist's, without its escapes
proc huf_port_pins { file module port } {
  set input [open $file]
  set text [read $input]
  close $input
  set start [string first "module \\$module (" $text]
  if { $start < 0 } {
    error "hit-under-fill patch: no module $module in $file"
  }
  set end [string first "\nendmodule" $text $start]
  set pins {}
  set cell ""
  foreach line [split [string range $text $start $end] "\n"] {
    if { [regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> name] } {
      set cell $name
    } elseif { [regexp {^\s+\.(\w+)\((\S+)\),?$} $line -> pin net] && $net eq $port } {
      if { $cell eq "" } {
        error "hit-under-fill patch: pin $pin on $port before any cell in $module"
      }
      lappend pins $cell $pin
    } elseif { [regexp {^\s+\);$} $line] } {
      set cell ""
    }
  }
  return $pins
}

# First net, breadth first from the leaf loads of a net through the cells of one unit (an
# instance prefix, or "" for the top level), whose truth table over the leaves is the one wanted
proc huf_search { start scope leaves wanted } {
  set insts [lmap term [huf_loads [huf_root $start]] { $term getInst }]
  for { set depth 0 } { $depth < 4 } { incr depth } {
    set next {}
    foreach inst $insts {
      set name [huf_plain [$inst getName]]
      if { $scope eq "" ? [string first / $name] >= 0 : [string first $scope/ $name] != 0 } {
        continue
      }
      set output [$inst getFirstOutput]
      if { $output eq "NULL" || [$output getNet] eq "NULL" } {
        continue
      }
      set net [$output getNet]
      if { ![catch {huf_truth $net $leaves} table] && $table eq $wanted } {
        return $net
      }
      lappend next {*}[lmap term [huf_loads $net] { $term getInst }]
    }
    # In the order of their names: handles sorted as strings follow memory addresses, which
    # differ between runs
    set insts [lmap item [lsort -unique -index 0 [lmap inst $next { list [$inst getName] $inst }]] { lindex $item 1 }]
  }
  error "hit-under-fill patch: no net in [expr {$scope eq "" ? "the top level" : $scope}] from [huf_plain [$start getName]] has the wanted function"
}

# A spare cell of a unit, off its tie nets and free to change
proc huf_spare { unit master } {
  foreach inst [dict get $::huf_spare_cells $unit] {
    if { [[$inst getMaster] getName] eq $master && $inst ni $::huf_used } {
      lappend ::huf_used $inst
      $inst setDoNotTouch 0
      if { $master ne "sg13g2_sdfrbpq_1" } {
        foreach term [$inst getITerms] {
          if { [$term isInputSignal] } {
            $term disconnect
          }
        }
        incr ::huf_spares
      }
      return $inst
    }
  }
  error "hit-under-fill patch: no spare $master left in $unit"
}

# A spare flop takes the name that synthesis gives the patched register. It keeps its cell, its
# place and its clock and scan wires, so the ECO's snapshot of the routed base (route_eco.tcl's
# before) takes the new name too: otherwise every net on the flop counts as touched and is routed
# again for the rename alone. On route-17's database the leaf that reaches
# u_host_read/cur_valid's clock pin 1 mm from its buffer went from 146 to 181 ps of slew at
# typical when its wires were routed again beside bank 3's refusal flop, over sign-off's 150 ps.
# The flop's data and enable nets are touched anyway, by the new connections that follow.
proc huf_rename { inst name } {
  set old [$inst getName]
  $inst rename [string map {[ \\[ ] \\]} $name]
  set new [$inst getName]
  if { ![info exists ::before] || ![dict exists $::before inst $old] } {
    error "hit-under-fill patch: $old is not in the ECO's snapshot of the routed base"
  }
  dict set ::before inst $new [dict get $::before inst $old]
  dict unset ::before inst $old
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || ![dict exists $::before net [$net getName]] } {
      continue
    }
    set pins [lmap pin [dict get $::before net [$net getName]] {
      expr { [string first "$old/" $pin] == 0 ? "$new/[string range $pin [string length "$old/"] end]" : $pin }
    }]
    dict set ::before net [$net getName] [lsort $pins]
  }
  incr ::huf_renamed
}

proc huf_cell { master name } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  incr ::huf_added
  return $inst
}

# A new cell goes to the middle of the pins that it drives, or of its drivers where those are
# all new and not placed yet, and the legalization of the ECO moves it to a free site. An SRAM's
# pin counts at its own place: with the macros left out, each bank's address multiplexers went
# to the middle of their drivers, up to 600 um from the SRAM's address pins, and the patch's
# nets needed 410 repeaters (runs huf-2 and huf-3).
proc huf_place { inst } {
  foreach side {output input} {
    set points {}
    foreach term [$inst getITerms] {
      if { [$term getNet] eq "NULL" || ($side eq "output") != [$term isOutputSignal] } {
        continue
      }
      foreach other [[$term getNet] getITerms] {
        if { [$other getInst] ne $inst && [[$other getInst] isPlaced] } {
          lassign [$other getAvgXY] found x y
          if { $found } {
            lappend points [list $x $y]
          }
        }
      }
    }
    if { [llength $points] > 0 } {
      huf_put $inst $points
      return 1
    }
  }
  return 0
}

# Places a cell at the middle of a list of points
proc huf_put { inst points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $inst setPlacementStatus PLACED
}

# Places of the pins of a cell's nets, other than its own, on the inputs or the outputs
proc huf_pin_points { inst side } {
  set points {}
  foreach term [$inst getITerms] {
    if { [$term getNet] eq "NULL" || [$term isOutputSignal] != ($side eq "output") } {
      continue
    }
    foreach other [[$term getNet] getITerms] {
      if { [$other getInst] ne $inst && [[$other getInst] isPlaced] } {
        lassign [$other getAvgXY] found x y
        if { $found } {
          lappend points [list $x $y]
        }
      }
    }
  }
  return $points
}

proc huf_connect { inst args } {
  foreach {pin net} $args {
    set term [$inst findITerm $pin]
    if { [$term getNet] ne "NULL" } {
      $term disconnect
    }
    $term connect $net
  }
}

# Moves the driver of a buffer tree onto a new net, so that a new cell can drive the tree
proc huf_cut_driver { net name } {
  set net [huf_root $net]
  set base [huf_new_net $name]
  set driver [huf_driver $net]
  $driver disconnect
  $driver connect $base
  return $base
}

proc huf_equal { leaves expression } {
  set table {}
  for { set row 0 } { $row < (1 << [llength $leaves]) } { incr row } {
    set bit 0
    foreach leaf $leaves {
      set value($leaf) [expr {($row >> $bit) & 1}]
      incr bit
    }
    lappend table [expr $expression]
  }
  return $table
}

set block [ord::get_db_block]
set ::huf_spare_cells {}
set state_registers {}
foreach inst [$block getInsts] {
  set name [huf_plain [$inst getName]]
  if { [regexp {^spare_(\w+)_\d+$} $name -> unit] } {
    dict lappend ::huf_spare_cells $unit $inst
  } elseif { [regexp {^u_directory/state\[(\d+)\]\$} $name -> bit] } {
    dict set state_registers $bit $inst
  }
}

set rd_req0 [huf_net {rd_req[0]}]
set wr_req2 [huf_net {wr_req[2]}]
set rd_bank [lmap bit {0 1 2 3} { huf_net "rd_bank\[$bit\]" }]
set fill_request [lmap writer {0 1} { [[huf_inst "u_fill$writer/wr_req\$_DFFE_PN0P_"] findITerm Q] getNet }]

# Bank arbiters
# The host read is ahead when its turn flop and its refusal flop are both set. Inside the bank a
# host write keeps its place, so the term there also takes the host write's decode. The write
# data keep the writers' own order, so only the address, the write enable, the read tag and the
# two flops change.
set ahead_flags {}
set rd_addr [lmap bit {0 1 2 3 4 5 6 7 8} { huf_net "rd_addr\[$bit\]" }]
for { set bank 0 } { [huf_find "g_bank\[$bank\].u_bank/issued_tag\[0\]\$_DFF_PN0_"] ne "NULL" } { incr bank } {
  set prefix "g_bank\[$bank\].u_bank"
  set unit bank$bank
  set high [huf_net "spare_${unit}_high"]

  # request decodes of the host reader and the host writer for this bank
  set leaves [linsert $rd_bank 0 $rd_req0]
  set read_here_n [huf_search $rd_req0 $prefix $leaves \
    [huf_equal {r b0 b1 b2 b3} "!(\$value(r) && (\$value(b0) | \$value(b1) << 1 | \$value(b2) << 2 | \$value(b3) << 3) == $bank)"]]
  set leaves [linsert [lmap bit {8 9 10 11} { huf_net "wr_bank\[$bit\]" }] 0 $wr_req2]
  set write_here_n [huf_search $wr_req2 $prefix $leaves \
    [huf_equal {r b0 b1 b2 b3} "!(\$value(r) && (\$value(b0) | \$value(b1) << 1 | \$value(b2) << 2 | \$value(b3) << 3) == $bank)"]]

  # turn and refusal flops from the spares, named as synthesis names the patched registers
  set tag [huf_inst "$prefix/issued_tag\[0\]\$_DFF_PN0_"]
  set reset [[$tag findITerm RESET_B] getNet]
  set turn [huf_spare $unit sg13g2_sdfrbpq_1]
  huf_rename $turn "$prefix/host_turn\$_DFFE_PN0P_"
  set wait [huf_spare $unit sg13g2_sdfrbpq_1]
  huf_rename $wait "$prefix/host_wait\$_DFF_PN0_"
  set host_turn [[$turn findITerm Q] getNet]
  set host_wait [[$wait findITerm Q] getNet]

  # ahead flag for the grant copy
  set ahead_n [huf_new_net "$prefix/host_ahead_n"]
  set gate [huf_spare $unit sg13g2_nand2_1]
  huf_connect $gate A $host_turn B $host_wait Y $ahead_n
  lappend ahead_flags $ahead_n

  set ahead_free [huf_new_net "$prefix/ahead_free"]
  set gate [huf_cell sg13g2_nand3_1 "huf_bank${bank}_ahead"]
  huf_connect $gate A $host_turn B $host_wait C $write_here_n Y $ahead_free

  set first [huf_new_net "$prefix/host_first"]
  set gate [huf_spare $unit sg13g2_nor2_1]
  huf_connect $gate A $read_here_n B $ahead_free Y $first

  # write enable, off while the host read goes ahead
  # The base's drain grants, enable and address logic share the write decode's net. Dropped on
  # host_first alone, it differs from the base only where those terms do not depend on it.
  # The NOR2 with both inputs on one net is an inverter.
  set first_n [huf_new_net "$prefix/host_first_n"]
  set gate [huf_spare $unit sg13g2_nor2_1]
  huf_connect $gate A $first B $first Y $first_n
  set write [huf_net "g_bank\[$bank\].sram_write"]
  set base_write [huf_cut_driver $write "$prefix/sram_write_base"]
  set write_n [huf_new_net "$prefix/sram_write_n"]
  set gate [huf_spare $unit sg13g2_nand2_1]
  huf_connect $gate A $base_write B $first_n Y $write_n
  set gate [huf_spare $unit sg13g2_inv_1]
  huf_connect $gate A $write_n Y $write

  # read tag of the host read
  # The A21OI with both AND inputs on host_first is a NOR.
  set grant [[$tag findITerm D] getNet]
  set grant_n [huf_new_net "$prefix/host_read_granted_n"]
  set gate [huf_spare $unit sg13g2_a21oi_1]
  huf_connect $gate A1 $first A2 $first B1 $grant Y $grant_n
  set granted [huf_new_net "$prefix/host_read_granted"]
  set gate [huf_spare $unit sg13g2_inv_1]
  huf_connect $gate A $grant_n Y $granted
  huf_connect $tag D $granted

  # refusal: the host read asks for this bank and is not granted
  # The O21AI with B1 tied high is a NOR.
  set refused [huf_new_net "$prefix/host_wait_next"]
  set gate [huf_spare $unit sg13g2_o21ai_1]
  huf_connect $gate A1 $read_here_n A2 $granted B1 $high Y $refused
  huf_connect $wait D $refused RESET_B $reset

  # address of the host read when it goes ahead
  # Each bit comes from the branch of the host read address's buffer tree that already reaches
  # this bank's own address logic, not from the tree's root beside the host read engine: from
  # the root, 12 banks' multiplexers hung on one inverter across the die (run huf-2).
  for { set bit 0 } { $bit < 9 } { incr bit } {
    set local ""
    foreach term [huf_loads [lindex $rd_addr $bit]] {
      if { [string first "$prefix/" [huf_plain [[$term getInst] getName]]] == 0 } {
        set local [$term getNet]
        break
      }
    }
    if { $local eq "" } {
      error "hit-under-fill patch: rd_addr\[$bit\] reaches no cell of $prefix"
    }
    set address [huf_net "g_bank\[$bank\].sram_addr\[$bit\]"]
    set base_address [huf_cut_driver $address "$prefix/sram_addr_base\[$bit\]"]
    set gate [huf_cell sg13g2_mux2_1 "huf_bank${bank}_address_$bit"]
    huf_connect $gate A0 $base_address A1 $local S $first X $address
  }

  # next turn: a fill grant sets it, a host read grant clears it
  # The fill grant ports of a bank hold the writers' own order, so they never come together and
  # the XOR is their OR. While the turn is set no fill grant can clear it, so the next turn is
  # then the host read's refusal or absence.
  set fill_first [huf_new_net "$prefix/fill_first"]
  set gate [huf_spare $unit sg13g2_xor2_1]
  huf_connect $gate A [huf_net "bank_wr_gnt\[[expr {3 * $bank}]\]"] B [huf_net "bank_wr_gnt\[[expr {3 * $bank + 1}]\]"] X $fill_first
  set next [huf_new_net "$prefix/host_turn_next"]
  set gate [huf_spare $unit sg13g2_mux2_1]
  huf_connect $gate A0 $fill_first A1 $grant_n S $host_turn X $next
  huf_connect $turn D $next RESET_B $reset
}
if { [llength $ahead_flags] != 12 } {
  error "hit-under-fill patch: [llength $ahead_flags] bank arbiters found, 12 expected"
}

# Grant copy
# At most one bank's flag is set, and only while the host read asks for that bank, so the host
# read is granted on its request and any flag. The flags are ORed by SRAM column first (banks 0,
# 3, 6 and 9 share one, as the floorplan stacks them), so that each first gate gathers one
# column's arbiters.
set groups {}
set group_gates {}
foreach start {0 1 2} {
  set group [huf_new_net "read_ahead_column_$start"]
  set gate [huf_cell sg13g2_nand4_1 "huf_read_ahead_$start"]
  huf_connect $gate A [lindex $ahead_flags $start] B [lindex $ahead_flags [expr {$start + 3}]] \
    C [lindex $ahead_flags [expr {$start + 6}]] D [lindex $ahead_flags [expr {$start + 9}]] Y $group
  lappend groups $group
  lappend group_gates $gate
}
set any_ahead [huf_new_net read_ahead_any]
set any_gate [huf_cell sg13g2_or3_1 huf_read_ahead]
huf_connect $any_gate A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] X $any_ahead

# host read grant
set grant [huf_net {rd_gnt[0]}]
set base_grant [huf_cut_driver $grant rd_gnt_base_0]
set gate [huf_cell sg13g2_a21o_2 huf_rd_gnt_0]
huf_connect $gate A1 $rd_req0 A2 $any_ahead B1 $base_grant X $grant

# fill grants, each held while the flag of its own bank is set
# Each fill selects its bank's flag with four 4:1 multiplexers on its bank number. Bank numbers
# 12 to 15 select a constant high, which holds nothing.
set tie_high [huf_net spare_directory_high]
foreach writer {0 1} {
  set select [lmap bit {0 1 2 3} { huf_net "wr_bank\[[expr {4 * $writer + $bit}]\]" }]
  set quarters {}
  foreach quarter {0 1 2} {
    set net [huf_new_net "fill_ahead_n_${writer}_$quarter"]
    set gate [huf_cell sg13g2_mux4_1 "huf_fill_ahead_${writer}_$quarter"]
    huf_connect $gate A0 [lindex $ahead_flags [expr {4 * $quarter}]] A1 [lindex $ahead_flags [expr {4 * $quarter + 1}]] \
      A2 [lindex $ahead_flags [expr {4 * $quarter + 2}]] A3 [lindex $ahead_flags [expr {4 * $quarter + 3}]] \
      S0 [lindex $select 0] S1 [lindex $select 1] X $net
    lappend quarters $net
  }
  set held_n [huf_new_net "fill_free_$writer"]
  set gate [huf_cell sg13g2_mux4_1 "huf_fill_ahead_$writer"]
  huf_connect $gate A0 [lindex $quarters 0] A1 [lindex $quarters 1] A2 [lindex $quarters 2] A3 $tie_high \
    S0 [lindex $select 2] S1 [lindex $select 3] X $held_n

  set request [lindex $fill_request $writer]
  if { $writer == 0 } {
    # The base grants fill 0 at once, so its request and grant share a net, and the fill engine
    # takes that net on both pins of the cells that combine the two. Which pin is the grant
    # depends on how synthesis mapped the engine (the nand2b that gives ~wr_req | wr_gnt takes
    # the grant on A_N, its inverted input), so it is read from the stepping's synthesis, where
    # the engine is the base's module netlist with the grant on a port of its own.
    set grant_terms {}
    set loads [huf_loads $request]
    foreach {name pin} [huf_port_pins $::env(RESULTS_DIR)/1_2_yosys.v {dpe_fill$dpe.u_fill0} wr_gnt] {
      set term [[huf_inst "u_fill0/$name"] findITerm $pin]
      if { $term eq "NULL" || [lsearch -exact $loads $term] < 0 } {
        error "hit-under-fill patch: u_fill0/$name/$pin, the fill engine's grant in the stepping's synthesis, is not a load of fill 0's request"
      }
      lappend grant_terms $term
    }
    if { [llength $grant_terms] == 0 } {
      error "hit-under-fill patch: fill 0 reads its grant on no pin of the stepping's synthesis"
    }
    utl::info FLW 911 "Hit-under-fill patch: fill 0 reads its grant on [llength $grant_terms] pins: [lmap term $grant_terms { string cat [huf_plain [[$term getInst] getName]] / [[$term getMTerm] getName] }]."
    set base_grant $request
    set grant [huf_new_net wr_gnt_fill_0]
    foreach term $grant_terms {
      $term disconnect
      $term connect $grant
    }
  } else {
    set grant [huf_net {wr_gnt[1]}]
    set base_grant [huf_cut_driver $grant wr_gnt_base_1]
  }
  set gate [huf_cell sg13g2_and2_1 "huf_wr_gnt_$writer"]
  huf_connect $gate A $base_grant B $held_n X $grant
}

# Directory hit
# Every entry's readable condition (CLEAN, STAGED or DRAINING and no refill being applied)
# reaches the hit through one gate, the first on the way from its res_match register into the
# hit's cone. Its inputs from the entry's state and refill registers are tied to the fewest
# constants that give the gate's readable value in every state. The match keeps its own
# FREE check.
set cone {}
set frontier {}
foreach register {ev_hit$_DFF_PN0_ pf_res_ready$_DFF_PN0_} {
  lappend frontier [[[huf_inst "u_directory/$register"] findITerm D] getNet]
}
while { [llength $frontier] > 0 } {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  set driver [huf_driver $net]
  if { $driver eq "" || [dict exists $cone [[$driver getInst] getName]] } {
    continue
  }
  set inst [$driver getInst]
  if { [huf_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq "" } {
    continue
  }
  dict set cone [$inst getName] 1
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      lappend frontier [$term getNet]
    }
  }
}

set low [huf_net spare_directory_low]
set high [huf_net spare_directory_high]
set refill [[[huf_inst {u_directory/res_refill$_DFF_PN0_}] findITerm Q] getNet]
set cut_nets {}
for { set entry 0 } { [huf_find "u_directory/res_match\[$entry\]\$_DFF_P_"] ne "NULL" } { incr entry } {
  set match [[[huf_inst "u_directory/res_match\[$entry\]\$_DFF_P_"] findITerm Q] getNet]
  set state [lmap bit {0 1 2} { [[dict get $state_registers [expr {3 * $entry + $bit}]] findITerm Q] getNet }]
  set leaves [concat $state [list $match $refill]]

  # readable gate: the first one in the cone whose output also depends on other registers
  set gates {}
  set nets [list $match]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if { ![$term isInputSignal] || ![dict exists $cone [$inst getName]] } {
        continue
      }
      set output [[$inst getFirstOutput] getNet]
      if { [catch {huf_truth $output $leaves}] } {
        lappend gates $inst
      } else {
        lappend nets $output
      }
    }
  }
  set gates [lsort -unique $gates]
  if { [llength $gates] != 1 } {
    error "hit-under-fill patch: entry $entry reaches the hit through [llength $gates] gates, 1 expected"
  }
  set gate [lindex $gates 0]
  set output [[[$gate getFirstOutput] getMTerm] getName]

  # its pins from the entry alone, their values in each of the 32 states, and the other pins
  set own {}
  set other {}
  foreach term [$gate getITerms] {
    if { ![$term isInputSignal] } {
      continue
    }
    set pin [[$term getMTerm] getName]
    if { [catch {huf_truth [$term getNet] $leaves} table] } {
      lappend other $pin
    } else {
      dict set own $pin $table
    }
  }

  # rows in which the entry is readable: state 2, 3 or 4 and res_match and res_refill not both set
  set readable {}
  for { set row 0 } { $row < 32 } { incr row } {
    if { ($row & 7) in {2 3 4} && ($row >> 3) != 3 } {
      lappend readable $row
    }
  }

  # fewest ties that make the gate's output its readable value in every state
  set best ""
  set pins [dict keys $own]
  for { set choice 1 } { $choice < 3 ** [llength $pins] } { incr choice } {
    set ties {}
    set code $choice
    foreach pin $pins {
      if { $code % 3 > 0 } {
        dict set ties $pin [expr {$code % 3 - 1}]
      }
      set code [expr {$code / 3}]
    }
    if { $best ne "" && [dict size $ties] >= [dict size $best] } {
      continue
    }
    set good 1
    for { set values 0 } { $good && $values < (1 << [llength $other]) } { incr values } {
      set inputs {}
      set bit 0
      foreach pin $other {
        dict set inputs $pin [expr {($values >> $bit) & 1}]
        incr bit
      }
      set wanted {}
      set results {}
      for { set row 0 } { $row < 32 } { incr row } {
        set base $inputs
        set tied $inputs
        dict for {pin table} $own {
          dict set base $pin [lindex $table $row]
          dict set tied $pin [expr {[dict exists $ties $pin] ? [dict get $ties $pin] : [lindex $table $row]}]
        }
        if { $row in $readable } {
          lappend wanted [huf_gate_value $gate $output $base]
        }
        lappend results [huf_gate_value $gate $output $tied]
      }
      set wanted [lsort -unique $wanted]
      if { [llength $wanted] != 1 } {
        error "hit-under-fill patch: entry $entry's gate differs between readable states"
      }
      if { [lsort -unique $results] ne $wanted } {
        set good 0
      }
    }
    if { $good } {
      set best $ties
    }
  }
  if { $best eq "" } {
    error "hit-under-fill patch: entry $entry's readable condition cannot be tied off at [huf_plain [$gate getName]]"
  }
  dict for {pin value} $best {
    set term [$gate findITerm $pin]
    lappend cut_nets [$term getNet]
    $term disconnect
    $term connect [expr {$value ? $high : $low}]
    incr ::huf_tied
  }
}

# Logic left without loads by the ties is removed, back to the registers. Its antenna diodes,
# which route_eco.tcl took off and holds by net name, go with it.
while { [llength $cut_nets] > 0 } {
  set net [lindex $cut_nets end]
  set cut_nets [lrange $cut_nets 0 end-1]
  if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  set driver [huf_driver $net]
  if { [llength $loads] > 0 || $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  if { [$inst isDoNotTouch] || [huf_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq "" } {
    continue
  }
  foreach term [$inst getITerms] {
    if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
      lappend cut_nets [$term getNet]
    }
  }
  if { [info exists diodes] } {
    set kept {}
    foreach {term name} $diodes {
      if { $name eq [$net getName] } {
        odb::dbInst_destroy [$term getInst]
        incr ::huf_removed
      } else {
        lappend kept $term $name
      }
    }
    set diodes $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ::huf_removed
}

# ID register
# The value changes from 0x44504531 to 0x44504532. The core's register file keeps the base's
# value, and the firmware port flips bits 1:0 of the response on a read of word 0: each of the
# two bits of x_rdata reaches the port's response logic through an XOR with id_read.
set address [lmap bit {2 3 4 5 6 7} { [[huf_inst "u_reg_port/x_addr\[$bit\]\$_DFFE_PP_"] findITerm Q] getNet }]
set write [[[huf_inst {u_reg_port/x_write$_DFFE_PP_}] findITerm Q] getNet]
set low_bits [huf_new_net id_address_low]
set gate [huf_cell sg13g2_nor3_1 huf_id_address_low]
huf_connect $gate A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] Y $low_bits
set high_bits [huf_new_net id_address_high]
set gate [huf_cell sg13g2_nor3_1 huf_id_address_high]
huf_connect $gate A [lindex $address 3] B [lindex $address 4] C [lindex $address 5] Y $high_bits
set not_id [huf_new_net id_address_n]
set gate [huf_cell sg13g2_nand2_1 huf_id_address_n]
huf_connect $gate A $low_bits B $high_bits Y $not_id
set id_read [huf_new_net id_read]
set gate [huf_cell sg13g2_nor2_1 huf_id_read]
huf_connect $gate A $not_id B $write Y $id_read

foreach bit {0 1} {
  set response [[[huf_inst "u_regs/x_rdata\[$bit\]\$_SDFFCE_PP0P_"] findITerm Q] getNet]
  set terms [lmap term [huf_loads $response] {
    expr {[string match u_reg_port/* [huf_plain [[$term getInst] getName]]] ? $term : [continue]}
  }]
  set nets [lsort -unique [lmap term $terms { $term getNet }]]
  if { [llength $terms] == 0 || [llength $nets] != 1 } {
    error "hit-under-fill patch: x_rdata\[$bit\] reaches the port on [llength $terms] pins of [llength $nets] nets, one net expected"
  }
  set flipped [huf_new_net "id_rdata_$bit"]
  foreach term $terms {
    $term disconnect
    $term connect $flipped
  }
  set gate [huf_cell sg13g2_xor2_1 "huf_id_rdata_$bit"]
  huf_connect $gate A [lindex $nets 0] B $id_read X $flipped
}

# Tie cells of spares that are all taken
# A tie output left alone on its net has no route guide, which the detailed router refuses
# (DRT-0222), so the cell and its net go.
set unused_ties {}
foreach net [$block getNets] {
  if { [regexp {^spare_\w+_(low|high)$} [$net getName]] } {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if { [llength $loads] == 0 } {
      lappend unused_ties $net
    }
  }
}
foreach net $unused_ties {
  set driver [huf_driver $net]
  if { $driver ne "" } {
    odb::dbInst_destroy [$driver getInst]
    incr ::huf_removed
  }
  odb::dbNet_destroy $net
}

# Cells are placed from the loads back, so that each one sees where its loads went.
set unplaced [lmap inst [$block getInsts] { expr {[string match huf_* [$inst getName]] ? $inst : [continue]} }]
while { [llength $unplaced] > 0 } {
  set left {}
  foreach inst $unplaced {
    set loads_placed 1
    foreach term [[[$inst getFirstOutput] getNet] getITerms] {
      if { [$term isInputSignal] && ![[$term getInst] isPlaced] } {
        set loads_placed 0
      }
    }
    if { !$loads_placed || ![huf_place $inst] } {
      lappend left $inst
    }
  }
  if { [llength $left] == [llength $unplaced] } {
    error "hit-under-fill patch: [llength $left] new cells have nowhere to go"
  }
  set unplaced $left
}

# Each column's read-ahead gate sits at the middle of its four arbiters' flag drivers.
foreach gate $group_gates {
  huf_put $gate [huf_pin_points $gate input]
}

utl::info FLW 970 "Hit-under-fill patch: $::huf_added cells added, $::huf_renamed spare flops renamed,\
  $::huf_spares spare gates taken, $::huf_tied pins tied, $::huf_removed cells removed;\
  [expr {$::huf_added + $::huf_renamed}] cells count against the ECO limit."

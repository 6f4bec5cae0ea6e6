# Placement regions and spare cells
# The regions hold each unit in its band through global placement, and global_place.tcl lifts
# them afterwards.
set block [ord::get_db_block]
set ::dpe_region_box {}
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $units)}]
set halo [expr {10 * $units}]

# Each bank strip holds the arbiter, the tie cells of its SRAM and the spares. It is sized at 40%
# utilization so that the arbiter keeps room for the cells of a functional change.
set region_density 0.4

# Units by instance name
set unit_patterns {
  north {u_desc_intake/* u_desc_skid/* */u_desc_skid/* cmd_valid* cmd_task* cmd_write*
    u_host_rd_skid/* */u_host_rd_skid/* u_host_wr_skid/* */u_host_wr_skid/*}
  south {u_fill0/* u_fill1/* u_drain0/* u_drain1/* u_die_queue/* u_die_req_skid/* */u_die_req_skid/*
    u_read_return?u_merge_drain/*}
  select2 {u_read_return?u_select2/*}
  select1 {u_read_return?u_select1/*}
  registers {u_regs/* u_reg_port/* u_rst_sync/* u_fw_rst_sync/*}
  host {u_prefetch/* u_host_read/* u_host_write/* u_read_return?u_merge_host/*}
  directory {u_directory/* u_task_table/*}
}
set insts_of {}
set area_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit ""
  if { [regexp {^g_bank\[(\d+)\]\.u_(bank|sram)/} $name -> bank] } {
    set unit bank$bank
  }
  foreach {region patterns} $unit_patterns {
    foreach pattern $patterns {
      if { $unit eq "" && [string match $pattern $name] } {
        set unit $region
      }
    }
  }
  if { $unit ne "" } {
    dict lappend insts_of $unit $inst
    dict incr area_of $unit [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# Spare gates and flops
# Inputs are tied low (resets high), flops join the clock tree and the scan chains, and gates
# are dont_touch so that no optimization removes them. A dont_touch cell is skipped by
# global_connect, so the spares get their supplies here.
foreach {name type} {VDD POWER VSS GROUND} {
  if { [$block findNet $name] eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

proc add_spares { unit copies } {
  upvar 1 insts_of insts_of area_of area_of
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock [[$block findBTerm clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set low [odb::dbNet_create $block spare_${unit}_low]
  set high [odb::dbNet_create $block spare_${unit}_high]
  set spares [list \
    [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${unit}_tielo] \
    [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] spare_${unit}_tiehi]]
  [[lindex $spares 0] findITerm L_LO] connect $low
  [[lindex $spares 1] findITerm L_HI] connect $high
  set index 0
  foreach {cell count} {sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1 sg13g2_xor2_1 1} {
    for { set i 0 } { $i < $count * $copies } { incr i } {
      set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${unit}_[incr index]]
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } {
          $pin connect $low
        }
      }
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      $inst setDoNotTouch 1
      lappend spares $inst
    }
  }
  for { set i 0 } { $i < 2 * $copies } { incr i } {
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] spare_${unit}_[incr index]]
    [$inst findITerm D] connect $low
    [$inst findITerm RESET_B] connect $high
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $scan_enable
    lappend spares $inst
  }
  foreach inst $spares {
    dict lappend insts_of $unit $inst
    set master [$inst getMaster]
    dict incr area_of $unit [expr {[$master getWidth] * [$master getHeight]}]
  }
}

# Boxes shrink onto the site and row grid, so that no legal cell position crosses them. The
# placer sees only the instances of a region's own group, so a macro inside a region joins the
# group: left out, the task SRAM was empty space to it, which put 1,085 directory cells
# (20,568 um2) on the macro, and legalization packed them into the rows above it at 90 to 100%
# (run route-2). The groups go after global placement (global_place.tcl).
proc add_region { unit x1 y1 x2 y2 {macros {}} } {
  upvar 1 insts_of insts_of
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round(0.48 * $units)}]
  set row [expr {round(3.78 * $units)}]
  set x1 [expr {[$core xMin] + $site * int(ceil(double($x1 - [$core xMin]) / $site))}]
  set x2 [expr {[$core xMin] + $site * int(floor(double($x2 - [$core xMin]) / $site))}]
  set y1 [expr {[$core yMin] + $row * int(ceil(double($y1 - [$core yMin]) / $row))}]
  set y2 [expr {[$core yMin] + $row * int(floor(double($y2 - [$core yMin]) / $row))}]
  dict set ::dpe_region_box $unit [list $x1 $y1 $x2 $y2]
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $unit]
  foreach inst [concat [dict get $insts_of $unit] $macros] {
    $group addInst $inst
  }
  utl::info FLW 910 "Region $unit: [llength [dict get $insts_of $unit]] cells in\
    [expr {double($x1) / $units}] [expr {double($y1) / $units}]\
    [expr {double($x2) / $units}] [expr {double($y2) / $units}]"
}

# Macros by name
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_bank\[(\d+)\][./]u_sram[./]u_macro$} $name -> bank] } {
    set bank_box($bank) [$inst getBBox]
    set bank_orient($bank) [$inst getOrient]
  } elseif { [regexp {^u_task_table[./]u_sram[./]u_macro$} $name] } {
    set task_box [$inst getBBox]
    set task_sram $inst
  }
}

# Bank arbiters, each in a strip under its macro's pin edge and as wide as the macro
foreach bank [lsort -integer [array names bank_box]] {
  add_spares bank$bank 1
  set box $bank_box($bank)
  set rows [expr {int(ceil([dict get $area_of bank$bank] / $region_density / [$box getDX] / $row_height))}]
  set height [expr {max(4, $rows) * $row_height}]
  if { $bank_orient($bank) eq "MX" } {
    add_region bank$bank [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $height}]
  } else {
    add_region bank$bank [$box xMin] [expr {[$box yMin] - $halo - $height}] [$box xMax] [expr {[$box yMin] - $halo}]
  }
}

# Read return first stages, each in the middle of its bank channel between the two rows of bank
# strips and across the whole width, so that only selected words leave the channel.
foreach {unit low high} {select2 0 3 select1 6 9} {
  set bottom 0
  set top [$core yMax]
  for { set bank $low } { $bank < $low + 3 } { incr bank } {
    set bottom [expr {max($bottom, [lindex [dict get $::dpe_region_box bank$bank] 3])}]
  }
  for { set bank $high } { $bank < $high + 3 } { incr bank } {
    set top [expr {min($top, [lindex [dict get $::dpe_region_box bank$bank] 1])}]
  }
  add_region $unit [$core xMin] [expr {$bottom + $row_height}] [$core xMax] [expr {$top - $row_height}]
}

# Flash-side units in the south band, host-side units in the north band, each band up to the
# halos of its bank row. A band sized for its cells alone left the placer too little room to
# spread them and stalled its convergence.
add_region south [$core xMin] [$core yMin] [$core xMax] [expr {[$bank_box(0) yMin] - $halo}]
add_region north [$core xMin] [expr {[$bank_box(9) yMax] + $halo}] [$core xMax] [$core yMax]

# Middle band, between row C and row B
set middle_bottom [expr {[$bank_box(3) yMax] + $halo}]
set middle_top [expr {[$bank_box(6) yMin] - $halo}]

# The band is shared out from west to east in proportion to the units' area: register file,
# register port and reset synchronizers beside the test pins, then prefetch and host engines,
# then the directory and task table over the task SRAM and up to the east edge.
add_spares directory 4
set free [expr {double([$core dx]) * ($middle_top - $middle_bottom) - [$task_box getDX] * ([$task_box getDY] + 2 * $halo)}]
set total [expr {[dict get $area_of registers] + [dict get $area_of host] + [dict get $area_of directory]}]
set west [$core xMin]
foreach unit {registers host} {
  set width [expr {round(double([dict get $area_of $unit]) / $total * $free / ($middle_top - $middle_bottom))}]
  add_region $unit $west $middle_bottom [expr {$west + $width}] $middle_top
  set west [expr {$west + $width + $halo}]
}
add_region directory $west $middle_bottom [$core xMax] $middle_top [list $task_sram]

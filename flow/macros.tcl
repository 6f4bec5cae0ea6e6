# Macro placement: twelve banks in four rows of three, the task SRAM in the middle band
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $units)}]
set site_width [expr {round(0.48 * $units)}]
set halo [expr {10 * $units}]

# Macros by instance name
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { [regexp {^g_bank\[(\d+)\][./]u_sram[./]u_macro$} $name -> bank] } {
    set banks($bank) $inst
  } elseif { [regexp {^u_task_table[./]u_sram[./]u_macro$} $name] } {
    set task_sram $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}
if { [array size banks] != 12 || ![info exists task_sram] } {
  utl::error FLW 902 "Expected 12 bank SRAMs and the task SRAM, found [array size banks] banks."
}

# Rows of banks, counted in placement rows from the bottom of the core
# The bands from south to north are 139.86 (south band), 191.34 (row D), 209.34 (bank channel 2),
# 191.34 (row C), 364.32 (middle band), 191.34 (row B), 209.34 (bank channel 1), 191.34 (row A)
# and 103.50 um (north band). Rows D and B are mirrored so that their pins face up, into the
# channel that they share with rows C and A. The middle band holds the directory, the task table
# and the host engines, and at 266 um it was 61% full and overflowed in global routing, while the
# north band held almost nothing.
set bank_rows {37 MX 143 R0 290 MX 396 R0}

# Columns flush with the west and east edges of the core, the third one centred between them
set width [[$banks(0) getMaster] getWidth]
set columns [list [$core xMin] \
  [expr {[$core xMin] + $site_width * round(([$core dx] - $width) / 2.0 / $site_width)}] \
  [expr {[$core xMin] + $site_width * (([$core dx] - $width) / $site_width)}]]

for { set bank 0 } { $bank < 12 } { incr bank } {
  lassign [lrange $bank_rows [expr {2 * ($bank / 3)}] end] rows orient
  $banks($bank) setOrient $orient
  $banks($bank) setLocation [lindex $columns [expr {$bank % 3}]] [expr {[$core yMin] + $rows * $row_height}]
  $banks($bank) setPlacementStatus FIRM
}

# Task SRAM at the foot of the middle band, pins up towards the directory
$task_sram setOrient MX
$task_sram setLocation [lindex $columns 1] [expr {[$core yMin] + 196 * $row_height}]
$task_sram setPlacementStatus FIRM

# Halos on every side of every macro
# Beside the bank rows the halos span the vertical channels, which then hold no cells. Every
# signal between bands crosses the bank rows there, on Metal2 and Metal4, and a cell would take
# Metal2 tracks for its pins. (Placement blockages there would count against every unit region.)
set channel [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]
for { set bank 0 } { $bank < 12 } { incr bank } {
  set west [expr {$bank % 3 == 0 ? $halo : $channel}]
  set east [expr {$bank % 3 == 2 ? $halo : $channel}]
  odb::dbBox_create $banks($bank) $west $halo $east $halo
}
odb::dbBox_create $task_sram $halo $halo $halo $halo

# No logic between the backs of row C and the task SRAM
set row_c [$banks(3) getBBox]
set task_box [$task_sram getBBox]
create_blockage -region [lmap value [list [$task_box xMin] [$row_c yMax] [$task_box xMax] [$task_box yMin]] {
  expr {double($value) / $units}
}]


# Channel mouths in the middle band
# Every signal between the middle band and the bank rows turns out of a vertical channel at its
# mouth. With cells standing there, their pins took the Metal2 tracks that the turning wires
# needed, and the detailed router spent about half of run route-4 on one 50 um square at the
# west channel's north mouth. The mouths stay free of cells, DPE_MOUTH_KEEPOUT um deep and as
# wide as the channel with the same margin on each side.
set keepout [expr {[info exists ::env(DPE_MOUTH_KEEPOUT)] ? $::env(DPE_MOUTH_KEEPOUT) : 0}]
if { $keepout > 0 } {
  set band_bottom [[$banks(3) getBBox] yMax]
  set band_top [[$banks(6) getBBox] yMin]
  foreach column {0 1} {
    set west [expr {double([[$banks($column) getBBox] xMax]) / $units - $keepout}]
    set east [expr {double([[$banks([expr {$column + 1}]) getBBox] xMin]) / $units + $keepout}]
    foreach {y1 y2} [list $band_bottom [expr {$band_bottom + ($halo + $keepout * $units)}] \
      [expr {$band_top - ($halo + $keepout * $units)}] $band_top] {
      create_blockage -region [list $west [expr {double($y1) / $units}] $east [expr {double($y2) / $units}]]
    }
  }
  utl::info FLW 903 "Channel mouths in the middle band kept free of cells, $keepout um deep."
}

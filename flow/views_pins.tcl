# Pin list of dpe: edge, layer and centre of every port, in um

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set out [open $::env(VIEW_OUT) w]
puts $out "port,direction,edge,layer,x_um,y_um"
set count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } else {
        set edge inside
      }
      puts $out [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
      incr count
    }
  }
}
close $out
puts "views_pins: $count pin shapes of [llength [$block getBTerms]] ports"

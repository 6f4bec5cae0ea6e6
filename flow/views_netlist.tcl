# Abstract, pin list and netlists of dpe

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Antenna areas of the kit's cells
# write_abstract_lef gives the pins no antenna areas, so the gate and diffusion areas behind each
# port are summed from the cells' LEF and written into the abstract, for the chip's router.
set antenna {}
set lef [open $::env(VIEW_CELL_LEF)]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA ([\d.]+)} $line -> kind area]
      && ![dict exists $antenna $master/$pin $kind]} {
    dict set antenna $master/$pin $kind $area
  }
}
close $lef

# Pin list: edge, layer, centre, and the antenna areas on each port's net
set die [$block getDieArea]
set pins [open $::env(VIEW_DIR)/dpe_pins.csv w]
puts $pins "port,direction,edge,layer,x_um,y_um,gate_area_um2,diff_area_um2"
set areas {}
foreach bterm [$block getBTerms] {
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $antenna $key GATE]} {
        set gate [expr {$gate + [dict get $antenna $key GATE]}]
      }
      if {[dict exists $antenna $key DIFF]} {
        set diff [expr {$diff + [dict get $antenna $key DIFF]}]
      }
    }
    dict set areas [$bterm getName] [list $gate $diff]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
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
      puts $pins [format "%s,%s,%s,%s,%.3f,%.3f,%.4f,%.4f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $edge [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $gate $diff]
    }
  }
}
close $pins

# Abstract with the antenna areas under each signal pin
set abstract $::env(VIEW_DIR)/dpe_abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set source [open $abstract]
set lef [open $::env(VIEW_DIR)/dpe.lef w]
set annotated 0
foreach line [split [string trimright [read $source] "\n"] "\n"] {
  puts $lef $line
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    continue
  }
  if {[regexp {^    USE (SIGNAL|CLOCK) ;$} $line] && [dict exists $areas $pin]} {
    lassign [dict get $areas $pin] gate diff
    if {$gate > 0} {
      puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    incr annotated
  }
}
close $source
close $lef
file delete $abstract
if {$annotated != [dict size $areas]} {
  error "antenna areas written for $annotated of [dict size $areas] signal pins"
}

# Netlists
# The plain netlist leaves out filler, decap and tap cells, which have no signal pin. The one
# with supplies keeps every cell, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_DIR)/dpe.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/dpe_pg.v

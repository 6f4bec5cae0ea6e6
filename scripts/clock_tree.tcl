# Clock tree checks of dpe at every corner and mode
set root [file normalize [file join [file dirname [info script]] ..]]

proc fail { message } {
  puts "clock_tree: FAIL: $message"
  exit 1
}

if { ![info exists ::env(CLOCK_DATABASE)] } {
  fail "CLOCK_DATABASE is not set (usage: CLOCK_DATABASE=DB.odb \[CLOCK_SPEF=FILE.spef\] openroad -exit scripts/clock_tree.tcl)"
}
if { ![file exists $::env(CLOCK_DATABASE)] } {
  fail "database $::env(CLOCK_DATABASE) not found"
}
set database $::env(CLOCK_DATABASE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if { $spef ne "" && ![file exists $spef] } {
  fail "SPEF $spef not found"
}
# A folder of one SPEF for each corner, named as sign-off names its extraction
set spef_folder [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set spef_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if { $spef_folder ne "" } {
  dict for {corner name} $spef_corners {
    if { ![file exists $spef_folder/$name.spef] } {
      fail "SPEF $spef_folder/$name.spef not found"
    }
  }
}

# Limits
# The tree's budget (specification, Clock tree), inside the requirements' 3.0 ns of insertion
# delay and 0.7 ns of skew, so that a rebuild's scatter stays within them: insertion delay at
# most 2.7 ns and skew at most 0.60 ns at every corner (slow binds), and a clock slew of at most
# 140 ps at every register clock pin at typical, inside sign-off's 150 ps.
set max_insertion 2.7
set max_skew 0.60
set max_register_slew_typ 0.140
set max_capture_skew 0.2

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {
  slow sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) :
  "func $root/constraints/dpe_func.sdc shift $root/constraints/dpe_shift.sdc"}]

if { ![info exists ::env(CLOCK_SCENE)] } {
  # Scenes
  # Each mode and corner runs in an openroad session of its own, so that every arrival and
  # slew that a session reads belongs to one corner and one set of constraints.
  set work $root/build/checks/clock_tree/[file tail [file dirname $database]]_[file rootname [file tail $database]]
  file mkdir $work
  set corners {}
  dict for {corner library} $cell_corners {
    if { [file exists $libraries/$library] } {
      lappend corners $corner
    } elseif { $corner ne "typ" } {
      fail "Liberty $libraries/$library not found"
    }
  }
  set failed 0
  set scenes 0
  foreach {mode sdc} $modes {
    if { ![file exists $sdc] } {
      fail "SDC $sdc of mode $mode not found"
    }
    foreach corner $corners {
      set log $work/${mode}_$corner.log
      set ::env(CLOCK_SCENE) "$mode $corner"
      if { [catch { exec timeout 3600 openroad -no_init -no_splash -exit -threads 4 [info script] >& $log }] } {
        set status [lindex $::errorCode 2]
        set reason [expr {$status == 124 ? "timed out" : "stopped"}]
        puts [exec tail -5 $log]
        fail "$mode $corner: openroad $reason (log $log)"
      }
      set summary ""
      set channel [open $log]
      while { [gets $channel line] >= 0 } {
        if { [regexp {^clock_tree: } $line] } {
          puts $line
        } elseif { [regexp {^SCENE (\d+)$} $line -> over] } {
          set summary $over
        }
      }
      close $channel
      if { $summary eq "" } {
        fail "$mode $corner: no result (log $log)"
      }
      incr failed $summary
      incr scenes
    }
  }
  if { $failed } {
    fail "$failed limits missed in [dict keys $modes] at [join $corners {, }], $database"
  }
  puts "clock_tree: PASS: [dict keys $modes] at [join $corners {, }] within every limit, $database"
  exit 0
}

lassign $::env(CLOCK_SCENE) mode corner
set sdc [dict get $modes $mode]
set over 0

proc report { message } {
  global mode corner
  puts "clock_tree: $mode $corner: $message"
}

proc miss { message } {
  global over
  incr over
  report "OVER: $message"
}

# max_transition of each cell pin and the library's default, from a Liberty file
proc read_transition_limits { file limits_name } {
  upvar $limits_name limits
  set channel [open $file]
  set groups {}
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $line -> kind name] } {
      lappend groups [list $kind $name]
    } elseif { [regexp {^\s*(default_max_transition|max_transition)\s*:\s*"?([0-9.eE+-]+)"?\s*;} $line -> key value] } {
      set cell ""
      set pin ""
      foreach group $groups {
        lassign $group kind name
        switch $kind {
          cell { set cell $name }
          pin - bus { set pin [regsub {\[\d+\]$} $name ""] }
        }
      }
      if { $key eq "default_max_transition" } {
        set limits(default) $value
      } elseif { $cell ne "" && $pin ne "" } {
        set limits($cell/$pin) $value
      }
    } elseif { [regexp {max_transition} $line] } {
      close $channel
      fail "unparsed line in $file: $line"
    }
    set closing [regexp -all {\}} $line]
    set opening [regexp -all {\{} $line]
    if { $opening > 1 || ($opening == 1 && ![regexp {^\s*\w+\s*\(} $line]) } {
      close $channel
      fail "unparsed line in $file: $line"
    }
    if { $closing } {
      set groups [lrange $groups 0 end-$closing]
    }
  }
  close $channel
}

# Design and libraries
read_db $database
set limits(default) ""
set cell_library $libraries/[dict get $cell_corners $corner]
read_liberty $cell_library
read_transition_limits $cell_library limits
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      set file $libraries/sg13g2_sram/lib/[$master getName]_[dict get $macro_corners $corner].lib
      if { ![file exists $file] } {
        fail "no Liberty for macro [$master getName] at $corner ($file)"
      }
      read_liberty $file
      read_transition_limits $file macro_limits
      foreach key [array names macro_limits] {
        if { $key ne "default" } {
          set limits($key) $macro_limits($key)
        } else {
          set macro_default([$master getName]) $macro_limits(default)
        }
      }
      unset macro_limits
    }
  }
}

read_sdc $sdc
set_propagated_clock [all_clocks]
if { $spef_folder ne "" } {
  set spef $spef_folder/[dict get $spef_corners $corner].spef
}
if { $spef ne "" } {
  read_spef $spef
  report "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  report "parasitics estimated from placement"
}

# Core clock sinks
set core_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_full_name $source] eq "clk" } {
      set core_clock $clock
    }
  }
}
if { $core_clock eq "" } {
  fail "$mode $corner: no clock on port clk in $sdc"
}
set sinks [all_registers -clock $core_clock -clock_pins]
if { ![llength $sinks] } {
  fail "$mode $corner: clk reaches no register"
}

# Insertion delay and skew from the late arrival at every sink
# A register behind a clock gate whose enable is held by case analysis gets no clock in this
# mode and is counted apart.
set earliest ""
set latest ""
set stopped 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    fail "$mode $corner: unreadable arrival '$arrival' at [get_full_name $pin]"
  }
  if { abs($arrival) > 1e6 } {
    incr stopped
    continue
  }
  set arrivals($pin) $arrival
  if { $earliest eq "" || $arrival < $arrivals($earliest) } {
    set earliest $pin
  }
  if { $latest eq "" || $arrival > $arrivals($latest) } {
    set latest $pin
  }
}
if { $latest eq "" } {
  fail "$mode $corner: the clock reaches none of the [llength $sinks] sinks of clk"
}
set insertion $arrivals($latest)
set skew [expr {$arrivals($latest) - $arrivals($earliest)}]
report [format "%d sinks of clk (%d stopped), insertion delay %.3f ns at %s, skew %.3f ns (%s to %s)" \
  [llength $sinks] $stopped $insertion [get_full_name $latest] $skew [get_full_name $earliest] [get_full_name $latest]]
if { $insertion > $max_insertion } {
  miss [format "insertion delay %.3f ns over %.1f ns" $insertion $max_insertion]
}
if { $skew > $max_skew } {
  miss [format "skew %.3f ns over %.2f ns" $skew $max_skew]
}

# SRAM capture registers
# Each A_DOUT bit goes to its capture register directly or through buffers only.
set srams 0
set worst_capture 0.0
foreach pin [array names arrivals] {
  set sram [get_cells -of_objects $pin]
  if { ![[[sta::sta_to_db_inst $sram] getMaster] isBlock] } {
    continue
  }
  incr srams
  set clock_arrival $arrivals($pin)
  set captures 0
  set capture_skew 0.0
  foreach output [get_pins -of_objects $sram -filter "direction == output"] {
    set pending [list $output]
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
          continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if { [get_property $load lib_pin_name] ne "D" || $clock_pin eq "" || ![info exists arrivals($clock_pin)] } {
          continue
        }
        incr captures
        set difference [expr {abs($arrivals($clock_pin) - $clock_arrival)}]
        if { $difference > $capture_skew } {
          set capture_skew $difference
          set widest $clock_pin
        }
      }
    }
  }
  if { !$captures } {
    miss "[get_full_name $sram] has no capture register on clk"
    continue
  }
  if { $capture_skew > $worst_capture } {
    set worst_capture $capture_skew
  }
  if { $capture_skew > $max_capture_skew } {
    miss [format "%s to its %d capture registers %.3f ns (at %s), over %.1f ns" \
      [get_full_name $pin] $captures $capture_skew [get_full_name $widest] $max_capture_skew]
  }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macros
  }
}
if { $srams != $macros } {
  miss "only $srams of $macros SRAMs are clocked by clk"
}
report [format "%d SRAMs, widest skew to their capture registers %.3f ns" $srams $worst_capture]

# Clock slew limit
set sdc_limit ""
set channel [open $sdc]
while { [gets $channel line] >= 0 } {
  if { [regexp {^\s*set_max_transition\s} $line] && [regexp {\-clock_path} $line] } {
    if { ![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> sdc_limit] } {
      close $channel
      fail "unparsed line in $sdc: $line"
    }
  }
}
close $channel
if { $sdc_limit ne "" } {
  report "clock slew limit $sdc_limit ns from set_max_transition -clock_path in $sdc"
} else {
  report "$sdc sets no set_max_transition -clock_path, so clock slews are held to the Liberty max_transition"
}

# Clock tree pins from both clock ports through buffers, inverters and clock gates
set tree_pins {}
set pending {}
foreach port [get_ports -quiet {clk fw_clk}] {
  lappend pending [get_nets [[[sta::sta_to_db_port $port] getNet] getName]]
}
array set visited {}
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [info exists visited($net)] } {
    continue
  }
  set visited($net) 1
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend tree_pins $pin
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate] } {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pending [get_nets -of_objects $output]
      }
    }
  }
}

# Slew at every clock tree pin against its limit
set slew_misses 0
set worst_margin ""
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port $cell/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
  if { $sdc_limit ne "" } {
    set limit $sdc_limit
  } elseif { [info exists limits($port)] } {
    set limit $limits($port)
  } elseif { [info exists macro_default($cell)] } {
    set limit $macro_default($cell)
  } elseif { $limits(default) ne "" } {
    set limit $limits(default)
  } else {
    fail "$mode $corner: no max_transition for $port"
  }
  set margin [expr {$limit - $slew}]
  if { $worst_margin eq "" || $margin < $worst_margin } {
    set worst_margin $margin
    set worst_pin $pin
    set worst_slew $slew
    set worst_limit $limit
  }
  if { $margin < 0 } {
    incr slew_misses
    if { $slew_misses <= 10 } {
      miss [format "slew %.3f ns at %s, limit %.3f ns" $slew [get_full_name $pin] $limit]
    }
  }
}
if { $slew_misses > 10 } {
  report "[expr {$slew_misses - 10}] more clock pins over their slew limit"
  incr over [expr {$slew_misses - 10}]
}
report [format "%d clock tree pins, least margin with a slew of %.3f ns against %.3f ns at %s" \
  [llength $tree_pins] $worst_slew $worst_limit [get_full_name $worst_pin]]

# Register clock slew at typical against the tree's budget
if { $corner eq "typ" } {
  set worst_register_slew 0.0
  set worst_register ""
  set register_misses 0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if { $slew > $worst_register_slew } {
      set worst_register_slew $slew
      set worst_register $pin
    }
    if { $slew > $max_register_slew_typ } {
      incr register_misses
      if { $register_misses <= 10 } {
        miss [format "register clock slew %.3f ns at %s over the budget of %.3f ns" $slew [get_full_name $pin] $max_register_slew_typ]
      }
    }
  }
  if { $worst_register eq "" } {
    fail "$mode $corner: no register clock slew read"
  }
  if { $register_misses > 10 } {
    report "[expr {$register_misses - 10}] more register clock pins over the budget"
    incr over [expr {$register_misses - 10}]
  }
  report [format "register clock slew at most %.3f ns (%s), budget %.3f ns" $worst_register_slew \
    [get_full_name $worst_register] $max_register_slew_typ]
}

puts "SCENE $over"

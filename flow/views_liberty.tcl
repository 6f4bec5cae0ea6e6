# Liberty timing model of dpe at one corner

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Constraints without the clock ports' driving cells
# write_timing_model counts a clock port's driver into every arc of the model, while the chip's
# own clock tree drives these ports.
set flow_sdc [open $::env(VIEW_SDC)]
set model_sdc [file tempfile model_sdc_name]
set dropped 0
foreach line [split [read $flow_sdc] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|fw_clk)\}\]$} $line]} {
    incr dropped
  } else {
    puts $model_sdc $line
  }
}
close $flow_sdc
close $model_sdc
if {$dropped != 2} {
  error "expected the driving cells of clk and fw_clk in $::env(VIEW_SDC), found $dropped"
}
read_sdc $model_sdc_name
file delete $model_sdc_name

# Sign-off's extraction of this corner
# The extraction leaves out nets without a load (spare and clock-load outputs, unread inputs). Any
# other net without parasitics means that the extraction belongs to another database.
read_spef $::env(VIEW_SPEF)
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set block [ord::get_db_block]
set loaded 0
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[incr loaded] <= 20} {
      puts "unannotated: $name"
    }
  }
}
puts [lindex [split $report "\n"] 0]
if {$loaded > 0} {
  error "$::env(VIEW_SPEF) leaves $loaded pins on loaded nets of $::env(VIEW_ODB) without parasitics"
}

# The model's arcs carry the clock tree's insertion delay, and no source latency.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dpe $::env(VIEW_OUT)

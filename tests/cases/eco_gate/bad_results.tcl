# Bad results for the ECO's pass gate (flow/eco_common.tcl, dpe_eco_gate_judge), each of which
# must be refused, and one good result, which must pass. Run with tclsh from the project root;
# prints each verdict and exits 1 if any bad result passes or the good one fails.
source flow/eco_common.tcl
set work [expr {[llength $argv] ? [lindex $argv 0] : "build/checks/cases"}]
file mkdir $work
set input $work/eco_gate_input.txt
set channel [open $input w]
puts $channel "insertion 2.600 earliest 2.050 skew 0.550 near_limit_nets 0"
close $channel
set wrong 0
foreach {name latest skew near final expected} {
  skew_spent          2.650 0.700 0 0 refused
  insertion_spent     2.800 0.500 0 0 refused
  final_over_budget   2.600 0.650 0 1 refused
  final_near_limit    2.600 0.500 3 1 refused
  good_result         2.620 0.560 0 1 passed
} {
  set failures [dpe_eco_gate_judge $latest $skew $near $input $final]
  set verdict [expr {[llength $failures] ? "refused" : "passed"}]
  puts "eco_gate: $name $verdict: [join $failures {; }]"
  if { $verdict ne $expected } {
    puts "eco_gate: WRONG: $name should be $expected"
    incr wrong
  }
}
# An unparsed input file must stop the gate too
set channel [open $input w]
puts $channel "insertion two"
close $channel
if { ![catch { dpe_eco_gate_judge 2.6 0.5 0 $input 0 } message] } {
  puts "eco_gate: WRONG: an unparsed input file was accepted"
  incr wrong
} else {
  puts "eco_gate: unparsed input refused: $message"
}
if { $wrong } {
  puts "eco_gate: FAIL: $wrong verdicts wrong"
  exit 1
}
puts "eco_gate: every bad result refused, the good one passed"

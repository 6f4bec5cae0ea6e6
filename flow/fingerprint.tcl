# Fingerprint of a stage's database, so that two builds can be compared stage by stage
# Usage: FINGERPRINT_DB=DB.odb [FINGERPRINT_STAGE=NAME] openroad -no_init -exit flow/fingerprint.tcl
# Prints one line (FLW 931): instances, standard cells, nets, routed wire length, the SHA-1 of
# the placement (each instance's name, cell, place, orientation and status, sorted by name) and
# the SHA-1 of the routing (each routed net's name, wire length and count of wire elements,
# sorted by name; "unrouted" where no net has a wire). The hashes do not depend on the order in
# which the database holds its objects, nor on the file's bytes. Exits 1 on a missing database.
package require sha1

if { ![info exists ::env(FINGERPRINT_DB)] || ![file exists $::env(FINGERPRINT_DB)] } {
  puts "fingerprint: FAIL: FINGERPRINT_DB is not set or not found"
  exit 1
}
set stage [expr {[info exists ::env(FINGERPRINT_STAGE)] ? $::env(FINGERPRINT_STAGE)
  : [file rootname [file tail $::env(FINGERPRINT_DB)]]}]
read_db $::env(FINGERPRINT_DB)
set block [ord::get_db_block]
if { $block eq "NULL" } {
  puts "fingerprint: FAIL: $::env(FINGERPRINT_DB) holds no block"
  exit 1
}

set places {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP} } {
    incr cells
  }
  lappend places [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set routes {}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set net_length [$wire length]
  incr length $net_length
  lappend routes [list [$net getName] $net_length [$wire count]]
}
set placement [sha1::sha1 -hex [join [lsort -index 0 $places] "\n"]]
set routing [expr {[llength $routes] ? [sha1::sha1 -hex [join [lsort -index 0 $routes] "\n"]] : "unrouted"}]
utl::info FLW 931 [format "fingerprint %s: %d instances, %d standard cells, %d nets, %.0f um routed, placement %s, routing %s" \
  $stage [llength [$block getInsts]] $cells [llength [$block getNets]] \
  [expr {double($length) / [$block getDbUnitsPerMicron]}] [string range $placement 0 15] \
  [string range $routing 0 15]]

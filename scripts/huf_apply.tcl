# Applies flow/huf_edit.tcl to a copy of a routed database and writes its netlist and database
# Run: openroad -exit scripts/huf_apply.tcl with HUF_INPUT, HUF_OUTPUT (a folder) and DPE_ROOT set.
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
}
read_db $::env(HUF_INPUT)
set block [ord::get_db_block]

# Diodes come off their nets around the edit, as in route_eco.tcl.
set diodes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
    set term [$inst findITerm A]
    set net [$term getNet]
    if { $net ne "NULL" } {
      lappend diodes $term [$net getName]
      $term disconnect
    }
  }
}

source $::env(DPE_ROOT)/flow/huf_edit.tcl

foreach {term name} $diodes {
  $term connect [$block findNet $name]
}
write_verilog $::env(HUF_OUTPUT)/huf_patched.v
write_db $::env(HUF_OUTPUT)/huf_patched.odb

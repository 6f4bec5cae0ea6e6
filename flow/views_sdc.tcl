# Constraints of one dpe mode, with the port budgets resolved on the final layout

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The mode's SDC counts port delays from the mean clock arrival, which only a built tree gives.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)

# One mode's working constraints, read on the final layout with sign-off's
# parasitics at every corner, written out with every value resolved.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The ports' reference pin is the register nearest the mean clock arrival
# at all three corners at once, since the written file serves them all.
write_sdc -no_timestamp $::env(FLOW_OUTPUT)

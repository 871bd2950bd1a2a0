source flow/load.tcl
set ::clock_tree_built 1
read_stage 9_fill

# An engineering change is a Tcl file given as ECO=FILE to make; without one the database passes unchanged.
if {[info exists ::env(ECO)] && $::env(ECO) ne ""} {
  source $::env(ECO)
}
write_stage 10_eco

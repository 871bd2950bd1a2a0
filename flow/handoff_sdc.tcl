source flow/load.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set sdc_files [list constraints/$mode.sdc]
read_db $out/10_eco.odb
read_flow_sdc 0
set_propagated_clock [all_clocks]
write_sdc $out/${design_name}_$mode.sdc

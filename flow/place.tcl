source flow/load.tcl
source flow/regions.tcl
source flow/scan_chains.tcl
source flow/report.tcl
read_stage 4_pdn
read_outline
puts "TIME start [clock seconds]"

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density {*}$place_options
puts "TIME gpl [clock seconds]"

# LEGALIZATION
# Cells are legalized here already, so that chains are stitched and the floorplan judged on real positions.
detailed_placement
check_placement -verbose

# SCAN CHAINS
set chains [stitch_scan_chains]
check_constraints
puts "TIME stitch [clock seconds]"

# REPORT
estimate_parasitics -placement
set chain_report [open $reports/5_scan_chains.txt w]
puts $chain_report "chain clock flops last"
foreach chain $chains { puts $chain_report [join $chain " "] }
close $chain_report
puts "TIME rc [clock seconds]"
write_report $reports/5_place.txt
puts "TIME report [clock seconds]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_place_paths.txt

write_stage 5_place

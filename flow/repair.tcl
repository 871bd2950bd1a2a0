source flow/load.tcl
source flow/regions.tcl
read_stage 5_place
read_outline
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells [concat $dont_use_cells $repair_dont_use]]
estimate_parasitics -placement

source flow/rebuffer.tcl

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
repair_design -slew_margin $slew_margin
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The second pass only sizes, swaps pins and clones, so that it cannot build new chains.
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
remove_rebuffer_chains
repair_timing -setup -setup_margin $setup_margin -skip_buffering {*}$repair_options
remove_rebuffer_chains
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source flow/report.tcl
write_report $reports/6_repair.txt
write_stage 6_repair

source flow/load.tcl
source flow/regions.tcl
read_stage 5_place
read_outline
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source flow/report.tcl
write_report $reports/6_repair.txt
write_stage 6_repair

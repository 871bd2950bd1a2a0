source flow/load.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb

# Functional mode, with both scan controls held at 0 as sign-off holds them
set ::scan_free 0
foreach file $sdc_files { read_sdc $file }
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# One path for each of the worst setup endpoints, with every pin's arrival and place, for paths_by_unit.py
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -fields {input_pin} \
  -digits 4 -format json > $reports/paths_$stage.json

# The same endpoints with wires of next to no resistance and capacitance: the arrival that the cells alone give
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
  lappend endpoints [$path_end pin]
}
set_wire_rc -signal -resistance 1e-12 -capacitance 1e-12
set_wire_rc -clock -resistance 1e-12 -capacitance 1e-12
estimate_parasitics -placement
report_checks -path_delay max -to $endpoints -group_path_count [llength $endpoints] \
  -endpoint_path_count 1 -sort_by_slack -digits 4 -format json > $reports/paths_${stage}_nowire.json

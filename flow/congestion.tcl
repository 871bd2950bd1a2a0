source flow/load.tcl
source flow/regions.tcl
read_stage 6_repair
read_outline
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE AT PLACEMENT
# A trial route of the repaired placement with ideal clocks, for the congestion map only; nothing is saved.
global_route -congestion_report_file $reports/6_congestion.rpt -allow_congestion -congestion_iterations 10 -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3

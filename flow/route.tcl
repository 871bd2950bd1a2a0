source flow/load.tcl
source flow/regions.tcl
source flow/report.tcl
source flow/rebuffer.tcl
set ::clock_tree_built 1
read_stage 7_cts
read_outline
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Overflow is reported rather than fatal, so that the congestion map and the timing below are written anyway.
# More overflow iterations made the route worse here, not better: on the tree's database of 01e3952, 10 iterations
# took 3.5 minutes and left 3,131 overflows, and 60 took 37 minutes and left 6,632, 5,892 of them in cells without
# capacity (a few dozen nets laid through the notch and straight over memories). The electrical repair on the
# 60-iteration route had not ended after 20 minutes, and on the 10-iteration route it took 4 minutes.
# OVERFLOW_ITERATIONS and ROUTE_ITERATIONS bound a trial run; the stage's stamp hashes their values.
set overflow_iterations [expr {[info exists ::env(OVERFLOW_ITERATIONS)] ? $::env(OVERFLOW_ITERATIONS) : 10}]
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $drt_iterations}]
global_route -guide_file $out/8_route.guide -congestion_report_file $reports/8_congestion.rpt -allow_congestion \
  -congestion_iterations $overflow_iterations -verbose
# The incremental routes below, and the antenna rounds', keep to 10.
grt::set_congestion_iterations 10
estimate_parasitics -global_routing
write_report $reports/8_global_route_before_repair.txt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Detoured nets load drivers that placement sized for straight wires. With the record channel, setup with ideal
# clocks read -9.35 ns at global route against -1.53 ns at placement, behind size-1 gates driving about 0.2 pF
# with 2.7 ns slews; sign-off of the first full pass counted 436 slew and 125 capacitance misses and -0.79 ns of
# hold. Electrical repair, and then setup and hold repair, run on the global route's parasitics; after each, the
# legalizer settles the new cells and only the nets that changed are routed again.
set_dont_use [get_lib_cells [concat $dont_use_cells $repair_dont_use]]
repair_design -slew_margin $slew_margin
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Setup repair on the same parasitics. On the repaired placement of 688aa46 (ideal clocks) electrical repair left
# -1.652 ns of setup after global route, on sequencer paths through wires of about 0.3 pF, and setup repair brought
# it to -0.590 ns in about five minutes; it then spent more than ten on the total slack of 1,698 endpoints with the
# worst unchanged, so it works only on the worst tenth of them.
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 {*}$repair_options
remove_rebuffer_chains {} -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -skip_buffering {*}$repair_options
remove_rebuffer_chains {} -global_routing
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental -allow_congestion
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_congestion_repaired.rpt
estimate_parasitics -global_routing
write_report $reports/8_global_route.txt

# Guides through the notch, or across a memory on the layers that it blocks, mean that the router did not
# honour an obstruction; they are counted for the first route and for the repaired one.
write_guides $out/8_route_repaired.guide
foreach guide {8_route 8_route_repaired} {
  catch {exec python3 flow/guide_check.py $out/$guide.guide $reports/2_floorplan.txt} result
  puts "guides of $guide:\n$result"
}

# ANTENNAS
# Without -allow_congestion the incremental route after each round widens its set of nets around the overflow again
# and again (over twenty minutes without an end on 1,700 nets).
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion

# FILL
# Fillers go in before detailed routing, where they route clean; the kit's decap cells stay out.
filler_placement $filler_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/8_antennas.rpt

write_stage 8_route

source flow/load.tcl
source flow/regions.tcl
set ::clock_tree_built 1
read_stage 8_route
read_outline
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# ANTENNAS
# Long nets that the detailed router rerouted can break the rule again; each round is repaired and rerouted.
# A round's reroute gets 20 iterations, as shorts that it cannot clear would otherwise keep it at the full count
# for over an hour a round; ROUTE_ITERATIONS, where a trial run sets it, bounds these reroutes too. The reroute
# also works on every violation that the route left, so the rounds wait for a route without violations: on the
# first full pass one round ran 73 minutes over the route's 588 shorts and was stopped.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
set round_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? min(20, $::env(ROUTE_ITERATIONS)) : 20}]
set route_violations 0
if {[file exists $reports/8_route_drc.rpt]} {
  set drc_report [open $reports/8_route_drc.rpt]
  while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr route_violations }
  }
  close $drc_report
} else {
  puts "no violation report from the route stage: the antenna rounds run"
}
if {$route_violations > 0 && $antenna_rounds > 0} {
  puts "antenna rounds skipped: the route left $route_violations violations"
  set antenna_rounds 0
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {[check_antennas -report_file $reports/9_antennas_$round.rpt] == 0} break
  remove_fillers
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $reports/9_route_drc_$round.rpt -droute_end_iter $round_iterations
}
check_antennas -report_file $reports/9_antennas.rpt
global_connect

# Extraction drops the router's patches, so the database is written first.
write_stage 9_fill

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/9_fill.spef
# The kit's rules give nominal RC. Sign-off times the slow corner with every capacitance scaled by 1.12 and the
# fast by 0.88, through the SPEF's C_UNIT, so each corner here reads the same scaled copy.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $out/9_fill.spef > $out/9_fill_$corner.spef
  if {[exec grep -m1 C_UNIT $out/9_fill_$corner.spef] ne "*C_UNIT $scale PF"} { error "no C_UNIT line to scale in 9_fill.spef" }
  read_spef -corner $corner $out/9_fill_$corner.spef
}
source flow/report.tcl
write_report $reports/9_finish.txt

# CORRELATE_STAGE names the database, CORRELATE_ENDPOINTS a file of endpoint pins (first column) and
# CORRELATE_VIEWS a list of views: a SPEF file, "placement" or "global_routing".
# Guides read from a file give no parasitics, so the global-routing view routes the stage afresh.
source flow/load.tcl
set ::clock_tree_built 1
read_stage $::env(CORRELATE_STAGE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set corner [sta::find_scene slow]

set endpoints {}
set listing [open $::env(CORRELATE_ENDPOINTS)]
while {[gets $listing line] >= 0} {
  if {[string trim $line] ne ""} { lappend endpoints [lindex [split $line \t] 0] }
}
close $listing

# Worst wire on the path: its delay from driver to load pin, and the load on that driver at the slow corner.
# The timer keeps no arrivals on a path's pins, so the figures come from its report (ns, fF).
proc path_figures {pin} {
  if {[llength [get_pins -quiet $pin]] == 0} { return {absent - - -} }
  sta::redirect_string_begin
  report_checks -to [get_pins $pin] -path_delay max -fields {capacitance input_pin} -digits 4 -scenes slow
  set text [sta::redirect_string_end]
  set slack unconstrained
  set worst_wire 0.0
  set worst_load -
  set worst_pin -
  set load -
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} { set slack [format %.3f $value] }
    if {[regexp {data arrival time} $line]} { set load - }
    if {![regexp {^\s*([-\d.\s]+)\s[v^]\s+(\S+)\s+\(} $line -> numbers name]} continue
    set numbers [regexp -all -inline {\S+} $numbers]
    if {[llength $numbers] == 3} {
      set load [lindex $numbers 0]
    } elseif {[llength $numbers] == 2 && $load ne "-" && [lindex $numbers 0] > $worst_wire} {
      set worst_wire [lindex $numbers 0]
      set worst_load $load
      set worst_pin $name
    }
  }
  list $slack [format %.3f $worst_wire] $worst_load $worst_pin
}

# Every signal net's wire capacitance at the slow corner, pF.
proc total_wire_cap {} {
  global corner
  set total 0.0
  foreach net [get_nets *] { set total [expr {$total + [$net wire_capacitance $corner max]}] }
  expr {$total * 1e12}
}

set table [open $::env(CORRELATE_OUT) w]
foreach view $::env(CORRELATE_VIEWS) {
  switch -- $view {
    placement { estimate_parasitics -placement }
    global_routing {
      foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
      global_route -allow_congestion -congestion_iterations 10
      estimate_parasitics -global_routing
    }
    default { read_spef $view }
  }
  set worst [format %.3f [worst_slack -max]]
  puts $table "view\t$view\tworst\t$worst\twire_cap_pF\t[format %.1f [total_wire_cap]]"
  foreach pin $endpoints { puts $table "path\t$view\t$pin\t[join [path_figures $pin] \t]" }
  flush $table
}
close $table

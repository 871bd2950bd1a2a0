source flow/load.tcl
source flow/regions.tcl
read_stage 5_place
read_outline
check_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells [concat $dont_use_cells $repair_dont_use]]
estimate_parasitics -placement

# Setup repair can string its buffers in series on one path, each driving only the next, and then fails on that
# path (65 in a row were seen). Chains of rebuffer_chain_length or more are removed by name after each pass.
# remove_buffers without names strips every buffer in the design, so it is called only with a list.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [lindex [repair_buffer_pins $inst] 0]
    if {$input ne "" && [string match rebuffer* [[$input getInst] getName]]} continue
    set chain {}
    set buffer $inst
    while {$buffer ne ""} {
      lappend chain [$buffer getName]
      set next ""
      foreach load [lindex [repair_buffer_pins $buffer] 1] {
        if {[string match rebuffer* [[$load getInst] getName]]} {
          set next [$load getInst]
          break
        }
      }
      set buffer $next
    }
    if {[llength $chain] >= $::rebuffer_chain_length} { lappend names {*}$chain }
  }
  return $names
}

# Driver pin of a buffer's input net and the load pins of its output net
proc repair_buffer_pins {inst} {
  set driver ""
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isInputSignal] && [$other isOutputSignal]} { set driver $other }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} { lappend loads $other }
    }
  }
  return [list $driver $loads]
}

proc remove_rebuffer_chains {} {
  set names [rebuffer_chains]
  puts "rebuffer chains: [llength $names] buffers removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    estimate_parasitics -placement
  }
}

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

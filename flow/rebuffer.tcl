# Setup repair can string its buffers in series on one path, each driving only the next, and then fails on that
# path (65 in a row were seen after placement, 56 after the clock tree's repair on the intake's byte count). Chains
# of rebuffer_chain_length or more are removed by name after each setup repair that may buffer, and the repair runs
# again without buffering. remove_buffers without names strips every buffer in the design, so it is called only
# with a list. Instances named in the dict `old` (those that a routed database already held) are left alone.
proc rebuffer_chains {{old {}}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [dict exists $old [$inst getName]]} continue
    set input [lindex [repair_buffer_pins $inst] 0]
    if {$input ne "" && [string match rebuffer* [[$input getInst] getName]]
        && ![dict exists $old [[$input getInst] getName]]} continue
    set chain {}
    set buffer $inst
    while {$buffer ne ""} {
      lappend chain [$buffer getName]
      set next ""
      foreach load [lindex [repair_buffer_pins $buffer] 1] {
        if {[string match rebuffer* [[$load getInst] getName]] && ![dict exists $old [[$load getInst] getName]]} {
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

# `parasitics` is the estimate_parasitics option of the stage, or empty where the stage's repairs estimate their own.
proc remove_rebuffer_chains {{old {}} {parasitics -placement}} {
  set names [rebuffer_chains $old]
  puts "rebuffer chains: [llength $names] buffers removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
  }
}

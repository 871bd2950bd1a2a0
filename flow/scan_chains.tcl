# Chains are stitched from placed positions: strips of scan_strip um are walked alternately east and west,
# bottom to top, and the walk is cut into equal chains. The clk_stc flops form chain scan_stc_chain alone.

proc clock_source {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName] ($master)"
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# A first stage takes a foreign clock's flop, or a constant as a reset synchronizer does.
proc is_first_stage {inst domain domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[dict exists $domains [$driver getName]] && [dict get $domains [$driver getName]] ne $domain} { return 1 }
  }
  return 0
}

proc stitch_scan_chains {} {
  global scan_chains scan_stc_chain scan_strip dbu
  set block [ord::get_db_block]
  set domains {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni {clk_core clk_stc}} { error "flop [$inst getName] is clocked from '$source'" }
    dict set domains [$inst getName] $source
    lappend flops $inst
  }

  set walk {clk_core {} clk_stc {}}
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($scan_strip * $dbu))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  foreach entry $keyed {
    set inst [lindex $entry 2]
    dict lappend walk [dict get $domains [$inst getName]] $inst
  }

  set core_flops [dict get $walk clk_core]
  set core_chains [expr {$scan_chains - 1}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_stc_chain} {
      dict set chains $chain [dict get $walk clk_stc]
      continue
    }
    set index [expr {$chain > $scan_stc_chain ? $chain - 1 : $chain}]
    set end [expr {($index + 1) * [llength $core_flops] / $core_chains}]
    dict set chains $chain [lrange $core_flops $start [expr {$end - 1}]]
    set start $end
  }

  set summary {}
  dict for {chain members} $chains {
    set domain [expr {$chain == $scan_stc_chain ? "clk_stc" : "clk_core"}]
    # A chain must not end on a synchronizer's first stage, whose output would then reach a port.
    set last [expr {[llength $members] - 1}]
    if {[is_first_stage [lindex $members end] $domain $domains]} {
      while {$last > 0 && [is_first_stage [lindex $members $last] $domain $domains]} { incr last -1 }
      set tail [lindex $members $last]
      set members [concat [lreplace $members $last $last] [list $tail]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    $port connect $previous
    lappend summary [list $chain $domain [llength $members] [[lindex $members end] getName]]
  }
  return $summary
}

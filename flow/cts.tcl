source flow/load.tcl
source flow/regions.tcl
source flow/rebuffer.tcl
read_stage 6_repair
read_outline
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set db [ord::get_db]

# PLACES
# A buffer over a memory or its halo would be moved far by the legalizer, so it is pushed north or south out of
# the memories first, whichever is nearer.
set keep_out [expr {max($halo_side, $halo_pin) + 5.0}]
set memory_boxes [lmap inst [memory_insts] { box_um [$inst getBBox] }]
proc clear_of_memories {x y} {
  global keep_out memory_boxes
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $memory_boxes {
      lassign $box x0 y0 x1 y1
      if {$x < $x0 - $keep_out || $x > $x1 + $keep_out || $y < $y0 - $keep_out || $y > $y1 + $keep_out} continue
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - $keep_out : $y1 + $keep_out}]
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

proc new_buffer {name master x y input output} {
  global block db dbu
  lassign [clear_of_memories $x $y] x y
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc centre {iterm} {
  lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# BRANCHES
# Sinks on a clock port's net (register clock pins, clock gates and memories) form one branch for each lane, by the
# lane index in the name, and one for each of the top level's units. A unit with few sinks joins the branch whose
# centre is nearest. Each branch's tap stands at the centroid of its sinks.
proc branch_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [centre $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

proc clock_branches {net} {
  set branches [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      set branch lane$lane
    } else {
      set branch [lindex [split $name .] 0]
    }
    dict lappend branches $branch $iterm
  }
  set large [dict filter $branches script {branch sinks} { expr {[llength $sinks] >= $::clock_branch_min_sinks} }]
  if {![dict size $large]} { return $branches }
  set centres [dict map {branch sinks} $large { branch_centre $sinks }]
  dict for {branch sinks} $branches {
    if {[dict exists $large $branch]} continue
    lassign [branch_centre $sinks] x y
    set nearest ""
    set best 1e12
    dict for {other point} $centres {
      lassign $point cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    dict lappend large $nearest {*}$sinks
  }
  return $large
}

# CLOCK GATES
# A gate drives its whole gated tree, and sg13g2_slgcp_1 is weak. Left beside its enable logic, up to 700 um from its
# registers, it drove the root of that tree with 430 to 470 ps of slew at the typical corner. Each gate is moved to
# the centroid of the registers that it clocks, and the longer enable wire is left to timing repair.
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {![llength $loads]} continue
  lassign [clear_of_memories {*}[branch_centre $loads]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# TRUNK
# A buffer at the pin drives one chain for each branch, straight along x and then along y, whose last buffer
# stands at the tap. Every chain has the stage count of the longest, so that the taps see about the same delay.
# The tree builder traces the clock through these buffers and balances the branch trees below them. Stacked at
# one place, the chains' first buffers lost their input in the tree builder, so none stands at the pin.
proc trunk_chain {prefix input x0 y0 x1 y1 stages} {
  set net $input
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set leg [expr {abs($x1 - $x0)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $leg} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $leg)}]
    }
    set next [new_clock_net ${prefix}_$stage]
    new_buffer ${prefix}_buf_$stage $::clock_root_buffer $x $y $net $next
    set net $next
  }
  return $net
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set trunk_report [open $reports/7_cts_trunk.txt w]
puts $trunk_report [format "%-9s %-14s %6s %8s %8s %8s %6s" clock branch sinks tap_x tap_y length stages]
foreach port {clk_core clk_stc} {
  set net [[$block findBTerm $port] getNet]
  set branches [clock_branches $net]
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set pin_x [expr {min(max($pin_x / double($dbu), $core_x0 + $keep_out), $core_x1 - $keep_out)}]
  set pin_y [expr {min(max($pin_y / double($dbu), $core_y0 + $keep_out), $core_y1 - $keep_out)}]
  lassign [clear_of_memories $pin_x $pin_y] pin_x pin_y
  set taps [dict map {branch sinks} $branches { clear_of_memories {*}[branch_centre $sinks] }]
  set longest 0.0
  dict for {branch point} $taps {
    lassign $point x y
    set longest [expr {max($longest, abs($x - $pin_x) + abs($y - $pin_y))}]
  }
  set stages [expr {max(1, int(ceil($longest / $clock_root_distance)))}]
  dict for {branch sinks} $branches {
    foreach iterm $sinks { $iterm disconnect }
  }
  set root [new_clock_net ${port}_root]
  new_buffer ${port}_root_buf $clock_root_buffer $pin_x $pin_y $net $root
  dict for {branch point} $taps {
    lassign $point x y
    set tap [trunk_chain ${port}_$branch $root $pin_x $pin_y $x $y $stages]
    foreach iterm [dict get $branches $branch] { $iterm connect $tap }
    puts $trunk_report [format "%-9s %-14s %6d %8.1f %8.1f %8.1f %6d" $port $branch [llength [dict get $branches $branch]] \
      $x $y [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $stages]
  }
}
close $trunk_report

# TREES
# Below each tap the tree builder clusters the sinks by eight. Memories and clock gates go on a tree of their own,
# and the gated trees are balanced against the free ones.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_buffer sg13g2_buf_8 \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# LONG WIRES
# The tree builder leaves a few nets with wires of several hundred um (358 ps of slew at a register at the typical
# corner). Those over clock_wire_limit get buffers, and the weak buffers are barred for this. With them and a 150 um
# limit, 1,233 buffers went onto 596 nets and the mean insertion delay rose from 3.9 to 6.6 ns. The limit must stay
# above clock_root_distance, or the longer trunk chains get extra stages (0.7 ns on lane 0 at 300 um).
set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}]
estimate_parasitics -placement
set_dont_use $weak_buffers
repair_clock_nets -max_wire_length $clock_wire_limit
unset_dont_use $weak_buffers

# FANOUT
# The tree builder can leave a net that drives more than the Liberty limit of 8 (16 level-4 buffers of a small
# gated tree were seen on one net). Its loads are split by position among new buffers of the driver's kind.
proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc split_fanout {net} {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $loads] <= 8 || $driver eq ""} { return 0 }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set placed {}
  foreach iterm $loads { lappend placed [list {*}[centre $iterm] $iterm] }
  set placed [lsort -real -index 0 $placed]
  set master [[[$driver getInst] getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set name clk_split_[incr ::split_index]
    set output [new_clock_net $name]
    foreach member $members { [lindex $member 2] disconnect }
    new_buffer ${name}_buf $master [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $net $output
    foreach member $members { [lindex $member 2] connect $output }
  }
  return 1
}

set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { split_fanout $net }
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
remove_rebuffer_chains
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffering
remove_rebuffer_chains
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
source flow/report.tcl
write_report $reports/7_cts.txt
report_clock_skew > $reports/7_cts_skew.txt

# Clock nets over the Liberty fanout limit
set report [open $reports/7_cts_fanout.txt w]
set over 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  set count [input_count $net]
  if {$count > 8} {
    puts $report "[$net getName] $count"
    incr over
  }
}
puts $report "$over of $clock_nets clock nets drive more than 8 inputs"
close $report

# Tree cells by master, and the enables' setup slack at the clock gates
set report [open $reports/7_cts_tree.txt w]
set cells [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set master [$inst getMaster]
  dict incr cells [$master getName]
  dict lappend areas [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total_count 0
set total_area 0.0
dict for {master count} $cells {
  set area [tcl::mathop::+ {*}[dict get $areas $master]]
  puts $report [format "%-16s %6d %10.1f um2" $master $count $area]
  incr total_count $count
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-16s %6d %10.1f um2" total $total_count $total_area]
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name=~*lgcp*"] -filter "name==GATE"]
puts $report [format "clock gate enables: %d, worst setup slack %.3f ns" [llength $gate_pins] \
  [get_property [lindex [find_timing_paths -to $gate_pins -path_delay max] 0] slack]]
close $report
write_stage 7_cts

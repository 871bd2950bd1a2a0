source flow/load.tcl
source flow/regions.tcl
read_stage 6_repair
read_outline
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells $dont_use_cells]
set block [ord::get_db_block]
set db [ord::get_db]

# PLACES
# A buffer placed over a memory or its halo would be moved far by the legalizer, so every point of the trunk
# is pushed north or south out of the memories first, whichever is nearer.
set keep_out [expr {max($halo_side, $halo_pin) + 5.0}]
proc clear_of_memories {x y} {
  global keep_out
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach inst [memory_insts] {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x < $x0 - $keep_out || $x > $x1 + $keep_out || $y < $y0 - $keep_out || $y > $y1 + $keep_out} continue
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - $keep_out : $y1 + $keep_out}]
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# An x between x_low and x_high, or as near as can be, where an upright wire from y0 to y1 passes no memory.
proc open_column {x_low x_high y0 y1} {
  global core_left core_right arm_right band_top keep_out halo_side
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set right [expr {$high > $band_top ? $arm_right : $core_right}]
  set margin [expr {$keep_out - $halo_side}]
  set best [expr {($x_low + $x_high) / 2}]
  set best_cost 1e12
  foreach interval [free_intervals $core_left $right $low $high] {
    lassign $interval a b
    set a [expr {$a + $margin}]
    set b [expr {$b - $margin}]
    if {$a > $b} continue
    set from [expr {max($a, $x_low)}]
    set to [expr {min($b, $x_high)}]
    if {$from <= $to} { return [expr {($from + $to) / 2}] }
    set x [expr {$to < $from && $b < $x_low ? $b : $a}]
    set cost [expr {$b < $x_low ? $x_low - $b : $a - $x_high}]
    if {$cost < $best_cost} {
      set best $x
      set best_cost $cost
    }
  }
  return $best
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

# Buffers at most trunk_buffer_distance apart on a path of points, each leg straight along x or y.
proc buffer_path {prefix input points distance} {
  global trunk_buffer
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr {$length + $leg}]
  }
  set stages [expr {max(1, int(ceil($length / $distance - 1e-6)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start size
      if {$along <= $start + $size + 1e-6} break
    }
    set fraction [expr {$size > 0 ? ($along - $start) / $size : 1.0}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set next [new_clock_net ${prefix}_$stage]
    new_buffer ${prefix}_buf_$stage $trunk_buffer $x $y $net $next
    set net $next
  }
  return $net
}

# BRANCHES
# One branch for each lane, by the lane index in the sink's name, and two for the top level's units: those in
# the arm and those in the band. Memory clock pins are kept apart and join their branch after the tree.
set clock_net [[$block findBTerm clk_core] getNet]
set branches {}
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set branch lane$lane
  } else {
    lassign [box_um [$inst getBBox]] x0 y0
    set branch [expr {$y0 >= $band_top ? "top_arm" : "top_band"}]
  }
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins [list $iterm branch $branch]
  } else {
    dict lappend branches $branch $iterm
  }
}

# Each tap stands at the centroid of its branch's sinks.
set taps {}
dict for {branch sinks} $branches {
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    set sx [expr {$sx + ($x0 + $x1) / 2}]
    set sy [expr {$sy + ($y0 + $y1) / 2}]
  }
  dict set taps $branch [clear_of_memories [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

# TRUNK
# clk_core enters on the west edge at the height of the band's decoder channel. The trunk runs east along that
# channel to the band's central opening and north through it to the hub, where the arm meets the band. From
# the hub one branch runs to each tap.
set openings [find_openings]
set band_rows {}
foreach opening $openings {
  lassign [split [lindex $opening 0] .] region row
  if {$region eq "band" && $row ni $band_rows} { lappend band_rows $row }
}
set hub_x [expr {($core_left + $arm_right) / 2}]
set central [nearest_opening $openings band [lindex $band_rows end] $hub_x]
if {$central ne ""} {
  foreach opening $openings {
    lassign $opening name a b
    if {$name eq $central} { set hub_x [expr {($a + $b) / 2}] }
  }
}
set hub_y $band_top
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set pin_x [expr {$pin_x / double($dbu) + $keep_out}]
set pin_y [expr {$pin_y / double($dbu)}]
set hub_x [open_column $hub_x $hub_x $pin_y $hub_y]

foreach iterm [$clock_net getITerms] { $iterm disconnect }
set root [buffer_path clk_core_trunk $clock_net [list $pin_x $pin_y $hub_x $pin_y $hub_x $hub_y] $trunk_buffer_distance]

# Each branch runs along the channel at the hub's height, up or down through the openings between memories,
# and along its own channel to the tap.
set paths {}
set lengths {}
set longest 0.0
dict for {branch point} $taps {
  lassign $point x y
  set column [open_column [expr {min($x, $hub_x)}] [expr {max($x, $hub_x)}] $hub_y $y]
  dict set paths $branch [list $hub_x $hub_y $column $hub_y $column $y $x $y]
  set length [expr {abs($column - $hub_x) + abs($y - $hub_y) + abs($x - $column)}]
  dict set lengths $branch $length
  set longest [expr {max($longest, $length)}]
}

# Every branch gets as many stages as the longest one, so that their insertion delays stay close.
set stages [expr {max(1, int(ceil($longest / $trunk_buffer_distance)))}]
set tap_nets {}
set branch_nets {}
set trunk_report [open $reports/7_cts_trunk.txt w]
puts $trunk_report [format "pin (%.1f, %.1f), hub (%.1f, %.1f), %d stages a branch" $pin_x $pin_y $hub_x $hub_y $stages]
puts $trunk_report [format "%-9s %6s %8s %8s %8s  %s" branch sinks tap_x tap_y length path]
dict for {branch path} $paths {
  set distance [expr {max(1.0, [dict get $lengths $branch] / $stages)}]
  set end [buffer_path clk_core_$branch $root $path $distance]
  foreach iterm [dict get $branches $branch] { $iterm connect $end }
  lappend tap_nets [$end getName]
  dict set branch_nets $branch [$end getName]
  lassign [dict get $taps $branch] x y
  puts $trunk_report [format "%-9s %6d %8.1f %8.1f %8.1f  %s" $branch [llength [dict get $branches $branch]] $x $y \
    [dict get $lengths $branch] [lmap value $path {format %.0f $value}]]
}
close $trunk_report

# BRANCH TREES
# Gated clocks get their own trees only when listed, so every clock gate's output net is listed too.
set gated {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
set stc_net [[$block findBTerm clk_stc] getNet]
foreach name [concat $gated [$stc_net getName]] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend memory_pins [list $iterm net $name]
      $iterm disconnect
    }
  }
}
set_wire_rc -clock -layer Metal4
# The names go joined, not as a list, since a list would brace the escaped brackets of a lane's net names.
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated [$stc_net getName]] " "] -buf_list $clock_buffers \
  -root_buf [lindex $clock_buffers end] -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none

# MEMORY CLOCK PINS
# Left on the net, a memory would get a macro tree of its own and be clocked well ahead of its registers. Each
# memory clock pin gets a buffer beside it, fed from the net that feeds the nearest leaf buffers of its
# branch, so that it sees about the registers' latency. A parent net that already drives the Liberty fanout
# limit of 8 is passed over.
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $::clock_buffers} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      set registers 0
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master getName] ni $::clock_buffers && ![$master isBlock]
            && ![string match *lgcp* [$master getName]]} { incr registers }
      }
      if {$registers} { lappend leaves [list $inst $net] }
      lappend queue $output
    }
  }
  return $leaves
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

set memory_index 0
foreach entry $memory_pins {
  lassign $entry iterm kind branch
  lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
  set px [expr {($px0 + $px1) / 2}]
  set py [expr {($py0 + $py1) / 2}]
  # A memory whose branch has no registers joins the branch with the nearest tap.
  if {$kind eq "branch" && ![dict exists $branch_nets $branch]} {
    set nearest 1e12
    dict for {other point} $taps {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $nearest} { set nearest $distance; set branch $other }
    }
  }
  set root [$block findNet [expr {$kind eq "branch" ? [dict get $branch_nets $branch] : $branch}]]
  set ranked {}
  foreach leaf [leaf_buffers $root] {
    lassign $leaf inst parent
    lassign [box_um [$inst getBBox]] x0 y0
    lappend ranked [list [expr {abs($x0 - $px) + abs($y0 - $py)}] $inst $parent]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    lassign $candidate distance inst parent
    if {[input_count $parent] < 8} {
      set chosen $candidate
      break
    }
  }
  lassign [box_um [[$iterm getInst] getBBox]] mx0 my0 mx1 my1
  set outward [expr {$py - $my0 < $my1 - $py ? -$keep_out : $keep_out}]
  set name clk_memory_$memory_index
  incr memory_index
  if {$chosen eq ""} {
    puts "no free parent net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], connected to $branch's root"
    $iterm connect $root
    continue
  }
  lassign $chosen distance inst parent
  set net [new_clock_net $name]
  new_buffer ${name}_buf [[$inst getMaster] getName] $px [expr {$py + $outward}] $parent $net
  $iterm connect $net
}
# FANOUT
# The tree builder can leave a net that drives more than the Liberty limit of 8 (16 level-4 buffers of a small
# gated tree were seen on one net). Its loads are split by position among new buffers of the driver's kind, which
# adds one level to every load of that net alike.
proc split_fanout {net} {
  global block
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
  foreach iterm $loads {
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    lappend placed [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $iterm]
  }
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
set_propagated_clock [all_clocks]
# The default length only breaks wires of over a millimetre; the clock edges need repeaters well before that.
# In the first full pass a leaf buffer of a lane's statistics gate drove a register 290 um from the rest of its
# cluster, under the 350 um then set here, and sign-off read 210 ps of clock slew at that register at the typical
# corner, against its 150 ps limit. Wires are broken at 200 um.
repair_clock_nets -max_wire_length 200
detailed_placement

# BALANCE
# The tree builder balances each listed net on its own. Clock gates hang on a shallow tree of their own at the
# root of their branch, so gated registers come out early, and the top level's small branches come out early
# against the lanes. Both are padded with buffers, in front of the gate or at the tap, by the mean register
# latencies that timing measures at the slow corner. Two rounds take up the error of the first estimate.
proc measure_branches {} {
  set arrivals [dict create]
  set gates [dict create]
  set queue {}
  foreach source [[sta::find_clock clk_core] sources] { lappend queue [list $source "" ""] }
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver branch gate
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {$pin eq $driver || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      set inst [$pin instance]
      set master [get_property $inst ref_name]
      set name [get_full_name $inst]
      if {[string match *lgcp* $master]} {
        dict set gates $name [list $branch [sta::sta_to_db_inst $inst]]
        lappend queue [list [get_pins -of_objects $inst -filter "direction==output"] $branch $name]
      } elseif {$master in $::clock_buffers || $master eq $::trunk_buffer} {
        regexp {^clk_core_(lane\d+|top_arm|top_band)_buf_} $name -> branch
        lappend queue [list [get_pins -of_objects $inst -filter "direction==output"] $branch $gate]
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend arrivals [list $branch $gate] [get_property $pin arrival_max_rise]
      }
    }
    $connected finish
  }
  return [list $arrivals $gates]
}

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# A chain of count buffers in front of the given input pins, placed at x y.
proc pad_pins {iterms master count x y} {
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms { $iterm disconnect }
  for {set stage 0} {$stage < $count} {incr stage} {
    set name clk_pad_[incr ::pad_index]
    set next [new_clock_net $name]
    new_buffer ${name}_buf $master $x $y $net $next
    set net $next
  }
  foreach iterm $iterms { $iterm connect $net }
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# Mean register latency of every gated tree and of every branch, by the same walk.
proc latencies {} {
  lassign [measure_branches] arrivals gates
  set result [dict create]
  dict for {key values} $arrivals {
    lassign $key branch gate
    dict lappend result branch,$branch {*}$values
    dict lappend result [expr {$gate eq "" ? "ungated,$branch" : "gate,$gate"}] {*}$values
  }
  return [list [dict map {key values} $result { mean $values }] $gates]
}

# The first round pads only 80% of each lag at the estimated delay a stage; the second uses the delay a stage that
# the first round showed, since a chain can't be taken back.
proc padding {lag step round} {
  if {$round == 0} { return [expr {int(0.8 * $lag / $step)}] }
  return [expr {int(round($lag / $step))}]
}

proc calibrate {means before step} {
  set steps {}
  dict for {key entry} $before {
    lassign $entry mean count
    lappend steps [expr {([dict get $means $key] - $mean) / $count}]
  }
  if {[llength $steps]} { return [mean $steps] }
  return $step
}

set pad_index 0
set balance_report [open $reports/7_cts_balance.txt w]
settle
set step $pad_delay
set before {}
# Within a branch every gated tree and the tree of its ungated registers are brought to the latest of them. The
# ungated registers are padded at the root of their tree, which the tree builder names after the tap.
for {set round 0} {$round < 2} {incr round} {
  lassign [latencies] means gates
  set step [calibrate $means $before $step]
  set before {}
  set targets [dict create]
  dict for {key value} $means {
    if {![regexp {^(ungated),(.*)$|^gate,(.*)$} $key -> kind branch gate]} continue
    if {$gate ne ""} { set branch [lindex [dict get $gates $gate] 0] }
    if {![dict exists $targets $branch] || [dict get $targets $branch] < $value} { dict set targets $branch $value }
  }
  dict for {key value} $means {
    if {[regexp {^ungated,(.*)$} $key -> branch] && [dict exists $branch_nets $branch]} {
      set root [$block findNet "[dict get $branch_nets $branch]_regs"]
      if {$root eq "NULL"} continue
      set inst [[$root getFirstOutput] getInst]
      set pin [$inst findITerm A]
    } elseif {[regexp {^gate,(.*)$} $key -> gate]} {
      lassign [dict get $gates $gate] branch inst
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set lag [expr {[dict get $targets $branch] - $value}]
    set count [padding $lag $step $round]
    puts $balance_report [format "round %d %s: %.0f ps early, %d stages of %.0f ps" $round $key \
      [expr {$lag * 1000}] [expr {max($count, 0)}] [expr {$step * 1000}]]
    if {$count <= 0} continue
    lassign [box_um [$inst getBBox]] x y
    pad_pins [list $pin] $pad_buffer $count $x $y
    dict set before $key [list $value $count]
  }
  settle
}
set step $pad_delay
set before {}
for {set round 0} {$round < 2} {incr round} {
  lassign [latencies] means gates
  set step [calibrate $means $before $step]
  set before {}
  set latest 0.0
  foreach branch [dict keys $branch_nets] {
    set latest [expr {max($latest, [dict get $means branch,$branch])}]
  }
  foreach branch [dict keys $branch_nets] {
    set lag [expr {$latest - [dict get $means branch,$branch]}]
    set count [padding $lag $step $round]
    puts $balance_report [format "round %d branch %s: %.0f ps early, %d stages of %.0f ps" $round $branch \
      [expr {$lag * 1000}] [expr {max($count, 0)}] [expr {$step * 1000}]]
    if {$count <= 0} continue
    set tap [$block findNet [dict get $branch_nets $branch]]
    set loads {}
    foreach iterm [$tap getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [box_um [[[$tap getFirstOutput] getInst] getBBox]] x y
    pad_pins $loads $trunk_buffer $count $x $y
    dict set before branch,$branch [list [dict get $means branch,$branch] $count]
  }
  settle
}
lassign [latencies] means gates
dict for {key value} $means {
  puts $balance_report [format "final %s: %.0f ps" $key [expr {$value * 1000}]]
}
close $balance_report

# TIMING AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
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
write_stage 7_cts

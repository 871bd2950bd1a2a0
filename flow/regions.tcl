# Memories block Metal1 to Metal4, so a north-south wire passes a row of memories only through an opening
# between them. Openings are found from the placed memories, so they follow the floorplan.

proc box_um {box} {
  set d $::dbu
  return [list [expr {[$box xMin] / double($d)}] [expr {[$box yMin] / double($d)}] \
    [expr {[$box xMax] / double($d)}] [expr {[$box yMax] / double($d)}]]
}

proc memory_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::memories [[$inst getMaster] getName]] >= 0} { lappend found $inst }
  }
  return $found
}

# Free x intervals left by the memories that overlap y0..y1, inside x0..x1.
proc free_intervals {x0 x1 y0 y1} {
  set taken {}
  foreach inst [memory_insts] {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    if {$my1 <= $y0 || $my0 >= $y1} continue
    lappend taken [list [expr {$mx0 - $::halo_side}] [expr {$mx1 + $::halo_side}]]
  }
  set free {}
  set position $x0
  foreach span [lsort -real -index 0 $taken] {
    lassign $span a b
    if {$a > $position} { lappend free [list $position [expr {min($a, $x1)}]] }
    set position [expr {max($position, $b)}]
  }
  if {$position < $x1} { lappend free [list $position $x1] }
  return $free
}

# Memories whose heights overlap form a row; each gap in a row is an opening, named REGION.ROW.INDEX.
proc find_openings {} {
  global core_left core_right band_top arm_right
  set spans {band {} arm {}}
  foreach inst [memory_insts] {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend spans [expr {$y0 < $band_top ? "band" : "arm"}] [list $y0 $y1]
  }
  set openings {}
  foreach region {band arm} {
    set rows {}
    foreach span [lsort -real -index 0 [dict get $spans $region]] {
      lassign $span y0 y1
      if {[llength $rows] && $y0 < [lindex $rows end 1]} {
        lset rows end 1 [expr {max($y1, [lindex $rows end 1])}]
      } else {
        lappend rows [list $y0 $y1]
      }
    }
    set x1 [expr {$region eq "band" ? $core_right : $arm_right}]
    set row_index 0
    foreach row $rows {
      lassign $row y0 y1
      set gap 0
      foreach interval [free_intervals $core_left $x1 $y0 $y1] {
        lassign $interval a b
        if {$b - $a < 1.0} continue
        lappend openings [list $region.$row_index.$gap $a $b $y0 $y1]
        incr gap
      }
      incr row_index
    }
  }
  return $openings
}

proc opening_tracks {a b} {
  # Metal2 and Metal4 carry north-south wires on a 0.48 um pitch.
  return [expr {2 * int(($b - $a) / 0.48)}]
}

# The opening of a row nearest to x.
proc nearest_opening {openings region row x} {
  set best ""
  set best_distance 1e12
  foreach opening $openings {
    lassign $opening name a b
    if {![string match $region.$row.* $name]} continue
    set distance [expr {$x < $a ? $a - $x : ($x > $b ? $x - $b : 0)}]
    if {$distance < $best_distance} { set best $name; set best_distance $distance }
  }
  return $best
}

proc lane_index {inst} {
  if {![regexp {lane\\?\[?(\d+)} [$inst getName] -> index]} { return -1 }
  return $index
}

proc unit_place {unit} {
  if {[regexp {lane\[(\d+)\]} $unit -> lane]} { return [expr {$lane == 0 ? "arm" : "lane$lane"}] }
  if {[dict exists $::unit_places $unit]} { return [dict get $::unit_places $unit] }
  return ""
}

# Centre x of a lane's memories.
proc lane_centre {lane} {
  set xs {}
  foreach inst [memory_insts] {
    if {[lane_index $inst] != $lane} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend xs [expr {($x0 + $x1) / 2}]
  }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# Wires that the data flow sends through each opening, from the top level's interfaces: the intake at the notch
# corner and the init-value table feed every lane's FIFO and decoder channel, and lane 0 and the corner
# both reach the south channel.
proc planned_crossings {openings interfaces} {
  set counts {}
  foreach opening $openings { dict set counts [lindex $opening 0] 0 }
  set band_rows {}
  foreach opening $openings {
    lassign [split [lindex $opening 0] .] region row
    if {$region eq "band" && $row ni $band_rows} { lappend band_rows $row }
  }
  set fifo_row [lindex $band_rows end]
  foreach {a b bits} $interfaces {
    set places [lsort [list [unit_place $a] [unit_place $b]]]
    set used {}
    if {[lindex $places 0] eq "corner" && [string match lane* [lindex $places 1]]} {
      set lane [string range [lindex $places 1] 4 end]
      lappend used [nearest_opening $openings band $fifo_row [lane_centre $lane]]
    } elseif {$places eq {arm corner}} {
      lappend used [nearest_opening $openings arm 1 $::arm_right]
    } elseif {$places eq {arm south}} {
      foreach row $band_rows { lappend used [nearest_opening $openings band $row [lane_centre 0]] }
    } elseif {$places eq {corner south}} {
      foreach row $band_rows { lappend used [nearest_opening $openings band $row $::arm_right] }
    }
    foreach name $used {
      if {$name ne ""} { dict incr counts $name $bits }
    }
  }
  return $counts
}

# Placed nets with pins above and below a row, counted at the row's opening nearest their centre.
proc placed_crossings {openings} {
  set counts {}
  set rows {}
  foreach opening $openings {
    lassign $opening name a b y0 y1
    dict set counts $name 0
    dict set rows [join [lrange [split $name .] 0 1] .] [list $y0 $y1]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend points [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] }
    }
    if {[llength $points] < 2} continue
    set ys [lmap point $points {lindex $point 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set mean [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    dict for {row span} $rows {
      lassign $span y0 y1
      if {$low < $y0 && $high > $y1} {
        lassign [split $row .] region index
        dict incr counts [nearest_opening $openings $region $index $mean]
      }
    }
  }
  return $counts
}

proc read_interfaces {} {
  set file $::out/reports/1_synth_interfaces.txt
  set handle [open $file]
  set interfaces [string trim [read $handle]]
  close $handle
  return $interfaces
}

proc report_openings {channel placed} {
  set openings [find_openings]
  set planned [planned_crossings $openings [read_interfaces]]
  if {$placed} { set measured [placed_crossings $openings] }
  puts $channel [format "%-10s %9s %9s %9s %9s %7s %8s %8s" opening x0 x1 y0 y1 tracks planned placed]
  foreach opening $openings {
    lassign $opening name a b y0 y1
    set placed_count [expr {$placed ? [dict get $measured $name] : "-"}]
    puts $channel [format "%-10s %9.2f %9.2f %9.2f %9.2f %7d %8d %8s" $name $a $b $y0 $y1 [opening_tracks $a $b] \
      [dict get $planned $name] $placed_count]
  }
}

# Standard-cell area over the free area (core less memories) of the arm and of the band.
proc region_utilization {} {
  global core_left core_right core_bottom band_top arm_right arm_top
  set regions [list band [list $core_left $core_bottom $core_right $band_top] arm [list $core_left $band_top $arm_right $arm_top]]
  set result {}
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      lassign [box_um [$inst getBBox]] a b c d
      if {[$master isBlock]} {
        set w [expr {min($c, $x1) - max($a, $x0)}]
        set h [expr {min($d, $y1) - max($b, $y0)}]
        if {$w > 0 && $h > 0} { set macro_area [expr {$macro_area + $w * $h}] }
        continue
      }
      if {![$inst isPlaced]} continue
      set cx [expr {($a + $c) / 2}]
      set cy [expr {($b + $d) / 2}]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set cell_area [expr {$cell_area + ($c - $a) * ($d - $b)}]
      }
    }
    dict set result $name [list $cell_area [expr {$area - $macro_area}]]
  }
  return $result
}

# The outline as floorplan.tcl drew it, read back from the die polygon.
proc read_outline {} {
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set xs {}
  set ys {}
  for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
    set point [odb::Points_get $points $i]
    lappend xs [expr {[$point x] / double($::dbu)}]
    lappend ys [expr {[$point y] / double($::dbu)}]
  }
  set ::die_width [tcl::mathfunc::max {*}$xs]
  set ::die_height [tcl::mathfunc::max {*}$ys]
  set inner_x {}
  set inner_y {}
  foreach x $xs y $ys {
    if {$x > 0 && $x < $::die_width} { lappend inner_x $x }
    if {$y > 0 && $y < $::die_height} { lappend inner_y $y }
  }
  if {[llength $inner_x] == 0 || [llength $inner_y] == 0} { error "the die is not an L" }
  set ::notch_x [lindex $inner_x 0]
  set ::notch_y [lindex $inner_y 0]
  lassign [box_um [$block getCoreArea]] ::core_left ::core_bottom ::core_right ::arm_top
  set ::band_top [expr {$::notch_y - $::core_margin_y}]
  set ::arm_right [expr {$::notch_x - $::core_margin_x}]
}

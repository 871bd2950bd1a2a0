source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc report {status text} {
  global failures lines
  if {$status ni {ok open}} { incr failures }
  lappend lines [format "%-4s %s" $status $text]
}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc box {object} { return [list [um [$object xMin]] [um [$object yMin]] [um [$object xMax]] [um [$object yMax]]] }
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  # Edges within a database unit count as equal, as the region edges are sums of decimal distances.
  set e 0.0005
  return [expr {$ax0 >= $bx0 - $e && $ay0 >= $by0 - $e && $ax1 <= $bx1 + $e && $ay1 <= $by1 + $e}]
}

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  lappend xs [um [$point x]]
  lappend ys [um [$point y]]
}
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]
set inner_x [lsort -unique -real [lmap x $xs {expr {$x > 0 && $x < $die_width ? $x : [continue]}}]]
set inner_y [lsort -unique -real [lmap y $ys {expr {$y > 0 && $y < $die_height ? $y : [continue]}}]]
if {[llength $inner_x] != 1 || [llength $inner_y] != 1 || [llength [lsort -unique [lmap x $xs y $ys {list $x $y}]]] != 6} {
  report FAIL "the die is not an L with its north-east quarter removed"
  set notch_x $die_width
  set notch_y $die_height
} else {
  set notch_x [lindex $inner_x 0]
  set notch_y [lindex $inner_y 0]
  report ok [format "die L %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
}
lassign [box [$block getCoreArea]] core_left core_bottom core_right core_top

# The notch is the north-east quarter, its corner on the site and row grid.
set quarter [expr {abs(2 * $notch_x - $die_width) < 0.001 && abs(2 * $notch_y - $die_height) < 0.001}]
set sites [expr {($notch_x - $core_left) / 0.48}]
set rows [expr {($notch_y - $core_bottom) / 3.78}]
set on_grid [expr {abs($sites - round($sites)) < 0.001 && abs($rows - round($rows)) < 0.001}]
report [expr {$quarter && $on_grid ? "ok" : "FAIL"}] [format \
  "notch corner at %.2f%% of the die's width and %.2f%% of its height, %.3f sites and %.3f rows from the core's corner" \
  [expr {100.0 * $notch_x / $die_width}] [expr {100.0 * $notch_y / $die_height}] $sites $rows]
set notch [list $notch_x $notch_y $die_width $die_height]
set band_top [expr {$notch_y - $core_margin_y}]
set arm_right [expr {$notch_x - $core_margin_x}]
set band [list $core_left $core_bottom $core_right $band_top]
set arm [list $core_left $band_top $arm_right $core_top]
set core_area [expr {($core_right - $core_left) * ($band_top - $core_bottom) + ($arm_right - $core_left) * ($core_top - $band_top)}]

# MACROS AND CELL AREA
# Utilization counts every standard cell but fillers, over the L's core less the memories. The final database
# is held at the target; a placed one at the target over the growth that the tree and the repairs add.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {place final}} { error "CHECK_STAGE must be place or final, not $stage" }
# The final drop's larger netlist is held at its own target in the same outline (UTILIZATION_TARGET).
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set utilization_target $::env(UTILIZATION_TARGET)
}
set stage_target [expr {$stage eq "final" ? $utilization_target : $utilization_target / $utilization_growth}]
proc counted {master} { return [expr {![$master isBlock] && [$master getType] ne "CORE_SPACER"}] }
set macros {}
set cell_area 0.0
set buffer_area 0.0
set buffer_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set b [box [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
    continue
  }
  if {![counted $master]} continue
  set area [expr {([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_buf_* [$master getName]]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
  }
}
# The lane count is read from the netlist, as the width of s_axis_lane_room.
set lane_count [llength [lmap bterm [$block getBTerms] {expr {[string match "s_axis_lane_room*" [$bterm getName]] ? 1 : [continue]}}]]
set expected [expr {3 * $lane_count + 1}]
set kinds {RM_IHPSG13_2P_512x32_c2_bm_bist fifo RM_IHPSG13_2P_256x16_c2_bm_bist context
  RM_IHPSG13_1P_512x64_c2_bm_bist record RM_IHPSG13_1P_256x32_c2_bm_bist init}
set bad 0
set lane_kinds {}
foreach inst $macros {
  set b [box [$inst getBBox]]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master]} { report FAIL "$name is an unknown block $master"; incr bad; continue }
  set kind [dict get $kinds $master]
  if {$kind ne "init"} {
    if {[regexp {lane\\?\[(\d+)\\?\]} $name -> lane] && $lane < $lane_count} {
      dict lappend lane_kinds $lane $kind
    } else {
      report FAIL "$name has no lane index below $lane_count"; incr bad
    }
  }
  if {[$inst getOrient] ni {R0 MX}} { report FAIL "$name is turned to [$inst getOrient], not R0 or MX"; incr bad }
  if {![inside $b $band] && ![inside $b $arm]} { report FAIL "$name lies outside the L's core"; incr bad }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { report FAIL "$name is not fixed"; incr bad }
  foreach other $macros {
    if {$other ne $inst && [overlaps $b [box [$other getBBox]]]} { report FAIL "$name overlaps [$other getName]"; incr bad }
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set found [lsort [expr {[dict exists $lane_kinds $lane] ? [dict get $lane_kinds $lane] : {}}]]
  if {$found ne {context fifo record}} { report FAIL "lane $lane has memories {$found}"; incr bad }
}
if {[llength $macros] != $expected} { report FAIL "[llength $macros] memories, $expected expected for $lane_count lanes"; incr bad }
if {!$bad} { report ok "$expected memories for $lane_count lanes in R0 or MX, fixed, inside the L and apart" }

# Lane 0 sits in the arm, the others in the band.
set misplaced_lanes 0
foreach inst $macros {
  if {![regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} continue
  set region [expr {$lane == 0 ? $arm : $band}]
  if {![inside [box [$inst getBBox]] $region]} {
    report FAIL "[$inst getName] of lane $lane is not in the [expr {$lane == 0 ? "arm" : "band"}]"
    incr misplaced_lanes
  }
}
if {!$misplaced_lanes} { report ok "lane 0 in the arm, lanes 1 to [expr {$lane_count - 1}] in the band" }

# Each context table faces its decoder: the decoder's flops lie on the table's pin side.
set facing 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
  if {![regexp {^(.*lane\\?\[\d+\\?\]\.u_lane)\.} [$inst getName] -> prefix]} continue
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set ys {}
  foreach cell [$block getInsts] {
    if {[string first "$prefix.u_decoder." [$cell getName]] == 0 && [string match sg13g2_*df* [[$cell getMaster] getName]] && [$cell isPlaced]} {
      lassign [box [$cell getBBox]] a b c d
      lappend ys [expr {($b + $d) / 2}]
    }
  }
  if {[llength $ys] == 0} { report FAIL "no placed decoder flops found for [$inst getName]"; incr facing; continue }
  set mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  if {($pins_north && $mean <= $y1) || (!$pins_north && $mean >= $y0)} {
    report FAIL [format "%s has its pins %s, its decoder's flops centre at y %.1f" [$inst getName] \
      [expr {$pins_north ? "north" : "south"}] $mean]
    incr facing
  }
}
if {!$facing} { report ok "every context table's pins face its decoder" }

# UTILIZATION
# The mends listed in the specification (Sign-off and RTL freeze) grew both netlists by 10 to 17% after the
# outline, pins and die area were fixed (floorplan note, Open utilization). Each placed figure that they put over
# its target is open up to the bound below, from the run that the note names. A figure over its bound fails, and
# so does one back within its target, so that a stale bound cannot stay.
set open_bounds {
  base {place {L 55.0 band 53.9 arm 57.1}}
  wpp {place {L 56.3 band 55.1 arm 58.8}}
}
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
proc judged {value target tolerance region} {
  global open_bounds variant stage
  set within [expr {abs($value - $target) <= $tolerance}]
  if {![dict exists $open_bounds $variant $stage $region]} { return [expr {$within ? "ok" : "FAIL"}] }
  if {$within} { return "FAIL" }
  return [expr {$value <= [dict get $open_bounds $variant $stage $region] ? "open" : "FAIL"}]
}
proc bound_text {region} {
  global open_bounds variant stage
  if {![dict exists $open_bounds $variant $stage $region]} { return "" }
  return [format ", open up to %.1f" [dict get $open_bounds $variant $stage $region]]
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set status [judged $utilization $stage_target $utilization_tolerance L]
report $status [format "utilization %.1f%% of the L's core less memories (%.0f of %.0f um2), %s target %.1f +- %.1f%s" \
  $utilization $cell_area [expr {$core_area - $macro_area}] $stage $stage_target $utilization_tolerance \
  [bound_text L]]
lappend lines [format "note %d buffers among them, %.0f um2; growth to the final database %.3f" $buffer_count \
  $buffer_area $utilization_growth]

# A cell counts in the region that holds its centre, a memory in the region that holds it.
foreach {name region} [list band $band arm $arm] {
  lassign $region x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box [$inst getBBox]] a b c d
    if {[$master isBlock]} {
      if {[inside [list $a $b $c $d] $region]} { set free [expr {$free - ($c - $a) * ($d - $b)}] }
      continue
    }
    if {![counted $master]} continue
    set cx [expr {($a + $c) / 2}]
    set cy [expr {($b + $d) / 2}]
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} { set used [expr {$used + ($c - $a) * ($d - $b)}] }
  }
  set local [expr {100.0 * $used / $free}]
  set status [judged $local $stage_target $region_tolerance $name]
  report $status [format "utilization %.1f%% in the %s (%.0f of %.0f um2), target %.1f +- %.1f%s" \
    $local $name $used $free $stage_target $region_tolerance [bound_text $name]]
}

# OPENINGS
# The arm's bottom row leaves corner_opening um free at the notch corner, for the wires from the intake and
# the init-value table to the band. The band's memories stay distribution_channel um below the notch.
set arm_row {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {$y0 >= $band_top && ($arm_row eq "" || $y0 < [lindex $arm_row 0])} { set arm_row [list $y0 $y1] }
}
if {$arm_row eq ""} {
  report FAIL "no memory in the arm"
  set arm_row {0 0}
}
set corner_free [expr {$arm_right - $core_left}]
set band_memory_top $core_bottom
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {$y0 < $band_top} {
    set band_memory_top [expr {max($band_memory_top, $y1)}]
  } elseif {$y0 < [lindex $arm_row 1] && $y1 > [lindex $arm_row 0]} {
    set corner_free [expr {min($corner_free, $arm_right - ($x1 + $halo_side))}]
  }
}
report [expr {$corner_free >= $corner_opening ? "ok" : "FAIL"}] \
  [format "%.1f um open at the notch corner in the arm's bottom row, %.1f required" $corner_free $corner_opening]
set channel [expr {$band_top - $band_memory_top}]
report [expr {$channel >= $distribution_channel - 0.01 ? "ok" : "FAIL"}] \
  [format "distribution channel %.1f um under the notch's south edge, %.1f required" $channel $distribution_channel]

# KEEP-OUTS
# No cell within a memory's halo: the side halo all round and the pin halo at its pin edge.
set keepouts {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set pins_low [expr {[$inst getOrient] in {R0 MY}}]
  lappend keepouts [list [$inst getName] [list [expr {$x0 - $halo_side}] [expr {$y0 - ($pins_low ? $halo_pin : $halo_side)}] \
    [expr {$x1 + $halo_side}] [expr {$y1 + ($pins_low ? $halo_side : $halo_pin)}]]]
}
set intruders 0
set in_notch 0
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set b [box [$inst getBBox]]
  if {[overlaps $b $notch]} {
    incr in_notch
    if {$in_notch <= 5} { report FAIL "cell [$inst getName] in the notch" }
  }
  if {![inside $b $band] && ![inside $b $arm]} { incr outside }
  foreach keepout $keepouts {
    lassign $keepout owner region
    if {[overlaps $b $region]} {
      incr intruders
      if {$intruders <= 5} { report FAIL "cell [$inst getName] inside the halo of $owner" }
    }
  }
}
report [expr {$intruders ? "FAIL" : "ok"}] "$intruders cells inside memory halos"
report [expr {$in_notch ? "FAIL" : "ok"}] "$in_notch cells in the notch"
report [expr {$outside ? "FAIL" : "ok"}] "$outside cells outside the L's core"

# WIRES AND GRID
set notch_shapes 0
set routed 0
set high_signal 0
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps [box $shape] $notch]} { incr notch_shapes }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[$shape getBlockVia] getTopLayer] : [$via getTopLayer]}]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  if {[$net getWire] ne "NULL"} { incr routed }
}
# Signal wires have no shape iterator in Tcl, so a routed database is read back from its DEF.
if {$routed} {
  set def [file join [file dirname $database] check_floorplan.def]
  write_def $def
  set handle [open $def]
  set in_nets 0
  set level_limit [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} { set in_nets 0 }
    if {!$in_nets || ![regexp {(?:ROUTED|NEW|FIXED) (\S+)(.*)} $line -> layer_name rest]} continue
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $level_limit} { incr high_signal }
    foreach {- x y} [regexp -all -inline {\( (\S+) (\S+)} $rest] {
      if {$x ne "*"} { set px [um $x] }
      if {$y ne "*"} { set py [um $y] }
      if {[info exists px] && [info exists py] && $px > $notch_x && $py > $notch_y} { incr notch_shapes }
    }
    unset -nocomplain px py
  }
  close $handle
  file delete $def
}
report [expr {$notch_shapes ? "FAIL" : "ok"}] "$notch_shapes wire or grid shapes in the notch"
report [expr {$high_signal ? "FAIL" : "ok"}] "$high_signal signal shapes above Metal5"
report [expr {$top_metal2 ? "FAIL" : "ok"}] "$top_metal2 shapes on TopMetal2"

# PINS
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set b [box $shape]
      set layer [[$shape getTechLayer] getName]
      lassign $b x0 y0 x1 y1
      if {[overlaps $b $notch]} { report FAIL "pin $name in the notch"; incr misplaced }
      if {[$net getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} { report FAIL "supply pin $name on $layer"; incr misplaced }
        continue
      }
      if {$layer ni $signal_layers} { report FAIL "pin $name on $layer"; incr misplaced }
      if {[string match s_axis_* $name]} {
        set on_west [expr {abs($x1 - $notch_x) < 0.01 && $y0 >= $notch_y && $y1 <= $notch_y + $corner_pin_reach}]
        set on_south [expr {abs($y1 - $notch_y) < 0.01 && $x0 >= $notch_x && $x1 <= $notch_x + $corner_pin_reach}]
        set ok [expr {$on_west || $on_south}]
        set side "the notch's inner edges within $corner_pin_reach um of its corner"
      } elseif {[string match m_axis_* $name]} {
        set ok [expr {$y0 == 0}]
        set side "the south edge"
      } else {
        set ok [expr {$x0 == 0}]
        set side "the west edge"
      }
      if {!$ok} {
        incr misplaced
        report FAIL "pin $name at ([format %.2f $x0], [format %.2f $y0]) is not on $side"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} { report FAIL "pin $name is not placed"; incr misplaced }
}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL" || [llength [$found getBTerms]] == 0} { report FAIL "no block pin on $net"; incr misplaced }
}
if {!$misplaced} { report ok "every pin on its side and layer, supply pins on TopMetal1" }

# SCAN CHAINS
# A register's clock is traced back through clock gates, buffers, inverters and the ECO stage's delay cells.
proc clock_root {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && ([string match sg13g2_*gcp* $master] || [string match sg13g2_buf* $master] ||
            [string match sg13g2_inv* $master] || [string match sg13g2_dlygate* $master])} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}
# The next scan input or the chain's scan_out, reached from a net directly or through the buffers and delay cells
# that port buffering and hold repair put on the path.
proc next_link {net port} {
  set queue [list $net]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} { return [list 1 ""] }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list 0 [$iterm getInst]] }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
  return [list 0 ""]
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] $inst }
}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} { incr plain }
}
report [expr {$plain ? "FAIL" : "ok"}] "$plain flops without scan"
set seen {}
set chain_count 0
set stc_chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    lassign [next_link $net "scan_out\[$chain\]"] ended next
    if {$ended || $next eq ""} break
    dict set seen [$next getName] 1
    set domain [clock_root [[$next findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {!$ended || $length == 0} {
    report FAIL "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    continue
  }
  incr chain_count
  if {[llength $domains] != 1} {
    report FAIL "chain $chain changes clock: $domains"
  } else {
    if {$domains eq "clk_stc"} { incr stc_chains }
    report ok "chain $chain: $length flops on $domains"
  }
}
report [expr {$chain_count == $scan_chains ? "ok" : "FAIL"}] "$chain_count complete scan chains, $scan_chains expected"
report [expr {$stc_chains == 1 ? "ok" : "FAIL"}] "$stc_chains chains on clk_stc, one expected"
set missing [expr {[dict size $scan_flops] - [dict size $seen]}]
report [expr {$missing ? "FAIL" : "ok"}] "$missing scan flops on no chain"

# VERDICT
set file $::env(BUILD_DIR)/reports/check_floorplan.txt
file mkdir [file dirname $file]
set handle [open $file w]
puts $handle "floorplan check of $database"
foreach line $lines { puts $handle $line }
set open [llength [lsearch -all $lines "open *"]]
set passed [expr {$open ? "FLOORPLAN CHECK PASSED with $open open items" : "FLOORPLAN CHECK PASSED"}]
puts $handle [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : $passed}]
close $handle
foreach line $lines { puts $line }
if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts $passed

source flow/load.tcl
source flow/regions.tcl
read_lefs
read_verilog $out/1_synth.v
link_design $design_name
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size RM_IHPSG13_2P_512x32_c2_bm_bist] fifo_width fifo_height
lassign [master_size RM_IHPSG13_2P_256x16_c2_bm_bist] context_width context_height
lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist] record_width record_height
lassign [master_size RM_IHPSG13_1P_256x32_c2_bm_bist] init_width init_height

# LANES
# Memories are found by master and grouped by the lane index in their names, so the hierarchy may be renamed.
set macro_list {}
set lane_memories {}
set init_memory ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $memories $master] < 0} continue
  lappend macro_list $inst
  if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    if {$init_memory ne ""} { error "two init-value tables: [$init_memory getName] and [$inst getName]" }
    set init_memory $inst
    continue
  }
  set lane [lane_index $inst]
  if {$lane < 0} { error "no lane index in memory [$inst getName]" }
  set kind [dict get {RM_IHPSG13_2P_512x32_c2_bm_bist fifo RM_IHPSG13_2P_256x16_c2_bm_bist context
    RM_IHPSG13_1P_512x64_c2_bm_bist record} $master]
  if {[dict exists $lane_memories $lane $kind]} { error "lane $lane has two memories of kind $kind" }
  dict set lane_memories $lane $kind $inst
}
set lanes [lsort -integer [dict keys $lane_memories]]
set lane_count [llength $lanes]
if {$init_memory eq "" || $lane_count < 2 || [lindex $lanes 0] != 0 || [lindex $lanes end] != $lane_count - 1} {
  error "memories do not form lanes 0 to N-1 and one init-value table: lanes $lanes"
}
foreach lane $lanes {
  if {[dict size [dict get $lane_memories $lane]] != 3} { error "lane $lane lacks a memory" }
}
set band_lanes [expr {$lane_count - 1}]
puts "lanes $lane_count, $band_lanes in the band, [llength $macro_list] memories"

# OUTLINE
# The notch is the north-east quarter of the die. In the band the memories stack from the south edge: channel,
# record memory, record channel, context table, decoder channel, FIFO, and the distribution channel under the
# notch. In the arm the record memory stands back to back with the context table, and the FIFO tops the arm.
set row_height 3.78
proc snap_y {value} { return [expr {ceil($value / $::row_height - 1e-9) * $::row_height}] }
proc snap_x {value} { return [expr {round($value / 0.48) * 0.48}] }

set die_width [expr {2 * $notch_x}]
set die_height [expr {2 * $notch_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set band_top [expr {$notch_y - $core_margin_y}]
set arm_right [expr {$notch_x - $core_margin_x}]
set arm_top [expr {$die_height - $core_margin_y}]
set column_width [expr {($core_right - $core_left) / $band_lanes}]

set record_y [snap_y [expr {$core_bottom + $south_channel}]]
set context_y [snap_y [expr {$record_y + $record_height + $record_channel}]]
set fifo_y [expr {$core_bottom + floor(($band_top - $distribution_channel - $fifo_height - $core_bottom) / $row_height) * $row_height}]
set arm_record_y [snap_y [expr {$band_top + $arm_bottom_channel}]]
set arm_context_y [snap_y [expr {$arm_record_y + $record_height + $arm_back_gap}]]
set arm_fifo_y [expr {$core_bottom + floor(($arm_top - $arm_top_channel - $fifo_height - $core_bottom) / $row_height) * $row_height}]
if {$fifo_y - $context_y - $context_height < 300.0 || $arm_fifo_y - $arm_context_y - $context_height < 300.0} {
  error "decoder channels under 300 um: the outline is too small for the memory stacks"
}

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $core_left $core_bottom $core_right $core_bottom $core_right $band_top $arm_right $band_top \
  $arm_right $arm_top $core_left $arm_top]
initialize_floorplan -site $site -die_area $die -core_area $core

# TRACKS
# The cells' pins sit on a 0.48 by 0.42 grid, which the kit's own track pitches miss.
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# NETLIST CLEAN-UP
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# MACROS
# Every memory keeps its pins on the south edge (R0) or turns them north (MX). A band lane's record memory faces
# the record channel above it, where the statistics writer sits near the sequencer, so that only the ring to the
# packetizer and the time from the timebase cross the record row. The arm's record memory faces the band below
# it, where its ring and time come from. Context tables face the decoder channel above them, FIFOs face it from
# above.
# The first band column holds its memories against its west side and the others against their east side,
# so that the openings between columns line up.
proc place_memory {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}
set orients {fifo R0 context MX record MX}
foreach lane $lanes {
  dict for {kind inst} [dict get $lane_memories $lane] {
    set width [set ${kind}_width]
    if {$lane == 0} {
      set x [snap_x [expr {$core_left + $halo_side}]]
      set y [set arm_${kind}_y]
    } else {
      set column_left [expr {$core_left + ($lane - 1) * $column_width}]
      if {$lane == 1} {
        set x [snap_x [expr {$column_left + $halo_side}]]
      } else {
        set x [snap_x [expr {$column_left + $column_width - $halo_side - $width}]]
      }
      set y [set ${kind}_y]
    }
    set orient [dict get $orients $kind]
    if {$lane == 0 && $kind eq "record"} { set orient R0 }
    place_memory $inst $x $y $orient
  }
}
# The init-value table stands in the band's FIFO row under the notch corner, pins south, between the two FIFOs.
# From there it is as close to lane 0 through the corner as to the band's lanes.
set init_y [expr {$fifo_y + floor(($fifo_height - $init_height) / $row_height) * $row_height}]
place_memory $init_memory [snap_x [expr {$notch_x - $init_width / 2}]] $init_y R0

# HALOS
# Rows are cut at the side halo all round; the pin edge gets the rest of its halo as a hard blockage.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_side
foreach inst $macro_list {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$x0 - $halo_side}] [expr {$y0 - $halo_pin}] [expr {$x1 + $halo_side}] $y0]
  } else {
    set region [list [expr {$x0 - $halo_side}] $y1 [expr {$x1 + $halo_side}] [expr {$y1 + $halo_pin}]]
  }
  create_blockage -region $region
}

# POCKETS
# Behind a memory's back edge, a strip less than pocket_depth deep against the core's edge is a pocket: its wires
# can leave only round the memory's ends, since no signal crosses a memory from south to north (power grid). In
# the pass of ab4b17d the placer filled the pockets south of the band's record memories with line-store and
# statistics-writer cells whose nets then crossed the memories: the revision's global route overflowed 3,015
# times there, 2,518 of them on gcells without capacity, and the base's 463 at lane 1's pocket mouth. Each pocket
# gets a hard placement blockage over the memory's width and its side halos.
foreach inst $macro_list {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    # Pins south, back edge north: the core's edge above is the arm's top west of the notch, the band's top east
    # of it; a memory across the notch's west edge has no single edge behind it.
    if {$x1 <= $arm_right} {
      set edge $arm_top
    } elseif {$x0 >= $arm_right} {
      set edge $band_top
    } else {
      continue
    }
    if {$edge - $y1 >= $pocket_depth} continue
    set region [list [expr {$x0 - $halo_side}] $y1 [expr {$x1 + $halo_side}] $edge]
  } else {
    if {$y0 - $core_bottom >= $pocket_depth} continue
    set region [list [expr {$x0 - $halo_side}] $core_bottom [expr {$x1 + $halo_side}] $y0]
  }
  puts [format "pocket behind %s: %.2f %.2f %.2f %.2f" [$inst getName] {*}$region]
  create_blockage -region $region
}

# NOTCH
# Every layer is obstructed over the notch, so that neither the router nor the grid draws in it.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
}
# The global placer spreads over the core's bounding box, so the notch also gets a placement blockage.
create_blockage -region [list [expr {$arm_right}] [expr {$band_top}] $die_width $die_height]

# PINS
# A pin's centre lies half its depth inside the edge, so that no part of it stands outside the die.
proc place_edge {pins layer edge start step} {
  set depth 0.72
  set inset [expr {$depth / 2}]
  set position $start
  foreach pin $pins {
    switch $edge {
      west { set location [list $inset $position]; set size [list $depth 0.2] }
      south { set location [list $position $inset]; set size [list 0.2 $depth] }
      notch_west { set location [list [expr {$::notch_x - $inset}] $position]; set size [list $depth 0.2] }
      notch_south { set location [list $position [expr {$::notch_y - $inset}]]; set size [list 0.2 $depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
}
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# Clocks, resets and scan enter on the west edge level with the band's decoder channels.
set west_pins [concat [port_names scan_in*] {scan_en scan_mode rst_stc_n clk_stc clk_core rst_core_n} [port_names scan_out*]]
set west_start [expr {$context_y + $context_height + $halo_pin}]
place_edge $west_pins $pin_layer_horizontal west $west_start $pin_pitch

# m_axis leaves on the south edge, centred on the die.
set south_pins [concat [port_names m_axis_tdata*] {m_axis_tlast m_axis_tvalid m_axis_tready}]
set south_start [expr {$die_width / 2 - [llength $south_pins] * $pin_pitch / 2}]
place_edge $south_pins $pin_layer_vertical south $south_start $pin_pitch

# s_axis enters on both inner edges of the notch, starting next to its corner.
set stream_pins [concat {s_axis_tvalid s_axis_tready s_axis_tlast} [port_names s_axis_lane_room*] \
  [port_names s_axis_tkeep*] [port_names s_axis_tdata*]]
set half [expr {[llength $stream_pins] / 2}]
place_edge [lrange $stream_pins 0 [expr {$half - 1}]] $pin_layer_horizontal notch_west [expr {$notch_y + 20}] $pin_pitch
place_edge [lrange $stream_pins $half end] $pin_layer_vertical notch_south [expr {$notch_x + 20}] $pin_pitch

# REPORT
read_outline
set report [open $reports/2_floorplan.txt w]
puts $report [format "die %.2f x %.2f um, notch from (%.2f, %.2f)" $die_width $die_height $notch_x $notch_y]
puts $report [format "core L %.0f um2" [expr {($core_right - $core_left) * ($band_top - $core_bottom) + ($arm_right - $core_left) * ($arm_top - $band_top)}]]
foreach inst $macro_list {
  set box [$inst getBBox]
  puts $report [format "%-60s %-32s %-4s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts $report "\nopenings (tracks on Metal2 and Metal4, nets that the data flow sends through):"
report_openings $report 0
close $report

write_stage 2_floorplan

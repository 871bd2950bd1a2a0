source flow/load.tcl
source flow/regions.tcl
source flow/scan_chains.tcl
source flow/report.tcl
read_stage 4_pdn
read_outline
puts "TIME start [clock seconds]"

# DECODER REGISTERS
# Each lane's decoder registers are set down in a block on its context table's pin side and held there through
# global placement, so that the rest of the decoder gathers round them. Left free, the placer pulled one lane's
# range and offset registers under the record memory towards the statistics writer, away from the regular-bin
# loop through the table. The placer's own regions diverged (GPL-0304) at this size. Detailed placement may move
# the registers again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $decoder_pitch pitch_x pitch_y
set seeded {}
foreach table [$block getInsts] {
  if {[[$table getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
  if {![regexp {^(.*lane\\?\[\d+\\?\]\.u_lane)\.} [$table getName] -> prefix]} continue
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix.u_decoder." [$inst getName]] == 0 && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend registers [$inst getName]
    }
  }
  if {[llength $registers] == 0} { error "no decoder registers found for [$table getName]" }
  set box [$table getBBox]
  set rows [expr {int(ceil([llength $registers] / double($decoder_columns)))}]
  set left [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu - $decoder_columns * $pitch_x / 2}]
  if {[$table getOrient] eq "MX"} {
    set bottom [expr {[$box yMax] / double($dbu) + $halo_pin}]
  } else {
    set bottom [expr {[$box yMin] / double($dbu) - $halo_pin - $rows * $pitch_y}]
  }
  set index 0
  foreach name [lsort -dictionary $registers] {
    set inst [$block findInst $name]
    set x [expr {$core_left + round(($left + ($index % $decoder_columns) * $pitch_x - $core_left) / 0.48) * 0.48}]
    set y [expr {$core_bottom + ceil(($bottom + ($index / $decoder_columns) * $pitch_y - $core_bottom) / 3.78) * 3.78}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend seeded $inst
    incr index
  }
  puts "decoder of lane [lane_index $table]: [llength $registers] registers at ([format %.1f $left], [format %.1f $bottom])"
}

# MEMORY PORT REGISTERS
# A flop that alone loads a memory's read data, or alone drives one of its inputs, is set down in front of that
# pin, outside the pin halo, in five staggered rows. Left to the placer, 31 to 38 of each record memory's 64 read
# registers stood more than 200 um from their pins, so that the read data lines broke the memories' load limit
# of 64 fF and their inputs slewed to 0.857 ns. A gate that alone drives a bit-mask pin goes there too: the record
# memory's 64 mask gates, spread by the placer, made global routing overflow 2,330 times at the band's record
# memories (runs/line-store-masks.rst).
proc port_register {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} { return "" }
  set mask_pin [regexp {^[AB]_BM\[} [[$iterm getMTerm] getName]]
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    set inst [$other getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} { return $inst }
    if {$mask_pin && [$other isOutputSignal] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} { return $inst }
  }
  return ""
}
set port_rows 5
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  set registers {}
  foreach iterm [$memory getITerms] {
    set register [port_register $iterm]
    if {$register eq ""} continue
    lassign [$iterm getAvgXY] found x y
    lappend registers [list [expr {$x / double($dbu)}] $register]
  }
  set index 0
  foreach entry [lsort -real -index 0 $registers] {
    lassign $entry x register
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set row [expr {$index % $port_rows}]
    if {[$memory getOrient] eq "MX"} {
      set y [expr {[$box yMax] / double($dbu) + $halo_pin + $row * 3.78}]
    } else {
      set y [expr {[$box yMin] / double($dbu) - $halo_pin - ($row + 1) * 3.78}]
    }
    set x [expr {max($core_left, $x - $width / 2)}]
    set x [expr {$core_left + round(($x - $core_left) / 0.48) * 0.48}]
    set rows_up [expr {($y - $core_bottom) / 3.78}]
    set rows_up [expr {[$memory getOrient] eq "MX" ? ceil($rows_up - 1e-6) : floor($rows_up + 1e-6)}]
    set y [expr {$core_bottom + $rows_up * 3.78}]
    $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $register setPlacementStatus FIRM
    lappend seeded $register
    incr index
  }
  puts "[$memory getName]: $index port registers at its pins"
}

# GLOBAL PLACEMENT
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -density $place_density {*}$place_options
puts "TIME gpl [clock seconds]"
foreach inst $seeded { $inst setPlacementStatus PLACED }

# LEGALIZATION
# Cells are legalized here already, so that chains are stitched and the floorplan judged on real positions.
detailed_placement
check_placement -verbose

# SCAN CHAINS
set chains [stitch_scan_chains]
check_constraints
puts "TIME stitch [clock seconds]"

# REPORT
estimate_parasitics -placement
set chain_report [open $reports/5_scan_chains.txt w]
puts $chain_report "chain clock flops last"
foreach chain $chains { puts $chain_report [join $chain " "] }
close $chain_report
puts "TIME rc [clock seconds]"
write_report $reports/5_place.txt
puts "TIME report [clock seconds]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/5_place_paths.txt

write_stage 5_place

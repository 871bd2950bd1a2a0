# Writes signoff/power.toml, the static IR-drop feed points, from the power-grid database:
#   BUILD_DIR=build/leveret openroad -no_init -exit flow/power_sources.tcl
source flow/settings.tcl
read_db $::env(BUILD_DIR)/4_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHIP GRID
# The chip's TopMetal2 straps run east-west over the block, each rail every chip_strap_pitch um, VDD and VSS
# half a pitch apart. A strap feeds a block pin of its own rail wherever it crosses one.
set chip_strap_pitch 150.0
set chip_strap_offset {VDD 37.5 VSS 112.5}

set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set file [open signoff/power.toml w]
puts $file "# Written by flow/power_sources.tcl from the power-grid database; do not edit."
puts $file "# The chip's TopMetal2 straps cross the block's TopMetal1 supply pins at these points, each rail every"
puts $file "# $chip_strap_pitch um (Leveret-CABAC floorplan, Power grid)."
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        for {set y [dict get $chip_strap_offset $net]} {$y < $top} {set y [expr {$y + $chip_strap_pitch}]} {
          if {$y > $y0 && $y < $y1} { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
        }
      }
    }
  }
  if {[llength $points] == 0} { error "no feed point on $net" }
  puts $file "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: [llength $points] feed points"
}
close $file

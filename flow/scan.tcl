source flow/load.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name with the same nets.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set report [open $reports/3_scan.txt w]
puts $report "scan flops $swapped"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*df* $master] && ![string match sg13g2_sdf* $master]} {
    puts $report "not replaced: [$inst getName] $master"
  }
}
close $report
write_stage 3_scan

source flow/load.tcl
read_db $out/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under TopMetal1 straps, which are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories' supply pins run upright on Metal4; Metal5 straps cross them and reach the TopMetal1 straps.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memories -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Every supply pin of every instance must be on VDD or VSS, and each grid must reach every instance.
set report [open $reports/4_pdn.txt w]
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr floating
      if {$floating <= 20} { puts $report "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
puts $report "unconnected supply pins $floating"
set grid_errors 0
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts $report "$net grid: [expr {$failed ? "FAILED $message" : "connected"}]"
  incr grid_errors $failed
}
close $report
if {$floating || $grid_errors} {
  error "$floating unconnected supply pins, $grid_errors supply nets not in one piece, see $reports/4_pdn.txt"
}
write_stage 4_pdn

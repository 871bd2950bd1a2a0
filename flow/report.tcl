# Context-table loop: from the flops that capture a context table's read data back to its read address.
proc context_loop_slack {} {
  set worst {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_2P_256x16* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set capture [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat -only_cells]
    set paths [find_timing_paths -from $capture -to [get_pins $name/A_ADDR*] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend worst [list $name unconstrained]
      continue
    }
    lappend worst [list $name [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]]
  }
  return $worst
}

proc write_report {file} {
  set report [open $file w]
  puts $report "timing, slow corner setup and fast corner hold, scan controls free:"
  puts $report [format "  setup WNS %.3f ns  TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
  puts $report [format "  hold  WNS %.3f ns  TNS %.3f ns" [worst_slack -min] [total_negative_slack -min]]
  puts $report "context-table loop, worst setup slack by table:"
  foreach entry [context_loop_slack] { puts $report "  [lindex $entry 0] [lindex $entry 1]" }
  puts $report "utilization by region (cell area over core less memories):"
  set cells_total 0.0
  set free_total 0.0
  dict for {region figures} [region_utilization] {
    lassign $figures cells free
    set cells_total [expr {$cells_total + $cells}]
    set free_total [expr {$free_total + $free}]
    puts $report [format "  %-5s %10.0f um2 of %10.0f um2  %5.1f%%" $region $cells $free [expr {100.0 * $cells / $free}]]
  }
  puts $report [format "  L     %10.0f um2 of %10.0f um2  %5.1f%%" $cells_total $free_total [expr {100.0 * $cells_total / $free_total}]]
  puts $report "openings (tracks on Metal2 and Metal4, planned and placed crossings):"
  report_openings $report 1
  close $report
}

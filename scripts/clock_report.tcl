source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func constraints/func.sdc shift constraints/shift.sdc}}]
set report_corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : {slow typ fast}}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$out/10_eco.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$out/$design_name.spef"}]
set spef_dir [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
set extra_sdc [expr {[info exists ::env(CLOCK_EXTRA_SDC)] ? $::env(CLOCK_EXTRA_SDC) : ""}]
set summary_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports/clock_report.txt"}]

proc ps {seconds} { return [format %.0f [expr {$seconds * 1000.0}]] }

# CLOCK NETWORK
# Walks from the clock's sources through buffers and gates, as far as register clock pins and macros.
proc clock_network {clock} {
  set pins {}
  set registers {}
  set macros {}
  set others {}
  set queue {}
  foreach source [$clock sources] { lappend queue $source }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[dict exists $seen $driver]} continue
    dict set seen $driver 1
    lappend pins $driver
    set loads {}
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      set port [$pin is_top_level_port]
      set direction [get_property $pin direction]
      if {($port && $direction eq "output") || (!$port && $direction eq "input")} { lappend loads $pin }
    }
    $connected finish
    foreach load $loads {
      if {[dict exists $seen $load]} continue
      dict set seen $load 1
      lappend pins $load
      if {[$load is_top_level_port]} {
        lappend others $load
        continue
      }
      set inst [get_cells -of_objects $load]
      set outputs {}
      foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $pin]} { lappend outputs $pin }
      }
      if {[llength $outputs]} {
        lappend queue {*}$outputs
      } elseif {[get_property $inst ref_name] in $::memories} {
        lappend macros $load
      } elseif {[get_property $load is_register_clock]} {
        lappend registers $load
      } else {
        lappend others $load
      }
    }
  }
  return [list $pins $registers $macros $others]
}

# Registers by lane, and the top level's units as one group.
proc branch_of {pin} {
  if {[regexp {gen_lane\\?\[(\d+)\\?\]} [get_full_name $pin] -> lane]} { return lane$lane }
  return top
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# PORT REGISTERS
# Registers at the far end of a timed path from a data port or to an output port, by clock pin. Paths follow the
# mode's case analysis, so scan ports held constant add none.
proc path_register {pins} {
  foreach pin $pins {
    if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} { return $pin }
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
    if {[llength $clock_pin] == 1} { return $clock_pin }
  }
  return ""
}

proc port_registers {} {
  set sources {}
  foreach clock [sta::all_clocks] {
    foreach source [$clock sources] { lappend sources [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} { lappend inputs $port }
  }
  set found [dict create]
  foreach path_end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set pin [path_register [lreverse [[$path_end path] pins]]]
    if {$pin ne ""} { dict set found $pin 1 }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint] {
    set pin [path_register [[$path_end path] pins]]
    if {$pin ne ""} { dict set found $pin 1 }
  }
  return [dict keys $found]
}

# SDC SLEW LIMITS
# Read back from write_sdc, so that only what the constraints set counts and Liberty's limits stay out.
proc sdc_slew_limits {file} {
  set limits [dict create design {} clocks {} ports {}]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^set_max_transition\s+([^\[]*)(\[.*\])\s*$} $line -> options object]} continue
    if {"-data_path" in $options} continue
    set value ""
    foreach word $options {
      if {[string is double -strict $word]} { set value $word }
    }
    if {$value eq ""} continue
    if {[string match {*current_design*} $object]} {
      dict lappend limits design $value
    } elseif {[string match {*get_clocks*} $object]} {
      foreach clock [uplevel #0 [list subst $object]] { dict lappend limits clocks [get_full_name $clock] $value }
    } elseif {[string match {*get_ports*} $object]} {
      foreach port [uplevel #0 [list subst $object]] { dict lappend limits ports [get_full_name $port] $value }
    }
  }
  close $handle
  return $limits
}

proc pin_limit {limits pin clock_name} {
  set values [dict get $limits design]
  if {[dict exists $limits clocks $clock_name]} { lappend values {*}[dict get $limits clocks $clock_name] }
  if {[$pin is_top_level_port] && [dict exists $limits ports [get_full_name $pin]]} {
    lappend values {*}[dict get $limits ports [get_full_name $pin]]
  }
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::min {*}$values]
}

# ONE MODE AND CORNER
# Each runs in a session of its own, as sign-off does, so that no corner's latency mixes with another's.
proc measure_session {mode corner} {
  global pdk memories corners database spef spef_dir extra_sdc modes reports
  global clock_insertion_limit clock_branch_skew_limit clock_slew_limit clock_port_skew
  set index [lsearch -exact $corners $corner]
  set cells [lindex $corners [expr {$index + 1}]]
  set memory_corner [lindex $corners [expr {$index + 2}]]
  read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    read_liberty $pdk/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  read_db $database
  set ::clock_tree_built 1
  foreach file [concat [dict get $modes $mode] $extra_sdc] { read_sdc $file }

  # Parasitics: the corner's own file where one is given, else one extracted file for every corner.
  set corner_spef [file join $spef_dir $cells.spef]
  if {$spef_dir ne "" && [file exists $corner_spef]} {
    read_spef $corner_spef
    set source $corner_spef
  } elseif {$spef eq "placement"} {
    # flow/rc.tcl sets its values for the flow's slow and fast corners, and this session holds one corner alone, so
    # that corner's lines are applied without their corner. The typical corner takes the slow lines with the
    # nominal capacitance (the slow corner's over 1.12, the scale that rc.tcl names).
    set rc_corner [expr {$corner eq "fast" ? "fast" : "slow"}]
    set cap_scale [expr {$corner eq "typ" ? 1.0 / 1.12 : 1.0}]
    set handle [open flow/rc.tcl]
    set applied 0
    foreach line [split [read $handle] "\n"] {
      if {[regexp "^foreach via \\{(\[^\}\]*)\\} \\{ set_layer_rc -corner $rc_corner -via \\\$via (.*) \\}\$" $line -> vias rest]} {
        foreach via $vias { set_layer_rc -via $via {*}$rest }
        incr applied
        continue
      }
      if {![regexp "^(set_layer_rc|set_wire_rc) -corner $rc_corner (.*)\$" $line -> command rest]} continue
      if {[regexp {^(.*-capacitance )([0-9.eE+-]+)(.*)$} $rest -> before value after]} {
        set rest "$before[expr {$value * $cap_scale}]$after"
      }
      $command {*}$rest
      incr applied
    }
    close $handle
    if {!$applied} { error "flow/rc.tcl has no lines for the $rc_corner corner" }
    estimate_parasitics -placement
    set source "estimated from placement"
  } elseif {[file exists [file rootname $spef]_$corner.spef]} {
    read_spef [file rootname $spef]_$corner.spef
    set source [file rootname $spef]_$corner.spef
  } elseif {[file exists $spef]} {
    read_spef $spef
    set source $spef
  } else {
    error "no parasitics: $spef does not exist"
  }
  set_propagated_clock [all_clocks]

  set sdc_copy $reports/clock_${mode}_$corner.sdc
  write_sdc $sdc_copy
  set limits [sdc_slew_limits $sdc_copy]
  file delete $sdc_copy

  set port_pins [port_registers]
  set slew_target [expr {$corner eq "typ" ? $clock_slew_limit : ""}]
  set lines {}
  set failures {}
  set fails 0
  lappend lines "mode $mode, corner $corner ($cells), parasitics $source"
  lappend lines [format "%-9s %-7s %6s %7s %7s %7s %7s %6s %11s %6s %7s %7s %6s" clock branch sinks \
    min_ps mean_ps max_ps skew_ps macros macro_ps pins slew_ps sink_ps limit]
  foreach clock [sta::all_clocks] {
    set name [get_full_name $clock]
    lassign [clock_network $clock] pins registers macros others
    if {![llength $registers]} {
      lappend lines "$name reaches no register"
      incr fails
      continue
    }

    # Insertion delay at the rising edge, late arrival; skew is the spread of those arrivals.
    set groups [dict create]
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend groups all $arrival
      dict lappend groups [branch_of $pin] $arrival
    }
    set macro_groups [dict create]
    foreach pin $macros {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend macro_groups all $arrival
      dict lappend macro_groups [branch_of $pin] $arrival
    }

    # Clock-path slew at every pin of the tree, against the SDC's limit where it sets one.
    set sink_worst 0.0
    foreach pin [concat $registers $macros] { set sink_worst [expr {max($sink_worst, [get_property $pin slew_max])}] }
    set worst 0.0
    set worst_limit ""
    set over {}
    set slews {}
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      set limit [pin_limit $limits $pin $name]
      if {$slew_target ne "" && ($limit eq "" || $slew_target < $limit)} { set limit $slew_target }
      lappend slews [list $slew $pin]
      if {$slew > $worst} { set worst $slew }
      if {$limit ne ""} {
        if {$worst_limit eq "" || $limit < $worst_limit} { set worst_limit $limit }
        if {$slew > $limit} { lappend over [list $slew $limit [get_full_name $pin]] }
      }
    }

    foreach branch [concat all [lsort [lsearch -all -inline -not [dict keys $groups] all]]] {
      lassign [stats [dict get $groups $branch]] low mean high
      set macro_text [list - -]
      if {[dict exists $macro_groups $branch]} {
        lassign [stats [dict get $macro_groups $branch]] macro_low macro_mean macro_high
        set macro_text [list [llength [dict get $macro_groups $branch]] "[ps [expr {$macro_low - $mean}]]..[ps [expr {$macro_high - $mean}]]"]
      }
      if {$branch eq "all"} {
        set tree_text [list [llength $pins] [ps $worst] [ps $sink_worst] [expr {$worst_limit eq "" ? "none" : [ps $worst_limit]}]]
      } else {
        set tree_text [list "" "" "" ""]
      }
      lappend lines [format "%-9s %-7s %6d %7s %7s %7s %7s %6s %11s %6s %7s %7s %6s" $name $branch \
        [llength [dict get $groups $branch]] [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] \
        {*}$macro_text {*}$tree_text]
      if {$corner eq "slow" && $branch ne "all" && $high - $low > $clock_branch_skew_limit} {
        lappend failures [format "  FAIL %s %s skew %s ps over %s ps" $name $branch [ps [expr {$high - $low}]] \
          [ps $clock_branch_skew_limit]]
      }
    }

    # Insertion at the slow corner, memory clock pins included.
    set latest [lindex [stats [concat [dict get $groups all] \
      [expr {[dict exists $macro_groups all] ? [dict get $macro_groups all] : {}}]]] 2]
    if {$corner eq "slow" && $latest > $clock_insertion_limit} {
      lappend failures [format "  FAIL %s insertion %s ps over %s ps" $name [ps $latest] [ps $clock_insertion_limit]]
    }

    # Port registers against the mean arrival at the registers, as the port budgets count from it.
    set middles [dict create]
    foreach pin $registers {
      dict set middles $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
    lassign $clock_port_skew share floor
    set port_limit [expr {max($share * [get_property $clock period], $floor)}]
    set port_count 0
    set port_worst 0.0
    set port_worst_pin ""
    set port_over 0
    foreach pin $port_pins {
      if {![dict exists $middles $pin]} continue
      incr port_count
      set offset [expr {abs([dict get $middles $pin] - $mean_arrival)}]
      if {$offset > $port_limit} { incr port_over }
      if {$offset > $port_worst} {
        set port_worst $offset
        set port_worst_pin [get_full_name $pin]
      }
    }
    lappend lines [format "  %s port registers: %d, worst %s ps from the mean of %s ps (%s), limit %s ps" $name \
      $port_count [ps $port_worst] [ps $mean_arrival] $port_worst_pin [ps $port_limit]]
    if {$port_over} {
      lappend failures [format "  FAIL %s %d port registers over %s ps from the mean, worst %s ps" $name $port_over \
        [ps $port_limit] [ps $port_worst]]
    }
    set slowest {}
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 2] {
      lassign $entry slew pin
      lappend slowest "[get_full_name $pin] [ps $slew]"
    }
    lappend lines "  $name slowest edges (ps): [join $slowest {, }]"
    if {[llength $others]} {
      lappend lines "  $name also reaches [llength $others] pins that are neither register clocks nor macros, first [get_full_name [lindex $others 0]]"
    }
    set over [lsort -real -decreasing -index 0 $over]
    foreach entry [lrange $over 0 19] {
      lassign $entry slew limit pin_name
      lappend lines [format "  FAIL %s slew %s ps over its limit of %s ps" $pin_name [ps $slew] [ps $limit]]
    }
    if {[llength $over] > 20} { lappend lines "  FAIL [expr {[llength $over] - 20}] more pins over their limit" }
    incr fails [llength $over]
    lappend lines {*}$failures
    incr fails [llength $failures]
    set failures {}
  }
  lappend lines "macro_ps: each memory clock pin's arrival against its branch's register mean; sink_ps: worst slew at register and memory clock pins"
  lappend lines [format "limits: insertion %s ps and branch skew %s ps at the slow corner, slew %s ps at the typical corner, port registers %s%% of the period or %s ps" \
    [ps $clock_insertion_limit] [ps $clock_branch_skew_limit] [ps $clock_slew_limit] \
    [format %g [expr {[lindex $clock_port_skew 0] * 100}]] [ps [lindex $clock_port_skew 1]]]
  lappend lines "fails $fails"
  return $lines
}

if {[info exists ::env(CLOCK_SESSION)]} {
  lassign $::env(CLOCK_SESSION) mode corner
  set lines [measure_session $mode $corner]
  set handle [open $reports/clock_${mode}_$corner.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  exit 0
}

# ALL MODES AND CORNERS
if {![file exists $database]} { error "$database does not exist" }
set summary [open $summary_file w]
set total 0
foreach {mode files} $modes {
  foreach corner $report_corners {
    set result $reports/clock_${mode}_$corner.txt
    file delete $result
    set log $reports/clock_${mode}_$corner.log
    set ::env(CLOCK_SESSION) [list $mode $corner]
    set status [catch {exec openroad -no_init -no_splash -exit [info script] > $log 2>@1} message]
    unset ::env(CLOCK_SESSION)
    if {$status || ![file exists $result]} {
      puts $summary "mode $mode, corner $corner: the session failed, see $log"
      incr total
      continue
    }
    set handle [open $result]
    set text [string trim [read $handle]]
    close $handle
    puts $summary "$text\n"
    regexp {fails (\d+)$} $text -> count
    incr total $count
  }
}
puts $summary [expr {$total ? "FAIL $total clock checks" : "PASS"}]
close $summary
set handle [open $summary_file]
puts [read $handle]
close $handle
exit [expr {$total ? 1 : 0}]

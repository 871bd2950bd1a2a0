# ROUNDS
# Each round repairs the routed database on its own extraction, routes what it touched and extracts again, in a
# process of its own, since extraction drops the detailed router's patches from the session's wires. Rounds go
# on while misses remain and the slow corner's setup improves by 5 ps or more; a round that ends worse than the
# database it started from is undone. Each round reroutes the nets it touched, and incremental global routing can
# send one on a long detour: on the final drop's pass of e18be4c a 30 um net came back with 144 fF and the first
# round ended at -2.390 ns from -0.884 ns. Closing rounds of hold and electrical repair follow (CLOSING ROUNDS).
# Without ECO_ROUND or ECO_CLOCK this process only runs the clock session and the rounds.
if {![info exists ::env(ECO_ROUND)] && ![info exists ::env(ECO_CLOCK)]} {
  source flow/settings.tcl
  set out $::env(BUILD_DIR)
  set reports $out/reports
  set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
  set files {10_eco.odb 10_eco.spef 10_eco_slow.spef 10_eco_fast.spef}
  # The filled database stands as round 0, so that a first round that ends worse is undone too.
  file mkdir $out/eco_kept
  foreach name $files {
    file copy -force $out/[string map {10_eco 9_fill} $name] $out/eco_kept/$name
  }

  # Clock slew at the typical corner is judged in a session of its own (one corner loaded, as sign-off loads it);
  # the edits that it finds go into the first round as a Tcl file.
  set ::env(ECO_CLOCK) 1
  exec [info nameofexecutable] -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_CLOCK)

  # One round in a process of its own; a first pass that sent nets on detours leaves its avoid list and no outcome,
  # and the round's second pass follows. Returns the round's outcome.
  proc run_round {round} {
    set ::env(ECO_ROUND) $round
    file delete -force $::reports/10_eco_round_$round.txt $::reports/10_eco_avoid_$round.txt
    exec [info nameofexecutable] -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
    if {![file exists $::reports/10_eco_round_$round.txt] && [file exists $::reports/10_eco_avoid_$round.txt]} {
      set ::env(ECO_AVOID) $::reports/10_eco_avoid_$round.txt
      exec [info nameofexecutable] -no_init -no_splash -exit flow/eco.tcl >@ stdout 2>@ stderr
      unset ::env(ECO_AVOID)
    }
    set file [open $::reports/10_eco_round_$round.txt]
    set outcome [read $file]
    close $file
    return $outcome
  }
  # The kept database back in place. A copy keeps its source's time, and a stage output older than its stamp would
  # be made again.
  proc restore_kept {} {
    foreach name $::files {
      file copy -force $::out/eco_kept/$name $::out/$name
      file mtime $::out/$name [clock seconds]
    }
  }
  proc keep_reports {round} {
    if {[file exists $::reports/10_eco_after_$round.txt]} {
      file copy -force $::reports/10_eco_after_$round.txt $::reports/10_eco_after.txt
    }
    if {[file exists $::reports/10_eco_antennas_$round.rpt]} {
      file copy -force $::reports/10_eco_antennas_$round.rpt $::reports/10_eco_antennas.rpt
    }
  }

  # The clock slew session's edits go in with the first round, and are lost when that round is undone.
  set clock_kept 1
  for {set round 1} {$round <= $rounds} {incr round} {
    set outcome [run_round $round]
    puts "ECO round $round: $outcome"
    if {$round == 1} {
      set file [open $reports/10_eco_start.txt]
      set kept [read $file]
      close $file
      set previous $kept
    }

    if {[dict get $outcome setup] < [dict get $kept setup] - 1e-4 ||
        ([dict get $outcome hold] < 0 && [dict get $kept hold] >= 0)} {
      puts "ECO round $round: worse than the database before it, which is kept"
      restore_kept
      set last [expr {$round == 1 ? "10_eco_before_1.txt" : "10_eco_after_[expr {$round - 1}].txt"}]
      file copy -force $reports/$last $reports/10_eco_after.txt
      set last [expr {$round == 1 ? "9_antennas.rpt" : "10_eco_antennas_[expr {$round - 1}].rpt"}]
      if {[file exists $reports/$last]} { file copy -force $reports/$last $reports/10_eco_antennas.rpt }
      if {$round == 1} { set clock_kept 0 }
      break
    }
    keep_reports $round
    set kept $outcome
    if {[dict get $outcome misses] == 0 || $round == $rounds} break
    if {[dict get $outcome setup] < [dict get $previous setup] + 0.005} {
      puts "ECO round $round: setup moved less than 5 ps, no further round"
      break
    }
    foreach name $files { file copy -force $out/$name $out/eco_kept/$name }
    set previous $outcome
  }

  # CLOSING ROUNDS
  # The rounds weigh setup and hold WNS only and stop once setup gains under 5 ps, and a round's reroute can break a
  # limit that its own repairs met, so the database that they keep can still miss hold or an electrical limit (a
  # memory output's load, say, or a short scan hop's hold). Where the kept database misses
  # hold or an electrical limit in the flow, or the clock slew session's edits went with an undone first round, a
  # closing round follows: the same round without setup repair and without delay cells on register clocks (and
  # with the clock slew edits where they were lost). It is kept only where it gains (a better hold WNS where hold
  # missed, fewer pins over an electrical limit, or the clock slew edits) and loses nothing: no more electrical
  # misses, no hold miss where there was none and none worse, a met setup still met, and at most 5 ps of setup
  # given up; else the database before it stays. At most two closing rounds run.
  set clock_left 0
  if {!$clock_kept && [file exists $reports/10_eco_clock.tcl]} {
    set file [open $reports/10_eco_clock.tcl]
    set clock_left [expr {[llength [regexp -all -inline -line {^[a-z].*$} [read $file]]] > 0}]
    close $file
  }
  for {set closing 1} {$closing <= 2} {incr closing} {
    set hold_miss [expr {[dict get $kept hold] < 0}]
    set electrical [dict get $kept electrical]
    if {!$hold_miss && $electrical == 0 && !$clock_left} break
    incr round
    foreach name $files { file copy -force $out/$name $out/eco_kept/$name }
    set ::env(ECO_CLOSING) 1
    if {$clock_left} { set ::env(ECO_CLOCK_EDITS) 1 }
    puts "ECO closing round $round: hold WNS [dict get $kept hold] ns, $electrical electrical misses,\
      clock slew edits [expr {$clock_left ? "carried" : "none"}]"
    set outcome [run_round $round]
    unset ::env(ECO_CLOSING)
    unset -nocomplain ::env(ECO_CLOCK_EDITS)
    puts "ECO closing round $round: $outcome"
    set gain [expr {($hold_miss && [dict get $outcome hold] > [dict get $kept hold]) ||
      [dict get $outcome electrical] < $electrical || $clock_left}]
    set loss [expr {[dict get $outcome electrical] > $electrical ||
      [dict get $outcome hold] < min([dict get $kept hold], 0.0) ||
      ([dict get $kept setup] >= 0 && [dict get $outcome setup] < 0) ||
      [dict get $outcome setup] < [dict get $kept setup] - 0.005}]
    if {!$gain || $loss} {
      puts "ECO closing round $round: [expr {$gain ? "a loss" : "no gain"}], the database before it is kept"
      restore_kept
      break
    }
    keep_reports $round
    set kept $outcome
    set clock_left 0
  }
  exit
}

# CLOCK SLEW
# Every clock pin of the tree within the specification's clock slew limit at the typical corner. Where a net of the
# tree still slews over the limit less clock_slew_margin at one of its loads, its driver is sized up to the largest
# clock buffer; where it already is that buffer, or is a clock gate, a clock buffer takes the loads furthest from
# it (all of them next to a gate, else the further half, or the one load), at the gate, at their centre, or halfway
# to their centre where that lies over repeater_distance away. Up to three passes, each timed again with the changed nets estimated from placement. The filled
# database and its nominal extraction are read with the typical libraries only; the wires take the slow corner's
# resistances and its capacitances over 1.12, as the flow scales the rules. The edits are written as commands that
# the first round runs ahead of its repairs, so that it legalizes and routes them with the rest.
if {[info exists ::env(ECO_CLOCK)]} {
  source flow/settings.tcl
  set out $::env(BUILD_DIR)
  set reports $out/reports
  set_thread_count $threads
  set clock_slew_margin 0.025
  set repeater_distance 100.0
  set macro_halo 10.0
  set index [lsearch -exact $corners typ]
  lassign [lrange $corners [expr {$index + 1}] [expr {$index + 2}]] cells memory_corner
  read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    read_liberty $pdk/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  read_db $out/9_fill.odb
  set ::clock_tree_built 1
  set ::scan_free 1
  foreach file $sdc_files { read_sdc $file }
  set rc [open flow/rc.tcl]
  foreach line [split [read $rc] "\n"] {
    if {![regexp {^(set_layer_rc|set_wire_rc|foreach via) .*-corner slow} $line]} continue
    regsub { -corner slow} $line {} line
    if {[regexp -- {-capacitance (\S+)} $line -> cap]} {
      regsub -- {-capacitance \S+} $line "-capacitance [expr {$cap / 1.12}]" line
    }
    eval $line
  }
  close $rc
  read_spef $out/9_fill.spef
  set_propagated_clock [all_clocks]
  est::set_parasitics_src placement

  set target [expr {$clock_slew_limit - $clock_slew_margin}]
  set largest [lindex $clock_buffers end]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  proc lib_cell {name} { return [lindex [get_lib_cells */$name] 0] }
  # A pin's place: the centre of its shapes (a memory's origin lies far from its clock pin).
  proc pin_xy {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  # Nets of the tree from the clocks' sources through buffers and gates, as driver and instance loads.
  proc clock_nets {} {
    set nets {}
    set queue {}
    foreach clock [sta::all_clocks] { lappend queue {*}[$clock sources] }
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      set name [get_full_name $driver]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set loads {}
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} { lappend loads $pin }
      }
      $connected finish
      lappend nets [list $driver $loads]
      foreach load $loads {
        foreach pin [get_pins -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
          if {[sta::is_clock $pin]} { lappend queue $pin }
        }
      }
    }
    return $nets
  }
  # The place nearest (x, y) on the line from the driver (x0, y0) that lies in a row and clear of the memories
  # and their halo, so that the legalizer need not carry the buffer across a memory. With ECO_CLOCK_FAR=1 a
  # repeater (x, y halfway to its loads) is looked for on the loads' side first, up to the loads' centre, and only
  # then towards the driver: in the final drop's trial rounds after the third release pass, a repeater whose halfway
  # point lay in lane 0's record memory went next to its driver, and the two capture flops left on the driver's net,
  # about 300 um away across the memory, slewed 199.45 ps at sign-off. Both revisions' builds
  # take it (Makefile).
  set far_side [expr {[info exists ::env(ECO_CLOCK_FAR)] && $::env(ECO_CLOCK_FAR) eq "1"}]
  set macro_boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
  }
  set row_boxes {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
  }
  proc free_point {x0 y0 x y {repeater 0}} {
    set steps [expr {$repeater && $::far_side ? {1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8 1.9 2.0 0.9 0.8 0.7 0.6 0.5 0.4 0.3 0.2 0.1 0.0}
      : {1.0 0.9 1.1 0.8 1.2 0.7 1.3 0.6 1.4 0.5 0.4 0.3 0.2 0.1 0.0}}]
    foreach t $steps {
      set px [expr {$x0 + $t * ($x - $x0)}]
      set py [expr {$y0 + $t * ($y - $y0)}]
      if {[inside $px $py $::row_boxes] && ![inside $px $py $::macro_boxes]} { return [list $px $py] }
    }
    return [list $x0 $y0]
  }
  proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
    return $worst
  }

  set commands {}
  set inserted 0
  set inserted_buffers [dict create]
  set file [open $reports/10_eco_clock.txt w]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set over 0
    foreach net [clock_nets] {
      lassign $net driver loads
      if {[llength $loads] == 0} continue
      set before [worst_slew $loads]
      if {$before <= $target} continue
      incr over
      if {[$driver is_top_level_port]} {
        puts $file [format "pass %d: clock port %s slews %.0f ps at its loads, left" $pass [get_full_name $driver] [expr {$before * 1e3}]]
        continue
      }
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[regexp {^sg13g2_buf_\d+$} $master] && $master ne $largest} {
        replace_cell $inst [lib_cell $largest]
        lappend commands "replace_cell \[get_cells [list $inst_name]\] \[lib_cell $largest\]"
        set action "$master sized to $largest"
      } else {
        set gate [regexp {gcp} $master]
        lassign [pin_xy $driver] x0 y0
        set far {}
        foreach load $loads {
          lassign [pin_xy $load] x y
          lappend far [list [expr {abs($x - $x0) + abs($y - $y0)}] $load $x $y]
        }
        set far [lsort -real -decreasing -index 0 $far]
        # With ECO_CLOCK_FAR=1, where even the nearest load lies over repeater_distance away, the buffer takes them
        # all, so that no load stays at the end of the long wire.
        if {!$gate && [llength $far] > 1 && !($far_side && [lindex $far end 0] > $repeater_distance)} {
          set far [lrange $far 0 [expr {[llength $far] / 2 - 1}]]
        }
        # Loads are named, or reached through an earlier edit's buffer, whose name the tool chooses.
        set moved {}
        set through {}
        set sx 0.0
        set sy 0.0
        foreach entry $far {
          set owner [get_full_name [get_cells -of_objects [lindex $entry 1]]]
          if {[dict exists $inserted_buffers $owner]} {
            lappend through "\[get_pins -of_objects \$::eco_clock([dict get $inserted_buffers $owner]) -filter direction==input\]"
          } else {
            lappend moved [get_full_name [lindex $entry 1]]
          }
          set sx [expr {$sx + [lindex $entry 2]}]
          set sy [expr {$sy + [lindex $entry 3]}]
        }
        set x [expr {$gate ? $x0 : $sx / [llength $far]}]
        set y [expr {$gate ? $y0 : $sy / [llength $far]}]
        # Loads over repeater_distance from the driver slew from the wire's resistance more than from their load:
        # the buffer then goes halfway along, as a repeater.
        set repeater 0
        if {!$gate && abs($x - $x0) + abs($y - $y0) > $repeater_distance} {
          set x [expr {($x0 + $x) / 2.0}]
          set y [expr {($y0 + $y) / 2.0}]
          set repeater 1
        }
        lassign [free_point $x0 $y0 $x $y $repeater] x y
        set pins [expr {[llength $moved] ? "\[get_pins [list $moved]\]" : ""}]
        set name eco_clock_$inserted
        set command "set ::eco_clock($inserted) \[insert_buffer -buffer_cell \[lib_cell $largest\] -load_pins \[concat $pins [join $through]\] -buffer_name $name -net_name ${name}_net -location [list [list [format %.2f $x] [format %.2f $y]]]\]"
        eval $command
        dict set inserted_buffers [get_full_name $::eco_clock($inserted)] $inserted
        incr inserted
        lappend commands $command
        set action [format "%s takes %d of %d loads at (%.1f, %.1f)" $largest [llength $far] [llength $loads] $x $y]
      }
      puts $file [format "pass %d: %s (%s) slews %.0f ps at its loads, %s: %.0f ps" $pass $inst_name $master \
        [expr {$before * 1e3}] $action [expr {[worst_slew $loads] * 1e3}]]
    }
    puts $file "pass $pass: $over nets of the tree over [format %.0f [expr {$target * 1e3}]] ps"
    if {$over == 0} break
  }
  set worst 0.0
  foreach net [clock_nets] { set worst [expr {max($worst, [worst_slew [lindex $net 1]])}] }
  puts $file [format "after %d edits: worst clock slew %.0f ps at the typical corner (changed nets estimated from placement)" \
    [llength $commands] [expr {$worst * 1e3}]]
  close $file
  set file [open $reports/10_eco_clock.tcl w]
  puts $file "# Generated by flow/eco.tcl (clock slew session) from 9_fill.odb; run by the first round."
  puts $file [join $commands "\n"]
  close $file
  set file [open $reports/10_eco_clock.txt]
  puts [read $file]
  close $file
  exit
}

source flow/load.tcl
source flow/regions.tcl
source flow/rebuffer.tcl
source flow/report.tcl
set ::clock_tree_built 1
# The first round starts from the fill stage, each later one from the round before. A closing round
# (ECO_CLOSING=1) repairs electrical limits and hold alone.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set closing [expr {[info exists ::env(ECO_CLOSING)] && $::env(ECO_CLOSING) eq "1"}]
set input [expr {$round == 1 ? "9_fill" : "10_eco"}]
read_stage $input
read_outline
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# Incremental global routing counts the routed wires as they lie, so the layers keep their whole capacity here: the
# adjustments that leave room for a full route's detailed wiring made the final drop's first round of e18be4c send
# a 30 um net on a 1 mm detour through capacity that its neighbours' real wires already filled.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}

# EXTRA CHANGE
# ECO=FILE names a Tcl change that goes in before the first round's repairs.
if {$round == 1 && [info exists ::env(ECO)] && $::env(ECO) ne ""} {
  source $::env(ECO)
}

# Setup, hold and electrical misses over the loaded corners, returned as a count
proc report_misses {file} {
  write_report $file
  set report [open $file a]
  set misses 0
  foreach {name cells memory_corner} [lrange $::corners 0 5] {
    set setup [worst_slack -max -corner $name]
    set hold [worst_slack -min -corner $name]
    puts $report [format "%-5s setup WNS %.3f ns  TNS %.3f ns  hold WNS %.3f ns  TNS %.3f ns" $name \
      $setup [total_negative_slack -max -corner $name] $hold [total_negative_slack -min -corner $name]]
    if {$setup < 0} { incr misses }
    if {$hold < 0} { incr misses }
  }
  # sta::max_fanout_violation_count crashes in this build, so the violator lists are counted.
  foreach check {slew capacitance fanout} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators
    set $check [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  puts $report "pins over limit, any corner: slew $slew  capacitance $capacitance  fanout $fanout"
  set ::electrical [expr {$slew + $capacitance + $fanout}]
  close $report
  set text [open $file]
  puts [read $text]
  close $text
  return [expr {$misses + $slew + $capacitance + $fanout}]
}

# PARASITICS BEFORE
# Extraction rewrites every wire of the session and drops the detailed router's patches (RECT entries), so the
# database that is routed again here is never extracted. The fill stage extracted this same database with the
# flow's rules file and scaled it for each corner, and those copies are read. Global routes rebuilt from the detailed wires end short
# of a pin on open nets (RSZ-0074 in electrical repair), so the resizer estimates the nets that it changes from
# Steiner trees instead.
foreach corner {slow fast} {
  read_spef -corner $corner $out/${input}_$corner.spef
}
est::set_parasitics_src placement
set misses [report_misses $reports/10_eco_before_$round.txt]
if {$round == 1} {
  set file [open $reports/10_eco_start.txt w]
  puts $file [list misses $misses setup [worst_slack -max -corner slow] hold [worst_slack -min] electrical $::electrical]
  close $file
}

# The round's outcome, for the stage's driver
proc write_outcome {misses} {
  set file [open $::reports/10_eco_round_$::round.txt w]
  puts $file [list misses $misses setup [worst_slack -max -corner slow] hold [worst_slack -min] electrical $::electrical]
  close $file
}

# The clock slew session's edits, for the first round, or for a closing round where an undone first round took them
# away (ECO_CLOCK_EDITS=1)
set clock_edits {}
if {($round == 1 || [info exists ::env(ECO_CLOCK_EDITS)]) && [file exists $reports/10_eco_clock.tcl]} {
  set file [open $reports/10_eco_clock.tcl]
  set clock_edits [regexp -all -inline -line {^[a-z].*$} [read $file]]
  close $file
}

if {$misses == 0 && [llength $clock_edits] == 0} {
  puts "ECO round $round: no setup, hold or electrical miss, the database passes unchanged"
  write_outcome 0
  if {$round == 1} { write_stage 10_eco }
  exit
}

# Master, place and pin connections of every instance before the repairs
proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# REPAIRS
remove_fillers
global_route -start_incremental -allow_congestion
set before [instance_state]
proc lib_cell {name} { return [lindex [get_lib_cells */$name] 0] }
foreach command $clock_edits { eval $command }
set clock_sized [dict create]
foreach command $clock_edits {
  if {[regexp {^replace_cell \[get_cells (.*)\] \[lib_cell} $command -> quoted]} { dict set clock_sized [lindex $quoted 0] 1 }
}
puts "ECO round $round: [llength $clock_edits] clock slew edits"
# A second pass of the round (ECO_AVOID, below) keeps the repairs off the nets and cells whose changes the first
# pass's global route sent on detours.
if {[info exists ::env(ECO_AVOID)]} {
  set file [open $::env(ECO_AVOID)]
  set avoid [read $file]
  close $file
  # The resizer stops on do-not-touch marks (RSZ-3006 in electrical repair where it would buffer before a marked
  # cell's pin, ODB-0372 in setup repair where it would swap a pin of a marked net), so the repairs run as in the
  # first pass and their changes on the list are taken back afterwards: listed cells go back to their masters, and
  # the buffers that the repairs put on listed nets are removed.
  set avoided_cells {}
  set avoided_nets [dict create]
  foreach {kind name} $avoid {
    set object [expr {$kind eq "net" ? [[ord::get_db_block] findNet $name] : [[ord::get_db_block] findInst $name]}]
    if {$object eq "NULL"} { error "ECO avoid list: no $kind $name in the database" }
    if {$kind eq "net"} { dict set avoided_nets $name 1 } else { lappend avoided_cells $name }
  }
  puts "ECO round $round: repairs kept off [expr {[llength $avoid] / 2}] nets and cells of the first pass's detours"
}
set_dont_use [get_lib_cells [concat $dont_use_cells $repair_dont_use]]
repair_design -slew_margin $slew_margin
# Removing a buffer joins the global routes of its two nets, and the routes loaded from this database do not
# reach every buffer pin (GRT-0703), so setup repair keeps the buffers.
# Chains that this round's setup repair strings are removed as after the earlier stages' repairs; buffers that the
# database held before the round stay.
if {!$closing} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -skip_buffer_removal {*}$repair_options
  remove_rebuffer_chains $before ""
  repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -skip_buffer_removal -skip_buffering \
    {*}$repair_options
  remove_rebuffer_chains $before ""
}

# USEFUL SKEW
# A register that still captures late after setup repair gets a delay cell on its clock pin, where the paths that
# it launches have at least skew_room of slack, more than the smallest candidate's delay. Of the candidate cells
# the one that leaves the better of capture and launch slack stays. Its inputs' hold is repaired below with the
# rest.
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return 1e30 }
  return [get_property [lindex $paths 0] slack]
}
set skew_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set skew_room 0.15
set skewed 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
# Endpoints are listed by name first, since editing the netlist frees the timing paths. A second pass can add a
# second cell where the first was not enough.
foreach pass [expr {$closing ? {} : {1 2}}] {
  set late {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
      -slack_max 0.0] {
    lappend late [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  foreach {pin_name capture} $late {
    set pin [get_pins $pin_name]
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] != 1} continue
    set inst_name [get_full_name $inst]
    set clock_pin [get_pins -quiet $inst_name/CLK]
    if {[llength $clock_pin] != 1 || [info exists skew_done($inst_name,$pass)]} continue
    set skew_done($inst_name,$pass) 1
    set launch [worst_path_slack -from $clock_pin -path_delay max -corner slow]
    if {$launch < $skew_room} continue
    set location [[sta::sta_to_db_inst $inst] getLocation]
    set buffer [insert_buffer -buffer_cell [lib_cell [lindex $skew_cells 0]] -load_pins $clock_pin \
      -buffer_name eco${round}_skew -net_name eco${round}_skew_net \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]]
    set name [get_full_name $buffer]
    incr skewed
    set best ""
    set best_slack -1e30
    foreach cell $skew_cells {
      replace_cell [get_cells $name] [lib_cell $cell]
      set worst [expr {min([worst_path_slack -to $pin -path_delay max -corner slow],
        [worst_path_slack -from $clock_pin -path_delay max -corner slow])}]
      if {$worst > $best_slack} {
        set best $cell
        set best_slack $worst
      }
    }
    replace_cell [get_cells $name] [lib_cell $best]
    puts [format "ECO round %d: %s on the clock of %s, capture %.3f ns and launch %.3f ns before, %.3f ns after" \
      $round $best $inst_name $capture $launch $best_slack]
  }
}
puts "ECO round $round: $skewed delay cells on register clocks"

repair_timing -hold -hold_margin $hold_margin
if {[info exists avoided_cells]} {
  set restored 0
  foreach name $avoided_cells {
    set inst [[ord::get_db_block] findInst $name]
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells $name] [lib_cell $master]
      incr restored
    }
  }
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    if {[string match eco_clock* $name] || [string match eco*_skew* $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $avoided_nets [$net getName]]} {
        lappend removed $name
        break
      }
    }
  }
  # A buffer removed joins its nets, and a later buffer of the list may then sit on the joined net.
  foreach name $removed {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} { remove_buffers [get_cells $name] }
  }
  puts "ECO round $round: $restored of [llength $avoided_cells] listed cells set back to their masters,\
    [llength $removed] repair buffers on [dict size $avoided_nets] listed nets removed"
}

# LEGALIZATION
# Cells that the repairs left as they were are locked, so that the legalizer moves only new and resized cells.
# Freeing the cells within 20 um of each repair as well did not shorten the longest moves: in the channel under
# the notch the legalizer then carried untouched port buffers about 100 um instead.
set locked {}
set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: $added cells added, $resized resized"
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] [$inst getLocation] }
}
detailed_placement
set moves {}
dict for {name location} $placed {
  set inst [[ord::get_db_block] findInst $name]
  lassign $location x0 y0
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  if {$distance > 0} { lappend moves [list $distance $name [[$inst getMaster] getName]] }
}
set moves [lsort -real -decreasing -index 0 $moves]
puts "ECO: [llength $moves] cells moved by the legalizer, the furthest:"
foreach move [lrange $moves 0 4] { puts [format "  %.1f um  %s (%s)" {*}$move] }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
# A net loses its wires when one of its instances is new, resized or moved, or when its pins changed (pin swap,
# removed buffer).
set after [instance_state]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[lrange $old 0 2] eq [lrange $state 0 2]} {
      foreach net [lindex $state 3] previous [lindex $old 3] {
        if {$net ne $previous} {
          dict set touched $net 1
          dict set touched $previous 1
        }
      }
      continue
    }
  }
  foreach net [lindex $state 3] { dict set touched $net 1 }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
  }
}
set block [ord::get_db_block]
set rerouted 0
dict for {name flag} $touched {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -allow_congestion

# DETOURS
# Each rerouted net's guides (the sum of each guide's longer side) against the half perimeter of its pins, the
# longest excess first, in reports/10_eco_detours_N.txt; a net counts as a detour over twice its half perimeter plus
# 100 um. In the final drop's first round of 4a27a85, a 62 um net of lane 2's sequencer got 1,087 um of guides and
# its driver's load rose from 13 to 126 fF, which made that round worse than its input; a global route of the same
# round with -infinite_cap gave the same guides.
set detours {}
dict for {name flag} $touched {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set hpwl [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set length 0.0
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    set length [expr {$length + max([$rect xMax] - [$rect xMin], [$rect yMax] - [$rect yMin]) / double($dbu)}]
  }
  lappend detours [list [expr {$length - $hpwl}] $name $hpwl $length]
}
set detours [lsort -real -decreasing -index 0 $detours]
set file [open $reports/10_eco_detours_$round.txt w]
set count 0
foreach entry $detours {
  lassign $entry excess name hpwl length
  if {$length > 2 * $hpwl + 100} { incr count }
  puts $file [format "%-60s half perimeter %8.1f um  guides %8.1f um" $name $hpwl $length]
}
close $file
puts "ECO: $count of [llength $detours] rerouted nets have guides over twice their half perimeter plus 100 um, the longest:"
foreach entry [lrange $detours 0 4] { puts [format "  %s: %.1f um of guides for %.1f um" [lindex $entry 1] [lindex $entry 3] [lindex $entry 2]] }

# AVOIDING DETOURS
# Where the first pass has detours, it ends without writing, and the stage's driver starts the round again from its
# input in a process of its own (the first pass's memory freed), with the
# repairs kept off what caused them: every net of the database before the repairs that a detoured net is, or that
# a new cell on a detoured net was put on, and every cell on a detoured net that the repairs resized or moved.
# Clock nets and the clock slew session's cells stay free. The second pass keeps its own detours. The second pass
# runs only with ECO_DETOURS=1, which both revisions' builds take (Makefile). On the final drop's filled database
# of the third release pass its rounds ended at -0.801 ns (TNS -36.9 ns) and -0.801 ns (TNS -35.0 ns), hold
# +0.002 ns, from -0.884 ns (TNS -85.9 ns), where the first pass alone ended at -1.089 ns and was undone
# (runs/eco-detours.rst).
if {$count > 0 && ![info exists ::env(ECO_AVOID)] && [info exists ::env(ECO_DETOURS)] && $::env(ECO_DETOURS) eq "1"} {
  set old_nets [dict create]
  dict for {name state} $before {
    foreach net [lindex $state 3] { if {$net ne ""} { dict set old_nets $net 1 } }
  }
  set avoid [dict create]
  foreach entry $detours {
    lassign $entry excess name hpwl length
    if {$length <= 2 * $hpwl + 100} continue
    set net [$block findNet $name]
    if {[dict exists $old_nets $name] && [$net getSigType] ne "CLOCK"} { dict set avoid [list net $name] 1 }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {[string match eco_clock* $inst_name] || [dict exists $clock_sized $inst_name]} continue
      if {![dict exists $before $inst_name]} {
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL"} continue
          set other_name [$other_net getName]
          if {[dict exists $old_nets $other_name] && [$other_net getSigType] ni {CLOCK POWER GROUND}} {
            dict set avoid [list net $other_name] 1
          }
        }
      } elseif {[lrange [dict get $before $inst_name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set avoid [list inst $inst_name] 1
      }
    }
  }
  set file [open $reports/10_eco_avoid_$round.txt w]
  puts $file [join [dict keys $avoid] "\n"]
  close $file
  puts "ECO round $round: $count detours, the round starts again with [dict size $avoid] nets and cells kept from the repairs"
  exit
}

# DETAILED ROUTE
# Moved cells can leave a neighbour's pin without an access point (DRT-1231) on a net that kept its wires. Such a
# net loses its wires too and the router runs again.
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $drt_iterations}]
for {set attempt 0} {$attempt < 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/10_eco_drc_$round.rpt -droute_end_iter $route_iterations -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set stranded {}
  foreach line [split $log "\n"] {
    if {![string match "*DRT-1231*" $line]} continue
    foreach word [regexp -all -inline {\S+/\S+} $line] {
      set iterm [$block findITerm [string trimright $word ".,"]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend stranded [$iterm getNet] }
    }
    foreach {match name} [regexp -all -inline {net (\S+)} $line] {
      set net [$block findNet [string trimright $name ".,"]]
      if {$net ne "NULL"} { lappend stranded $net }
    }
  }
  set stranded [lsort -unique $stranded]
  if {[llength $stranded] == 0} { error $message }
  foreach net $stranded {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [llength $stranded] nets without pin access lose their wires, route again"
}
if {$failed} { error $message }

# ANTENNAS
# The rerouted nets can break the antenna rule again: on the pass of 759e741 the fill stage left none and this
# stage's reroute 18 nets. Each round is repaired and routed again, as in the fill stage, until none is left. Two
# rounds were not always enough: on the final drop's release pass of 849f79b the first ECO round's reroute broke
# the rule on 14 nets, the first repair left one, and the second repair's reroute broke it on another (ratio 485
# against 200 at sign-off), which the kept round took to sign-off. A round that is clean after its check stops,
# so a higher bound changes nothing where two rounds sufficed.
set antenna_rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 4}]
for {set antenna_round 0} {$antenna_round < $antenna_rounds} {incr antenna_round} {
  if {[check_antennas -report_file $reports/10_eco_antennas_${round}_$antenna_round.rpt] == 0} break
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
  global_connect
  detailed_route -output_drc $reports/10_eco_antenna_drc_${round}_$antenna_round.rpt -droute_end_iter $route_iterations -verbose 1
}

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect
# The round's own report; the stage's driver keeps the one of the round whose database it keeps.
set antenna_left [check_antennas -report_file $reports/10_eco_antennas_$round.rpt]
if {$antenna_left} { puts "ECO round $round: $antenna_left nets still break the antenna rule after $antenna_rounds repairs" }

# Extraction drops the router's patches, so the database is written first.
write_stage 10_eco

# PARASITICS AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/10_eco.spef
# Scaled for each corner as sign-off scales it (finish stage)
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $out/10_eco.spef > $out/10_eco_$corner.spef
  if {[exec grep -m1 C_UNIT $out/10_eco_$corner.spef] ne "*C_UNIT $scale PF"} { error "no C_UNIT line to scale in 10_eco.spef" }
  read_spef -corner $corner $out/10_eco_$corner.spef
}
write_outcome [report_misses $reports/10_eco_after_$round.txt]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {capacitance slew fanout} -digits 3 \
  > $reports/10_eco_paths_$round.txt

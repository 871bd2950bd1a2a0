# Test of the ECO stage's driver (flow/eco.tcl without ECO_ROUND or ECO_CLOCK): which rounds it runs, with which
# settings, and which database it keeps. The round and clock sessions are replaced by a stand-in for exec that
# writes each round's outcome and marks the database files with the round that wrote them; nothing is timed or
# routed. Run with tclsh from the project's root; it ends with "eco driver test: PASS" or exits 1.
set root [pwd]
set failures 0
set ::env(PDK_ROOT) /nonexistent
rename exec real_exec
rename exit real_exit
proc exit {args} { return -code error ECO_DRIVER_EXIT }

# A scenario: start (the filled database's figures, written by round 1), clock (number of clock slew edits), and for
# each round number a list of passes, each an outcome dict or the word avoid (a first pass that leaves an avoid list).
proc exec {args} {
  set reports $::env(BUILD_DIR)/reports
  if {[info exists ::env(ECO_CLOCK)]} {
    set file [open $reports/10_eco_clock.tcl w]
    puts $file "# stand-in clock slew edits"
    for {set i 0} {$i < [dict get $::scenario clock]} {incr i} { puts $file "replace_cell \[get_cells c$i\] \[lib_cell b\]" }
    close $file
    return
  }
  set round $::env(ECO_ROUND)
  set pass [expr {[info exists ::env(ECO_AVOID)] ? 1 : 0}]
  lappend ::calls [list $round $pass [info exists ::env(ECO_CLOSING)] [info exists ::env(ECO_CLOCK_EDITS)]]
  if {$round == 1 && $pass == 0} {
    set file [open $reports/10_eco_start.txt w]
    puts $file [dict get $::scenario start]
    close $file
  }
  set result [lindex [dict get $::scenario rounds $round] $pass]
  if {$result eq "avoid"} {
    set file [open $reports/10_eco_avoid_$round.txt w]
    puts $file "net n1"
    close $file
    return
  }
  foreach name {10_eco.odb 10_eco.spef 10_eco_slow.spef 10_eco_fast.spef} {
    set file [open $::env(BUILD_DIR)/$name w]
    puts -nonewline $file "round $round"
    close $file
  }
  foreach name [list 10_eco_after_$round.txt 10_eco_antennas_$round.rpt 10_eco_before_$round.txt] {
    set file [open $reports/$name w]
    puts -nonewline $file "round $round"
    close $file
  }
  set file [open $reports/10_eco_round_$round.txt w]
  puts $file $result
  close $file
}

proc run_case {name scenario expect_calls expect_kept} {
  set ::scenario $scenario
  set ::calls {}
  set dir [file join [real_exec mktemp -d] build]
  file mkdir $dir/reports
  foreach name_ {9_fill.odb 9_fill.spef 9_fill_slow.spef 9_fill_fast.spef} {
    set file [open $dir/$name_ w]
    puts -nonewline $file "fill"
    close $file
  }
  set file [open $dir/reports/9_antennas.rpt w]
  puts -nonewline $file "fill"
  close $file
  set ::env(BUILD_DIR) $dir
  foreach var {ECO_ROUND ECO_CLOCK ECO_CLOSING ECO_CLOCK_EDITS ECO_AVOID} { unset -nocomplain ::env($var) }
  set code [catch {uplevel #0 [list source $::root/flow/eco.tcl]} message]
  foreach var {ECO_ROUND ECO_CLOSING ECO_CLOCK_EDITS} { unset -nocomplain ::env($var) }
  set problems {}
  if {!$code || $message ne "ECO_DRIVER_EXIT"} { lappend problems "ended with code $code: $message" }
  if {$::calls ne $expect_calls} { lappend problems "rounds run {$::calls}, expected {$expect_calls}" }
  set kept {}
  foreach name_ {10_eco.odb 10_eco.spef 10_eco_slow.spef 10_eco_fast.spef} {
    if {![file exists $dir/$name_]} { lappend kept missing; continue }
    set file [open $dir/$name_]
    lappend kept [read $file]
    close $file
  }
  if {[lsort -unique $kept] ne [list $expect_kept]} { lappend problems "kept {$kept}, expected $expect_kept" }
  set file [open $dir/reports/10_eco_after.txt]
  set after [read $file]
  close $file
  if {$expect_kept ne "fill" && $after ne $expect_kept} { lappend problems "10_eco_after.txt from {$after}" }
  file delete -force [file dirname $dir]
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $name: [join $problems {; }]"
  } else {
    puts "pass $name"
  }
}

proc outcome {setup hold electrical} {
  set misses [expr {($setup < 0) + ($hold < 0) + $electrical}]
  return [list misses $misses setup $setup hold $hold electrical $electrical]
}

# Rounds gain setup; round 2 is kept with a hold miss and a capacitance miss, round 3 is worse and undone, and a
# closing round mends both at 2 ps of setup and is kept.
run_case closing_kept [dict create start [outcome -0.884 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.703 -0.027 0]] 2 [list [outcome -0.679 -0.015 1]] 3 [list [outcome -0.803 -0.02 0]] \
  4 [list [outcome -0.681 0.002 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 0 0} {4 0 1 0}} "round 4"
# The same closing round at 20 ps of setup lost is undone.
run_case closing_setup_loss [dict create start [outcome -0.884 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.703 -0.027 0]] 2 [list [outcome -0.679 -0.015 1]] 3 [list [outcome -0.803 -0.02 0]] \
  4 [list [outcome -0.699 0.002 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 0 0} {4 0 1 0}} "round 2"
# A closing round that mends hold but adds an electrical miss is undone.
run_case closing_electrical_loss [dict create start [outcome -0.884 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.703 -0.027 0]] 2 [list [outcome -0.690 -0.015 0]] 3 [list [outcome -0.803 -0.02 0]] \
  4 [list [outcome -0.690 0.002 1]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 0 0} {4 0 1 0}} "round 2"
# A closing round that leaves the hold miss as it was is undone.
run_case closing_no_gain [dict create start [outcome -0.884 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.703 -0.027 0]] 2 [list [outcome -0.690 -0.015 0]] 3 [list [outcome -0.803 -0.02 0]] \
  4 [list [outcome -0.690 -0.015 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 0 0} {4 0 1 0}} "round 2"
# A closing round that mends the electrical miss but leaves hold worse is undone.
run_case closing_hold_worse [dict create start [outcome -0.884 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.703 -0.027 0]] 2 [list [outcome -0.679 -0.015 1]] 3 [list [outcome -0.803 -0.02 0]] \
  4 [list [outcome -0.679 -0.030 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 0 0} {4 0 1 0}} "round 2"
# A closing round that turns a met setup into a miss is undone, though it mends hold.
run_case closing_met_setup [dict create start [outcome -0.100 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome 0.003 -0.02 0]] 2 [list [outcome -0.050 -0.02 0]] 3 [list [outcome -0.001 0.001 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 1 0}} "round 1"
# A first closing round that halves a hold miss is kept, and a second one mends it.
run_case closing_twice [dict create start [outcome -0.5 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.4 -0.04 0]] 2 [list [outcome -0.398 -0.04 0]] 3 [list [outcome -0.399 -0.02 0]] \
  4 [list [outcome -0.400 0.001 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 1 0} {4 0 1 0}} "round 4"
# Rounds that stop on a gain under 5 ps keep the last round; an undone closing round goes back to that round, not
# to the one before it.
run_case closing_after_small_gain [dict create start [outcome -0.5 -0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -0.4 -0.04 0]] 2 [list [outcome -0.398 -0.04 0]] 3 [list [outcome -0.420 0.001 0]]]] \
  {{1 0 0 0} {2 0 0 0} {3 0 1 0}} "round 2"
# An undone first round takes the clock slew edits with it, and a closing round carries them to the filled database.
run_case clock_edits_carried [dict create start [outcome -1.0 0.01 0] clock 3 rounds [dict create \
  1 [list [outcome -1.5 0.01 0]] 2 [list [outcome -1.003 0.01 0]]]] \
  {{1 0 0 0} {2 0 1 1}} "round 2"
# Without clock edits, an undone first round on a database that misses only setup leaves the filled database.
run_case nothing_to_close [dict create start [outcome -1.0 0.01 0] clock 0 rounds [dict create \
  1 [list [outcome -1.5 0.01 0]]]] \
  {{1 0 0 0}} "fill"
# A round whose first pass leaves an avoid list runs its second pass; a database with no miss ends the stage.
run_case second_pass [dict create start [outcome -0.2 0.01 0] clock 0 rounds [dict create \
  1 [list avoid [outcome 0.001 0.01 0]]]] \
  {{1 0 0 0} {1 1 0 0}} "round 1"

if {$failures} {
  puts "eco driver test: FAIL ($failures cases)"
  real_exit 1
}
puts "eco driver test: PASS"
real_exit 0

source flow/load.tcl
set mode $::env(MODE)
set handoff $out/${design_name}_$mode.sdc
if {![file exists $handoff]} {
  error "hand-off SDC $handoff is missing"
}

# SIGN-OFF'S READING
# Sign-off reads the mode's files without the flow's scan_free, so func.sdc holds both scan controls at 0. The
# port budgets follow the built tree, as in the hand-off file.
read_db $out/10_eco.odb
unset -nocomplain ::scan_free
set ::clock_tree_built 1
if {[llength $::env(SIGNOFF_SDC)] == 0} {
  error "no SDC file for mode $mode"
}
foreach file $::env(SIGNOFF_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]
set reference $reports/signoff_$mode.sdc
write_sdc $reference

# COMPARISON
proc constraint_lines {path} {
  set channel [open $path]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend lines $line }
  }
  close $channel
  return $lines
}

set expected [constraint_lines $reference]
set written [constraint_lines $handoff]
set missing {}
set extra {}
foreach line $expected { if {[lsearch -exact $written $line] < 0} { lappend missing $line } }
foreach line $written { if {[lsearch -exact $expected $line] < 0} { lappend extra $line } }
if {[llength $expected] == 0 || [llength $missing] + [llength $extra] > 0} {
  foreach line [lrange $missing 0 9] { puts "only in sign-off's reading: $line" }
  foreach line [lrange $extra 0 9] { puts "only in the hand-off file: $line" }
  error "hand-off SDC of mode $mode differs from sign-off's reading ([llength $missing] lines missing,\
    [llength $extra] extra)"
}
puts "hand-off SDC of mode $mode: [llength $written] constraint lines, as sign-off reads the mode"

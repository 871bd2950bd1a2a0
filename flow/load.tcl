source flow/settings.tcl
set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports
set_thread_count $threads

# LIBRARIES
define_corners slow fast
foreach {corner cells memory_corner} [lrange $corners 0 5] {
  read_liberty -corner $corner $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach memory $memories {
    read_liberty -corner $corner $pdk/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
}

proc read_lefs {} {
  global tech_lef cell_lef pdk memories
  read_lef $tech_lef
  read_lef $cell_lef
  foreach memory $memories {
    read_lef $pdk/sg13g2_sram/lef/$memory.lef
  }
}

proc read_stage {name} {
  global out
  read_db $out/$name.odb
  read_flow_sdc
}

# A constraint that names nothing stops the flow, as OpenSTA only warns. The stages leave the scan controls free
# (scan_free 1); the hand-off views hold them as sign-off does (scan_free 0).
proc read_flow_sdc {{scan_free 1}} {
  global sdc_files
  set ::scan_free $scan_free
  sta::redirect_string_begin
  foreach file $sdc_files { read_sdc $file }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-\d+\] [^\n]*(not found|no valid objects)} $messages line]} {
    error "constraint matches nothing: $line"
  }
  source flow/rc.tcl
}

# From the stitched netlist on, every endpoint must be timed.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set messages [string trim [sta::redirect_string_end]]
  if {$messages ne ""} {
    puts $messages
    error "check_setup is not clean"
  }
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
}

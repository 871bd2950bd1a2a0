read_db $::env(SCAN_DB)

# Fill, tap, decap and antenna cells drive nothing and have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    if {$outputs == 0} { lappend physical [$master getName] }
  }
}
puts "left out: [lsort $physical]"
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

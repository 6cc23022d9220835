read_db $::env(SCAN_ODB)

# Fill, tap and decap cells have supply pins only. A final layout holds
# about 400,000 of them, which the simulator would elaborate for nothing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

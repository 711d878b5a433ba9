if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "scan_shift: FAIL (no database: set CHECK_ODB to an existing .odb)"
  exit 1
}
read_db $::env(CHECK_ODB)

# Fill, tap and decap cells have no signal pins and no simulation model, so they stay out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {[$master isBlock]} continue
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
  }
  if {!$signal_pins} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist $::env(CHECK_NETLIST) written from $::env(CHECK_ODB) without [llength $physical] physical-only masters"

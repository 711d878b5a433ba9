if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "vt_share: FAIL (no database: set CHECK_ODB to an existing .odb)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set slvt_limit 25.0
# The self-test may tighten the limit to see the check fail; it can never be loosened.
if {[info exists ::env(VT_SHARE_LIMIT)]} {
  set slvt_limit [expr {min($slvt_limit, double($::env(VT_SHARE_LIMIT)))}]
}

# COUNT BY FLAVOUR
# The share is taken over cells with signal pins. Fill, tap and decap cells carry no logic and
# would only dilute it, so they are counted apart, like the macros.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set macros 0
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
  }
  if {!$signal_pins} {
    incr physical
    continue
  }
  switch -regexp -- $name {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    default          { lappend unknown "[$inst getName] ($name)" }
  }
}

# REPORT
set logic [expr {[dict get $counts SLVT] + [dict get $counts LVT] + [dict get $counts RVT]}]
puts "database: $::env(CHECK_ODB)"
puts [format "%-10s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-10s %8d %7.2f%%" $flavour $count [expr {$logic ? 100.0 * $count / $logic : 0.0}]]
}
puts [format "%-10s %8d" "logic" $logic]
puts [format "%-10s %8d" "physical" $physical]
puts [format "%-10s %8d" "macros" $macros]
puts [format "%-10s %8d" "all" [expr {$logic + $physical + $macros + [llength $unknown]}]]

set failures {}
foreach cell [lrange $unknown 0 9] {
  lappend failures "cell of no known flavour: $cell"
}
if {[llength $unknown] > 10} {
  lappend failures "[expr {[llength $unknown] - 10}] more cells of no known flavour"
}
if {$logic == 0} {
  lappend failures "no standard cells found"
} else {
  set share [expr {100.0 * [dict get $counts SLVT] / $logic}]
  if {$share > $slvt_limit} {
    lappend failures [format "SLVT share %.2f%% is over %.0f%%" $share $slvt_limit]
  }
}

# VERDICT
foreach message $failures { puts "FAIL: $message" }
if {[llength $failures]} {
  puts "vt_share: FAIL"
  exit 1
}
puts [format "vt_share: PASS (SLVT %.2f%% of %d cells, limit %.0f%%)" $share $logic $slvt_limit]

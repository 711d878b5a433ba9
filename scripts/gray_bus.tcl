set bit_limit 600.0
set data_limit 500.0
set spread_limit 250.0
# The self-test may tighten the bit limits to see the check fail; they can never be loosened.
if {[info exists ::env(GRAY_BUS_BIT_LIMIT)]} {
  set bit_limit [expr {min($bit_limit, double($::env(GRAY_BUS_BIT_LIMIT)))}]
  set data_limit [expr {min($data_limit, double($::env(GRAY_BUS_BIT_LIMIT)))}]
}
set corners {slow fast}
set failures {}
proc fail {message} { lappend ::failures $message }
proc stop {message} {
  puts "FAIL: $message"
  puts "gray_bus: FAIL"
  exit 1
}

# DATABASE AND PARASITICS
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  stop "no database: set CHECK_ODB to an existing .odb"
}
source flow/common.tcl
load_stage $::env(CHECK_ODB)
set block [ord::get_db_block]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
if {$unplaced} {
  stop "$unplaced instances are not placed"
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    stop "SPEF $::env(CHECK_SPEF) does not exist"
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates (no SPEF given)"
}

# Flops of one clock among the timing startpoints behind a capture pin.
proc launch_pins {capture clock} {
  set launches {}
  foreach start [get_fanin -to $capture -startpoints_only -flat] {
    if {$clock in [lmap c [get_property $start clocks] {get_name $c}]} {
      lappend launches $start
    }
  }
  return $launches
}

proc capture_clocks {capture} {
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $capture]] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  }
  return [lsort -unique $clocks]
}

# Worst path from the launch clock pins to the capture pin at one corner, read from the
# expanded report as the data arrival less the clock arrival at the launch pin, so the clock
# trees take no part whether or not the constraint ignores their latency.
proc data_delay {launches capture corner} {
  utl::redirectStringBegin
  report_checks -from $launches -to $capture -path_delay max -corner $corner -format full_clock_expanded -digits 3
  set text [utl::redirectStringEnd]
  set names [lmap pin $launches {get_full_name $pin}]
  set launch ""
  set clock_arrival ""
  set arrival ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 4 && [lindex $words 3] in $names && $clock_arrival eq ""} {
      set launch [lindex $words 3]
      set clock_arrival [lindex $words 1]
    }
    if {[lrange $words 1 end] eq {data arrival time} && $arrival eq ""} {
      set arrival [lindex $words 0]
    }
  }
  if {![string is double -strict $clock_arrival] || ![string is double -strict $arrival]} {
    return {}
  }
  return [list [expr {$arrival - $clock_arrival}] [file dirname $launch]]
}

# BUSES
# Each bus is found from its capture flops, and each capture flop's launch flops are the
# startpoints behind its D pin that are clocked by the other side.
set buses {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend buses $lane write u_lane$lane/u_sync_wr_ptr.sync_meta*/D rclk$lane clk_core u_lane$lane/wr_ptr* 5 1
  lappend buses $lane read u_lane$lane/u_sync_rd_ptr.sync_meta*/D clk_core rclk$lane u_lane$lane/rd_ptr* 5 1
  lappend buses $lane data u_lane$lane/pop_word*/D rclk$lane clk_core u_lane$lane/buffer_word* 38 16
}

puts "Gray pointer and buffer read data crossings"
puts "database: $::env(CHECK_ODB)"
puts "parasitics: $parasitics"
puts "corners: slow (SS) and fast (FF); delay from the launch flop's clock pin to the capture flop's D pin"
puts ""
puts [format "%-4s %-6s %-4s %-44s %-44s %8s %8s" lane bus bit launch capture "SS ps" "FF ps"]
set summary {}
foreach {lane bus pattern from_clock to_clock launch_pattern bits launches_per_bit} $buses {
  set captures [get_pins -quiet $pattern]
  if {[llength $captures] != $bits} {
    fail "lane $lane $bus bus: found [llength $captures] capture flops ($pattern), expected $bits"
  }
  set indexed {}
  foreach capture $captures {
    set capture_name [get_full_name $capture]
    if {![regexp {\[(\d+)\]} [file tail [file dirname $capture_name]] -> bit]} {
      fail "lane $lane $bus bus: no bit index in $capture_name"
      continue
    }
    lappend indexed [list $bit $capture]
  }
  set delays {slow {} fast {}}
  set limit [expr {$bus eq "data" ? $data_limit : $bit_limit}]
  foreach item [lsort -integer -index 0 $indexed] {
    lassign $item bit capture
    set capture_name [get_full_name $capture]
    if {[capture_clocks $capture] ne $to_clock} {
      fail "lane $lane $bus bit $bit: capture flop is clocked by [capture_clocks $capture], not $to_clock"
    }
    set launches [launch_pins $capture $from_clock]
    if {[llength $launches] != $launches_per_bit} {
      fail "lane $lane $bus bit $bit: [llength $launches] launch flops in $from_clock, expected $launches_per_bit"
      continue
    }
    foreach launch $launches {
      if {![string match $launch_pattern [get_full_name $launch]]} {
        fail "lane $lane $bus bit $bit: launch flop [get_full_name $launch] is not $launch_pattern"
      }
    }
    set row {}
    foreach corner $corners {
      set measured [data_delay $launches $capture $corner]
      if {![llength $measured]} {
        fail "lane $lane $bus bit $bit: no timed path to $capture_name at $corner"
        break
      }
      lassign $measured delay launch_name
      dict lappend delays $corner $delay
      lappend row $delay
      if {$delay >= $limit} {
        fail [format "lane %d %s bit %d: %.1f ps at %s is not under %.0f ps" $lane $bus $bit $delay $corner $limit]
      }
    }
    if {[llength $row] == [llength $corners]} {
      puts [format "%-4d %-6s %-4d %-44s %-44s %8.1f %8.1f" $lane $bus $bit $launch_name [file dirname $capture_name] {*}$row]
    }
  }
  foreach corner $corners {
    set values [dict get $delays $corner]
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    lappend summary [list $lane $bus $corner [llength $values] $low $high [expr {$high - $low}] $limit]
    if {$high - $low >= $spread_limit} {
      fail [format "lane %d %s bus: spread %.1f ps at %s is not under %.0f ps" $lane $bus [expr {$high - $low}] $corner $spread_limit]
    }
  }
}

# SUMMARY
puts ""
puts [format "%-4s %-6s %-6s %5s %9s %9s %10s %9s" lane bus corner bits "min ps" "max ps" "spread ps" "limit ps"]
foreach row $summary {
  lassign $row lane bus corner count low high spread limit
  puts [format "%-4d %-6s %-6s %5d %9.1f %9.1f %10.1f %9.0f" $lane $bus $corner $count $low $high $spread $limit]
}
puts [format "limits: every pointer bit under %.0f ps, every read data bit under %.0f ps, spread under %.0f ps per bus" \
  $bit_limit $data_limit $spread_limit]

# VERDICT
puts ""
foreach message $failures { puts "FAIL: $message" }
if {[llength $failures]} {
  puts "gray_bus: FAIL ([llength $failures] failures, parasitics: $parasitics)"
  exit 1
}
puts "gray_bus: PASS (parasitics: $parasitics)"

set skew_limit 80.0
set insertion_limit 350.0
set lane_input_limit 250.0
set lane_inputs_per_lane 154
set failures {}
proc fail {message} { lappend ::failures $message }
proc stop {message} {
  puts "FAIL: $message"
  puts "clock_report: FAIL"
  exit 1
}

# DATABASE AND PARASITICS
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  stop "no database: set CHECK_ODB to an existing .odb"
}
source flow/common.tcl
load_stage $::env(CHECK_ODB)
set block [ord::get_db_block]
# Clocks are propagated before the estimate: on ideal clocks the estimate leaves every clock
# net without parasitics.
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    stop "SPEF $::env(CHECK_SPEF) does not exist"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates (no SPEF given)"
}
# Insertion is quoted without the 5% OCV derate of the constraints, as the targets are.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# REGISTER CLOCK PINS
# Flops and SRAM macros count as registers; clock gates do not.
set domains {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    stop "clock $name reaches no register"
  }
  dict set domains $name $pins
}
# OpenSTA does not count the SRAM macros as registers, so their clock pins are added to
# clk_core, which clocks every macro. A pin that clk_core does not reach fails below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} { lappend macro_pins [get_pins [$iterm getName /]] }
  }
}
if {![llength $macro_pins]} {
  stop "no SRAM clock pin found"
}
dict lappend domains clk_core {*}$macro_pins

# CLOCK TREE PRESENCE
# Without a tree the clock port's own net reaches the registers.
set register_pins {}
dict for {name pins} $domains {
  foreach pin $pins { dict set register_pins [get_full_name $pin] $name }
}
set untreed {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      stop "clock [get_name $clock] has no source port net in the database"
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[dict exists $register_pins [$iterm getName /]]} { incr direct }
    }
    if {$direct} {
      lappend untreed "[get_name $clock] ($direct register clock pins on the port net)"
    }
  }
}
if {[llength $untreed]} {
  stop "no clock tree is built: [join $untreed {, }]"
}

# LANE INPUT FLOPS
# The flops whose D pins the lane ports reach, for each lane.
set lane_flops {}
for {set lane 0} {$lane < 4} {incr lane} {
  set clock_pins {}
  foreach endpoint [get_fanout -from [get_ports lane${lane}_*] -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[dict exists $register_pins [get_full_name $pin]]} { lappend clock_pins $pin }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {[llength $clock_pins] != $lane_inputs_per_lane} {
    fail "lane $lane: [llength $clock_pins] lane input flops found, expected $lane_inputs_per_lane"
  }
  dict set lane_flops rclk$lane $clock_pins
}

# Late arrival of the clock's rising edge at a register clock pin, from the arrival report.
proc insertion {pin clock scene} {
  utl::redirectStringBegin
  report_arrival -scene $scene $pin
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> name early late]} {
      if {$name eq $clock && [string is double -strict $late]} { return $late }
    }
  }
  return {}
}

# INSERTION AND SKEW
puts "Clock insertion and skew"
puts "database: $::env(CHECK_ODB)"
puts "parasitics: $parasitics"
puts "insertion: late arrival of the rising edge at register clock pins, from the clock port, without OCV derate"
puts ""
puts [format "%-9s %-6s %9s %9s %9s %9s %9s %14s" clock corner registers "min ps" "mean ps" "max ps" "skew ps" "lane input ps"]
foreach scene {slow fast} corner {SS FF} {
  dict for {name pins} $domains {
    set values {}
    set unread 0
    foreach pin $pins {
      set value [insertion $pin $name $scene]
      if {$value eq ""} {
        incr unread
        if {$unread <= 5} { fail "$name $corner: no clock arrival read at [get_full_name $pin]" }
        continue
      }
      lappend values $value
      set arrival([get_full_name $pin]) $value
    }
    if {$unread > 5} { fail "$name $corner: [expr {$unread - 5}] more pins without a clock arrival" }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    set skew [expr {$high - $low}]
    set lane_text "-"
    if {[dict exists $lane_flops $name]} {
      set lane_values {}
      foreach pin [dict get $lane_flops $name] {
        if {[info exists arrival([get_full_name $pin])]} { lappend lane_values $arrival([get_full_name $pin]) }
      }
      if {[llength $lane_values]} {
        set lane_high [tcl::mathfunc::max {*}$lane_values]
        set lane_text [format "%.1f" $lane_high]
        if {$lane_high > $lane_input_limit} {
          fail [format "%s %s: lane input flop insertion %.1f ps is over %.0f ps" $name $corner $lane_high $lane_input_limit]
        }
      } else {
        fail "$name $corner: no lane input flop arrival read"
      }
    }
    puts [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %14s" $name $corner [llength $values] $low $mean $high $skew $lane_text]
    if {$skew > $skew_limit} {
      fail [format "%s %s: skew %.1f ps is over %.0f ps" $name $corner $skew $skew_limit]
    }
    if {$high > $insertion_limit} {
      fail [format "%s %s: insertion %.1f ps is over %.0f ps" $name $corner $high $insertion_limit]
    }
  }
}
puts [format "limits: skew %.0f ps, insertion %.0f ps, lane input flops %.0f ps" $skew_limit $insertion_limit $lane_input_limit]

# VERDICT
puts ""
foreach message $failures { puts "FAIL: $message" }
if {[llength $failures]} {
  puts "clock_report: FAIL ([llength $failures] failures, parasitics: $parasitics)"
  exit 1
}
puts "clock_report: PASS (parasitics: $parasitics)"

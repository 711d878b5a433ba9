# Slack of every endpoint in one path group and corner, from a report in end format.
proc endpoint_slacks {group min_max corner} {
  utl::redirectStringBegin
  set failed [catch {
    report_checks -path_delay $min_max -corner $corner -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 2
  } message]
  set text [utl::redirectStringEnd]
  if {$failed} {
    error "endpoint slacks of $group: $message"
  }
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Timing, clock and size summary of a stage, written to REPORTS/NAME_summary.txt with the worst
# paths beside it.
proc report_stage {reports name} {
  file mkdir $reports
  set block [ord::get_db_block]
  set summary [open $reports/${name}_summary.txt w]

  # SLACK BY CLOCK AND CORNER
  puts $summary [format "%-12s %-6s %-6s %10s %12s %10s" group check corner "WNS ps" "TNS ps" endpoints]
  set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
  foreach group $groups {
    foreach check {max min} {
      foreach corner $::flow_corners {
        set slacks [endpoint_slacks $group $check $corner]
        if {![llength $slacks]} continue
        set tns 0.0
        set failing 0
        foreach slack $slacks {
          if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
          }
        }
        puts $summary [format "%-12s %-6s %-6s %10.1f %12.1f %10d %s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
          $corner [tcl::mathfunc::min {*}$slacks] $tns [llength $slacks] "($failing failing)"]
      }
    }
  }

  # CLOCK TREES
  puts $summary ""
  set clock_names {}
  foreach clock_object [all_clocks] {
    lappend clock_names [get_name $clock_object]
  }
  foreach clock [lsort $clock_names] {
    foreach corner $::flow_corners {
      puts $summary [format "%-8s %-5s mean register arrival %7.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set latest 0.0
    foreach pin [get_pins -of_objects [get_cells "u_lane$lane/*_pin*"] -filter "name == CLK"] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts $summary [format "rclk%d latest arrival at the lane input flops %.1f ps" $lane $latest]
  }
  foreach corner $::flow_corners {
    utl::redirectStringBegin
    set failed [catch {
      report_clock_latency -scenes $corner
      report_clock_skew -setup -scenes $corner
      report_clock_skew -hold -scenes $corner
    } message]
    set text [utl::redirectStringEnd]
    if {$failed} {
      error "clock reports at the $corner corner: $message"
    }
    puts $summary "CLOCKS AT THE $corner CORNER\n$text"
  }

  # SIZE
  set cells 0
  set buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
  }
  puts $summary "cells without taps and macros: $cells, buffers: $buffers, clock tree buffers: $clock_buffers"
  # The fanout count is left out: with extracted parasitics it stops OpenROAD (signal 11 in
  # CheckFanouts), and the SDC sets no fanout limit.
  puts $summary "max slew violations: [sta::max_slew_violation_count], max capacitance violations: [sta::max_capacitance_violation_count]"
  utl::redirectStringBegin
  report_design_area
  puts $summary [string trim [utl::redirectStringEnd]]
  close $summary

  utl::redirectFileBegin $reports/${name}_timing.rpt
  set failed [catch {
    set late [lindex $::flow_corners 0]
    foreach group $groups {
      report_checks -path_delay max -corner $late -path_group [list $group] -group_path_count 2 -fields {slew cap fanout} -digits 1
    }
    set count 5
    foreach corner [lreverse $::flow_corners] {
      report_checks -path_delay min -corner $corner -group_path_count $count -digits 1
      set count 3
    }
    report_check_types -max_slew -max_capacitance -violators
  } message]
  utl::redirectFileEnd
  if {$failed} {
    error "timing report $name: $message"
  }
}

# New buffers join no fence. Each one whose nets reach only one lane's fence and ports is added
# to that fence before legalization, so that it is not pushed out of its lane.
proc join_lane_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set lanes {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set group [[$other getInst] getGroup]
        if {$group eq "NULL"} { incr outside } else { lappend lanes [$group getName] }
      }
      foreach bterm [$net getBTerms] {
        if {[regexp {^(?:lane(\d)_|rst_lane(\d)_n$|rclk(\d)$)} [$bterm getName] -> a b c]} {
          lappend lanes lane[string cat $a $b $c]_fence
        } else {
          incr outside
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && !$outside} {
      [$block findGroup [lindex $lanes 0]] addInst $inst
      incr joined
    }
  }
  puts "buffers added to lane fences: $joined"
}

# Extraction with the platform's rules, which hold one set for every corner. The SPEF is read
# back into each corner, since extraction alone does not annotate the timer.
proc extract_and_annotate {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  file delete [[ord::get_db_block] getName].totCap
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

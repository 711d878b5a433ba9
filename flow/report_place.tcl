source flow/common.tcl
load_stage $flow_build/3_place.odb
check_stage

set block [ord::get_db_block]
set reports $flow_build/reports
file mkdir $reports
estimate_parasitics -placement

# Slack of every endpoint in one path group, from a report in end format.
proc group_slacks {group min_max corner} {
  utl::redirectStringBegin
  report_checks -path_delay $min_max -corner $corner -path_group $group -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 2
  set text [utl::redirectStringEnd]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# SLACK BY CLOCK
set summary [open $reports/place_summary.txt w]
puts $summary "Timing after detailed placement, placement parasitics, ideal clocks"
puts $summary [format "%-12s %-6s %-6s %10s %12s %10s" group check corner "WNS ps" "TNS ps" endpoints]
report_worst_slack -max -digits 1
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach group $groups {
  foreach {check corner} {max slow min slow min fast} {
    set slacks [group_slacks $group $check $corner]
    if {![llength $slacks]} continue
    set tns 0.0
    foreach slack $slacks {
      if {$slack < 0} { set tns [expr {$tns + $slack}] }
    }
    puts $summary [format "%-12s %-6s %-6s %10.1f %12.1f %10d" $group [expr {$check eq "max" ? "setup" : "hold"}] $corner \
      [tcl::mathfunc::min {*}$slacks] $tns [llength $slacks]]
  }
}

# WORST PATHS
utl::redirectFileBegin $reports/place_timing.rpt
foreach group $groups {
  report_checks -path_delay max -corner slow -path_group $group -group_path_count 3 -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
utl::redirectFileEnd

# CELLS AND AREA
set instances 0
set cells 0
set slvt 0
set buffers 0
set scan_flops 0
foreach inst [$block getInsts] {
  incr instances
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  if {[regexp {^(BUF|HB)} $master]} { incr buffers }
  if {[string match SDFH* $master]} { incr scan_flops }
}
puts $summary "placed instances: $instances (cells without taps and macros: $cells)"
puts $summary "buffers: $buffers, scan flops: $scan_flops"
puts $summary [format "SLVT cells: %d (%.1f%% of instances)" $slvt [expr {100.0 * $slvt / $instances}]]
utl::redirectStringBegin
report_design_area
puts $summary [string trim [utl::redirectStringEnd]]
close $summary
utl::redirectFileBegin $reports/place_cells.txt
report_cell_usage -verbose
utl::redirectFileEnd

# CONGESTION ESTIMATE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

source flow/common.tcl
source flow/backend.tcl
load_stage $flow_build/5_route.odb

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read with the routed database's extracted parasitics. Where setup at the slow
# corner or hold at the fast corner still fails, the failing paths are repaired, only new and
# changed cells are legalized, the wires of every net that touches them are removed, and the
# router completes those nets again. With no failure the database passes through unchanged.
set block [ord::get_db_block]
set reports $flow_build/reports
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/5_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
# scan_en is left free, as in the earlier repairs, so that the shift paths keep their hold.
unset_case_analysis [get_ports scan_en]
report_stage $reports eco_pre

proc worst {min_max corner} {
  set worst inf
  foreach group [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained] {
    foreach slack [endpoint_slacks $group $min_max $corner] {
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
set setup_before [worst max slow]
set hold_before [worst min fast]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "before the ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

if {$setup_before >= 0 && $hold_before >= 0 && !$slew_before && !$cap_before} {
  puts "no failing endpoint: the routed database is kept as it is"
  file copy -force $flow_build/5_route.odb $flow_build/5_eco.odb
  file copy -force $flow_build/5_route.spef $flow_build/5_eco.spef
  exit
}

# Cells as they stand before the repair: master, place and status.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Routed wires run longer than their global routes, so a few nets pass the 320 ps slew limit.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

# Only new and resized cells move in legalization: the others are locked around it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_lane_fences
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires, so that the router completes them.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
global_connect

set_thread_count $threads
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db $flow_build/5_eco.odb
extract_and_annotate $flow_build/5_eco.spef {slow fast}
unset_case_analysis [get_ports scan_en]
report_stage $reports eco
puts [format "after the ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and %d capacitance violations" \
  [worst max slow] [worst min fast] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {$violations} {
  error "the ECO's detailed route left $violations violations, see $reports/eco_drc.rpt"
}

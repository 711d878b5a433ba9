source flow/common.tcl
source flow/backend.tcl

# The functional ECO reads the routed database, the shift ECO the functional ECO's result.
set mode $::env(ECO_MODE)
set input [dict get {func 5_route shift 5_eco} $mode]
set output [dict get {func 5_eco shift 5_eco_shift} $mode]
set sdc_file constraints/cotopaxi_jm_$mode.sdc

# ECO_REPAIR=0 passes the database through, as the recorded first pass did: the repairs are
# written, but the functional one's detailed route stopped on DRT-1231.
if {$::env(ECO_REPAIR) eq "0"} {
  puts "$mode ECO repairs are off (ECO_REPAIR=0): $input passes through"
  file copy -force $flow_build/$input.odb $flow_build/$output.odb
  file copy -force $flow_build/$input.spef $flow_build/$output.spef
  exit
}
load_stage $flow_build/$input.odb

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read with the routed database's extracted parasitics. Where setup, hold, slew or
# capacitance still fails, the failing paths are repaired, only new and changed cells are
# legalized, the wires of every net that touches them are removed, and the router completes
# those nets again. With no failure the database passes through unchanged. In shift mode one
# tester clock reaches every domain and the port delays count from its mean arrival over all
# of them, so some port and chain paths need hold buffers that no functional repair adds.
set block [ord::get_db_block]
set reports $flow_build/reports
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

foreach corner {slow fast} {
  read_spef -corner $corner $flow_build/$input.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
# In the functional ECO scan_en is left free, as in the earlier repairs, so that the SI paths
# keep their hold.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
report_stage $reports ${output}_pre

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
set hold_before [expr {min([worst min fast], [worst min slow])}]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "before the $mode ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

if {$setup_before >= 0 && $hold_before >= 0 && !$slew_before && !$cap_before} {
  puts "no failing endpoint: the routed database is kept as it is"
  file copy -force $flow_build/$input.odb $flow_build/$output.odb
  file copy -force $flow_build/$input.spef $flow_build/$output.spef
  exit
}

# Cells as they stand before the repair: master, place and status.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Routed wires run longer than their global routes, so a few nets pass the 320 ps slew limit.
# The shift mode's 5 ns period leaves setup far from binding, so it repairs hold alone.
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -repair_tns 100 -skip_last_gasp
}
# The shift mode's port delays count from the tester clock's mean arrival over all six trees,
# and clk_cfg and clk_core registers sit up to 80 ps after it at the fast corner. Plain buffers
# add about 12 ps each there, so the hold-buffer cells, which the flow otherwise leaves out
# with the other weak cells, are allowed for this repair.
if {$mode eq "shift"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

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
puts "$mode ECO: [llength $changed] new or resized cells, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
global_connect

set_thread_count $threads
detailed_route -output_drc $reports/${output}_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db $flow_build/$output.odb
extract_and_annotate $flow_build/$output.spef {slow fast}
report_stage $reports $output
puts [format "after the $mode ECO: setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance violations" \
  [worst max slow] [expr {min([worst min fast], [worst min slow])}] [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count]]
if {$violations} {
  error "the $mode ECO's detailed route left $violations violations, see $reports/${output}_drc.rpt"
}

source flow/common.tcl
source flow/backend.tcl

# The shift constraints are read twice: first without the tree, then with it, once the
# parasitics are estimated, so that the tester clock's port delays refer to the register nearest
# its mean arrival over all six trees.
set sdc_file [shift_constraints]
load_stage $flow_build/$::env(SHIFT_INPUT).odb
set block [ord::get_db_block]
set reports $flow_build/reports
set corner [lindex $flow_corners 0]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]
# Clocks are propagated before the estimate, which leaves the nets of ideal clocks out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage $reports shift_${corner}_pre_repair

# SHIFT-MODE HOLD
# The port delays count from the tester clock's mean arrival over all six trees, and the
# clk_cfg and clk_core registers sit up to 80 ps after it at the fast corner. Plain buffers add
# about 12 ps each there, so the hold-buffer cells, which the flow otherwise leaves out with
# the other weak cells, are allowed for this repair. The margin covers the step from placement
# estimates to extracted wires.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] [$inst getPlacementStatus]
}
repair_timing -hold -hold_margin 15 -max_buffer_percent 10

# Only the new buffers move in legalization.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $earlier [$inst getName]]} {
    incr added
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_lane_fences
detailed_placement
dict for {name status} $earlier {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "shift hold at the $corner corner: $added cells added"
report_stage $reports shift_$corner

check_macros
check_supply
write_db $flow_build/4_shift.odb

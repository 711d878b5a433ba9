source flow/common.tcl
source flow/backend.tcl
load_stage $flow_build/4_shift.odb
# Clocks are propagated before any estimate, since on ideal clocks the estimate leaves every
# clock net without parasitics.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $flow_build/reports
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

# SCAN MODE PORT
# buffer_ports skips an input under case analysis, so scan_mode still drives its loads across
# the die from the pin. It gets a port buffer here, and its wire is repaired with the case
# analysis lifted. The constraints are read again below, which restores it.
set port_box [[$block findBTerm scan_mode] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -net [get_nets scan_mode] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name scan_mode_port_buffer \
  -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 2.0}]]
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design
join_lane_fences
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# M1 carries the cell pins and rails, so signals start on M2. M8 and M9 are the supply's.
# M2 and M3 lose more capacity to pin access than the upper layers, and M7 has every third
# track reserved by an obstruction already.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# The constraints are read again now that the wires are known, so that the port delays refer
# to the registers nearest the routed mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
report_stage $reports global_route_pre_repair

# REPAIR ON GLOBAL ROUTES
# The margins cover the step from global routes to extracted wires. On the first layout the
# worst setup path lost 39.5 ps in that step and 40 pins passed the slew limit on routed wires
# longer than their global routes.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
global_route -start_incremental
join_lane_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_post_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_stage $reports global_route
check_macros
check_supply
write_db $flow_build/5_1_global_route.odb


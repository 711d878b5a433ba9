source flow/common.tcl
source flow/backend.tcl
load_stage $flow_build/5_1_global_route.odb

set reports $flow_build/reports
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]

# DETAILED ROUTE
set_thread_count $threads
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
write_db $flow_build/5_route.odb

# ROUTED FIGURES
# The wire length of the routed nets is the sign-off command's figure (routing check).
set summary [open $reports/route_figures.txt w]
puts $summary "detailed route violations: $violations"
close $summary
extract_and_annotate $flow_build/5_route.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
report_stage $reports route
# The ASAP7 technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/route_antennas.rpt
if {$violations} {
  error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}

# TIMING REPAIR OF THE RELEASE 1.2 ECO
# Release 1.1's ECO session (flow/eco.tcl) unchanged, with one difference: its detailed route
# is the held-wire route (eco/held_route.tcl), which routes the nets whose wires the session
# removed and keeps every other wire as it is. flow/eco.tcl is an input of release 1.1 and is
# not edited, so the router's two commands are replaced here before it is sourced.
source eco/held_route.tcl
rename detailed_route held_route_stock_detailed_route
rename detailed_route_num_drvs held_route_stock_num_drvs

proc detailed_route {args} {
  set drc_file [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
  set dir $::flow_build/held/[file tail [file rootname $drc_file]]
  # flow/eco.tcl keeps its new and resized cells in ::changed.
  set cells [lmap inst $::changed {$inst getName}]
  set ::held_violations [held_route [held_route_unrouted_nets] $dir $::threads $cells]
}
proc detailed_route_num_drvs {} {
  return $::held_violations
}
source flow/eco.tcl

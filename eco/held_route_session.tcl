# Scratch session of the held-wire route (eco/held_route.tcl): the block from DEF with every
# net but the ones to route held as special wires, the guides of those nets, and the detailed
# router with the settings of release 1.1's routing stage.
source eco/held_route.tcl
set tag $::env(HELD_TAG)
foreach lef $::env(HELD_LEFS) {
  read_lef $lef
}
read_def $tag.held.def
set_routing_layers -signal $::env(HELD_LAYERS) -clock $::env(HELD_CLOCK_LAYERS)
read_guides $tag.held.guides
set_thread_count $::env(HELD_THREADS)
detailed_route -output_drc $tag.drc.rpt -droute_end_iter $::env(HELD_END_ITER) -verbose 1
set out [open $tag.violations w]
puts $out [detailed_route_num_drvs]
close $out
held_route_write_technology $tag.routed.technology
write_def $tag.routed.def

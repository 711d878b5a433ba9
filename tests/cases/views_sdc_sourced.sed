/^set_propagated_clock/i\
source /opt/signoff/sdc.tcl

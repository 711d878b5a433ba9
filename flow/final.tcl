source flow/common.tcl
source flow/backend.tcl
load_stage $flow_build/5_eco_shift.odb

set block [ord::get_db_block]
set reports $flow_build/reports

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Every row must be covered end to end, since the decks read gaps as missing wells and rails.
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [$box getDX]
}
set gaps 0
dict for {y width} $row_width {
  set used [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
  if {$used != $width} {
    incr gaps
    if {$gaps <= 10} { puts "row at y [expr {$y / 1000.0}] um: [expr {($width - $used) / 1000.0}] um not filled" }
  }
}
if {$gaps} {
  error "$gaps rows are not filled end to end"
}

# OUTPUTS
# The DEF and the database are written before extraction, which drops the router's patches.
write_db $flow_build/6_final.odb
write_def $flow_build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $flow_build/6_final.v

# FINAL TIMING
extract_and_annotate $flow_build/6_final.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc_file
report_stage $reports final
check_macros
check_supply

set flow_build $::env(FLOW_BUILD)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir

# LIBRARIES OF ONE CORNER
set tag [dict get {slow SS fast FF} $corner]
foreach vt $::env(FLOW_VT) {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
# The platform's extraction rules hold one set, so both corners take the same SPEF.
read_db $flow_build/6_final.odb
source $platform_dir/setRC.tcl
set spef $view_dir/cotopaxi_jm_${corner}.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
file delete cotopaxi_jm.totCap
read_spef $spef
set ::clock_tree_built 1
read_sdc $view_dir/cotopaxi_jm_${mode}_views.sdc
write_sdc -no_timestamp $view_dir/cotopaxi_jm_${mode}.sdc
if {$mode ne "func"} {
  exit
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name cotopaxi_jm_${corner} -cell_name cotopaxi_jm $view_dir/cotopaxi_jm_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/cotopaxi_jm.lef
  file copy -force $flow_build/6_final.v $view_dir/cotopaxi_jm.v
  file copy -force $flow_build/6_final.gds $view_dir/cotopaxi_jm.gds
}

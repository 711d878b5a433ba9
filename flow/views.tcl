set flow_build $::env(FLOW_BUILD)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
file mkdir $view_dir

# LIBRARIES OF ONE CORNER
# With more than one corner loaded, write_timing_model gives every view the slow clock-to-output.
define_corners $corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(FLOW_VT) {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach master $sram_masters {
  read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
}

# DESIGN, PARASITICS AND CONSTRAINTS
# The kit has one set of extraction rules, so every corner reads the final stage's SPEF.
read_db $flow_build/6_final.odb
read_spef -corner $corner $flow_build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_WORK)/cotopaxi_jm_func_model.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_cfg rclk0 rclk1 rclk2 rclk3} {
  puts [format "mean register arrival %-8s %7.1f ps" $clock [mean_clock_arrival $clock]]
}

# PORTS THAT MEET AN SRAM
# The SRAM views are typical only. A data port whose paths start or end at a macro pin would have
# an arc that rests on them, so those ports are named in the view.
set clock_ports {clk_core clk_cfg rclk0 rclk1 rclk2 rclk3}
set sram_ports {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      lappend sram_ports [get_full_name $port]
      break
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      lappend sram_ports [get_full_name $port]
      break
    }
  }
}
puts "data ports whose paths meet an SRAM: [llength $sram_ports]"

# TIMING MODEL
set lib $view_dir/cotopaxi_jm_${corner}.lib
write_timing_model -library_name cotopaxi_jm_${corner} -cell_name cotopaxi_jm $lib.new

# The note goes into the library's comment, which every Liberty reader keeps.
if {$corner eq "typical"} {
  set note "Typical corner."
} else {
  set note "ESTIMATE where the SRAM macros enter."
}
append note " The SRAM macros have typical-only Liberty views, derated by 10% in these constraints,\
  and load the clock trees with their typical pin capacitance."
if {[llength $sram_ports]} {
  append note " Arcs of these ports pass an SRAM: [join $sram_ports { }]."
} else {
  append note " No data port arc passes an SRAM."
}
set channel [open $lib.new]
set text [read $channel]
close $channel
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no library comment in $lib.new"
}

# The model writes the supply ports as plain inputs, which a chip netlist leaves unconnected.
# They become pg_pin groups on the library's voltage map.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text match voltage]} {
  error "no nom_voltage in $lib.new"
}
set text [string map [list $match "$match\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"] $text]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }" text]} {
    error "no $supply pin in $lib.new"
  }
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
file delete $lib.new

# Writes one line for each instance, pin and port of a netlist or a database, for eco/patch.py:
# "inst NAME MASTER", "pin INSTANCE PIN NET DIRECTION", "port NAME NET DIRECTION".
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set source $::env(DUMP_SOURCE)

# NETLIST OR DATABASE
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $source
  link_design cotopaxi_jm
}
set block [ord::get_db_block]

# INSTANCES AND PORTS
set dump [open $::env(DUMP_OUTPUT) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  puts $dump "inst $name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $dump "pin $name [[$iterm getMTerm] getName] [$net getName] [string tolower [$iterm getIoType]]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $dump "port [$bterm getName] [$net getName] [string tolower [$bterm getIoType]]"
}
close $dump

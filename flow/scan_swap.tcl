source flow/common.tcl
load_stage $flow_build/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# RESET SYNCHRONIZERS
# Their flops stay plain: the two with an asynchronous clear, and the output flop that the second
# one reaches through the scan bypass gates.
set kept {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm RESETN] eq "NULL"} continue
  lappend kept [$inst getName]
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || $load_inst eq $inst} continue
        if {[string match DFF* [[$load_inst getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} { lappend kept [$load_inst getName] }
          continue
        }
        foreach output [$load_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
}
set kept [lsort -unique $kept]
if {[llength $kept] != 18} {
  error "expected 18 reset synchronizer flops (6 synchronizers), found [llength $kept]: $kept"
}

# SWAP
# SDFHx<n> has the pins of DFFHQNx<n> plus SE and SI, so each flop is rebuilt under its own name
# with the same nets. SI takes the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$name in $kept} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    incr plain
    puts "flop without scan: [$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan flops: $swapped swapped, [llength $kept] reset synchronizer flops kept"
if {$plain} {
  error "$plain flops are neither scan flops nor reset synchronizer flops"
}

check_stage
write_db $flow_build/2_scan.odb

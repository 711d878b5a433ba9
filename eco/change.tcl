source flow/common.tcl
source flow/backend.tcl
source eco/held_route.tcl
load_stage $::env(ECO_START).odb

set block [ord::get_db_block]
set db [ord::get_db]
set reports $flow_build/reports
file mkdir $reports
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
foreach corner $flow_corners {
  read_spef -corner $corner $::env(ECO_START).spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# READ PATHS BEFORE THE CHANGE
# ALARM_MASK joins the register read mux ahead of cmd_rdata, a stage before resp_rdata, whose
# mux carried the released layout's worst setup path.
proc report_read_paths {file} {
  file delete $file
  foreach {pattern exclude} {u_csr/cmd_rdata*/D {} u_csr/resp_rdata*/D {} u_csr/alarm*/D {alarm_(en|mask)}} {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
      if {$exclude eq "" || ![regexp $exclude [get_full_name $pin]]} { lappend pins $pin }
    }
    if {![llength $pins]} {
      error "no register pin matches $pattern"
    }
    report_checks -to $pins -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $file
  }
}

report_read_paths $reports/change_read_paths_before.rpt
report_stage $reports change_pre

# FILL
# The fillers go, so that new cells find room. The fill stage places them again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

# PATCH
# The new flops are scan flops under their register names. SI takes the flop's own output until
# the chain is joined below, and the clock is the leaf net of an existing register that the
# change also touches.
set scan_enable [[$block findBTerm scan_en] getNet]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] $net
  }
}
proc add_scan_flop {name master d_net q_net reference} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $::block [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  set clock [[[$::block findInst $reference] findITerm CLK] getNet]
  [$flop findITerm D] connect [$::block findNet $d_net]
  [$flop findITerm QN] connect [$::block findNet $q_net]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $::scan_enable
  [$flop findITerm SI] connect [$::block findNet $q_net]
  lappend ::eco_cells $flop
  lappend ::eco_flops $flop
}
source $flow_build/patch_edits.tcl
foreach name $eco_rewired {
  touch [$block findNet $name]
}

# DEAD LOGIC
# The released cone of each rewired register input loses the gates that now drive nothing.
set removed {}
set candidates [dict create]
set frontier [lmap name $eco_rewired {$block findNet $name}]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} $master] || [dict exists $candidates [$inst getName]]} continue
      dict set candidates [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
  }
  set frontier $next
}
for {set sweep 1} {1} {incr sweep} {
  set dead {}
  dict for {name inst} $candidates {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {!$loads} { lappend dead $name }
  }
  if {![llength $dead]} break
  foreach name $dead {
    set inst [dict get $candidates $name]
    dict unset candidates $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        touch $net
      }
    }
    lappend removed "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}

# PLACEMENT
# Each new cell starts at the centre of the placed cells that it connects to, new cells last,
# and only new cells move in legalization.
set new_names [lmap inst $eco_cells {$inst getName}]
set unplaced $eco_cells
for {set pass 0} {[llength $unplaced] && $pass < 10} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to no placed cell"
}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# SCAN CHAIN
# The new flops join the clk_core chain whose flop lies nearest to them, after that flop, as
# long as the chain stays within 640 flops. The chain list is written again with them.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains {}
set chain_file [open $::env(ECO_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  # Flop names hold backslashes, so the lines are taken apart by regexp, not as lists.
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
    lappend chains [dict create clock $clock lines [list $line] flops {}]
  } elseif {[regexp {^(scan_in|scan_out) \S+$} $line] && [llength $chains]} {
    set chain [lindex $chains end]
    dict lappend chain lines $line
    lset chains end $chain
  } elseif {[regexp {^flop (\S+)$} $line -> name] && [llength $chains]} {
    set chain [lindex $chains end]
    dict lappend chain flops $name
    lset chains end $chain
  } else {
    error "scan chain list: unparsed line '$line'"
  }
}
close $chain_file
if {[llength $chains] != 21} {
  error "scan chain list: [llength $chains] chains, 21 expected"
}
set sum_x 0
set sum_y 0
foreach flop $eco_flops {
  lassign [center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set flop_count [llength $eco_flops]
set target [list [expr {$sum_x / $flop_count}] [expr {$sum_y / $flop_count}]]
# A flop on the new flops' own clock leaf comes first, so that the shift path into the first
# new flop sees no skew. On the first run the nearest flop sat on another leaf, and that
# path missed hold by 19 ps at FF.
set leaf [[[lindex $eco_flops 0] findITerm CLK] getNet]
set best_distance inf
set index 0
foreach chain $chains {
  set flops [dict get $chain flops]
  if {[dict get $chain clock] eq "clk_core" && [llength $flops] + $flop_count <= 640} {
    # The last flop keeps its place ahead of scan_out.
    foreach name [lrange $flops 0 end-1] {
      set inst [$block findInst $name]
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
      if {[[$inst findITerm CLK] getNet] ne $leaf} {
        set distance [expr {$distance + 1e9}]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_chain $index
        set best_flop $name
      }
    }
  }
  incr index
}
if {![info exists best_chain]} {
  error "no clk_core chain has room for $flop_count more flops"
}
set chain [lindex $chains $best_chain]
set flops [dict get $chain flops]
set position [lsearch -exact $flops $best_flop]
set follower [$block findInst [lindex $flops [expr {$position + 1}]]]
set previous [[[$block findInst $best_flop] findITerm QN] getNet]
if {[[$follower findITerm SI] getNet] ne $previous} {
  error "scan chain list disagrees with the database at [$follower getName]/SI"
}
set order {}
set remaining $eco_flops
set here [center [$block findInst $best_flop]]
while {[llength $remaining]} {
  set best 0
  set best_distance inf
  set index 0
  foreach flop $remaining {
    lassign [center $flop] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  lappend order $flop
  set here [center $flop]
}
touch $previous
foreach flop $order {
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}
[$follower findITerm SI] disconnect
[$follower findITerm SI] connect $previous
touch $previous
set flops [linsert $flops [expr {$position + 1}] {*}[lmap flop $order {$flop getName}]]
dict set chain flops $flops
lset chains $best_chain $chain
puts "scan: [llength $order] new flops join chain $best_chain after $best_flop, [llength $flops] flops"

set chain_file [open $flow_build/scan_chains.txt w]
puts $chain_file "# Generated by eco/change.tcl from $::env(ECO_CHAINS) with the new flops of the ECO joined."
puts $chain_file "# SDFH has only QN, so each flop captures the inverse of the flop before it and scan_out is the last flop's QN."
set index 0
foreach chain $chains {
  lassign [dict get $chain lines] header scan_in scan_out
  puts $chain_file "chain $index [dict get $chain clock] [llength [dict get $chain flops]]"
  puts $chain_file $scan_in
  foreach name [dict get $chain flops] {
    puts $chain_file "flop $name"
  }
  puts $chain_file $scan_out
  incr index
}
close $chain_file

# ROUTING
# Every net of a new or moved cell, and every net that gained or lost a pin, loses its wires,
# so that the router completes it. Nothing else is rerouted.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO change: [llength $eco_cells] cells added ([llength $eco_flops] flops), [llength $removed] removed, [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/change_congestion.rpt
global_connect

# DETAILED ROUTE
# The touched nets are routed around the wires of every other net, which stay as they are
# (eco/held_route.tcl).
set unrouted [held_route_unrouted_nets]
foreach name $unrouted {
  if {![dict exists $touched $name]} {
    error "net $name has no wires, but the change did not touch it"
  }
}
set violations [held_route $unrouted $flow_build/held/change $threads $new_names]
set report [open $reports/change_edits.txt w]
puts $report "cells added: [llength $eco_cells] ([llength $eco_flops] flops)"
puts $report "cells removed: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}
puts $report "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  net $name"
}
close $report
write_db $flow_build/5_change.odb
extract_and_annotate $flow_build/5_change.spef $flow_corners
report_read_paths $reports/change_read_paths_after.rpt
report_stage $reports change
if {$violations} {
  error "the ECO's detailed route left $violations violations, see $reports/change_drc.rpt"
}

source flow/common.tcl
load_stage $flow_build/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its CLK pin through buffers,
# inverters and clock gates, so flops behind a gate join the gate's master clock.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set iterm $input }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clocks {clk_core clk_cfg rclk0 rclk1 rclk2 rclk3}
foreach port $clocks {
  set domain($port) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni $clocks} {
    error "scan flop [$inst getName] reaches no clock port ($port)"
  }
  lappend domain($port) $inst
}

# SYNCHRONIZER PAIRS
# A first stage always shifts straight into its own second stage, so its output reaches no
# other flop and no chain can end on it.
set second_stage [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match *sync_meta* [$inst getName]]} continue
  # The second stage takes QN directly or through one inverter.
  set second ""
  set nets [list [[$inst findITerm QN] getNet]]
  foreach load [[lindex $nets 0] getITerms] {
    if {[string match {INV*} [[[$load getInst] getMaster] getName]]} {
      lappend nets [[[$load getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
        set second [$load getInst]
      }
    }
  }
  if {$second eq ""} {
    error "synchronizer flop [$inst getName] reaches no second stage"
  }
  dict set second_stage $inst $second
  dict set first_stage $second $inst
}
puts "synchronizer pairs: [dict size $second_stage]"

# CHAIN PLAN
# Each domain is cut into strips of equal flop count by x, and each strip is ordered by a
# nearest-neighbour walk. Synchronizer pairs move as one unit.
proc nearest_walk {units start} {
  set order {}
  set x [lindex $start 0]
  set y [lindex $start 1]
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      lassign $::unit_location($unit) unit_x unit_y
      set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}$::unit_flops($unit)
    lassign $::unit_location($unit) x y
  }
  return $order
}

# clk_core holds about 7,200 scan flops, so it takes twelve chains of about 600 flops, under
# the specification's 640. Each rclk domain (about 850) takes two and clk_cfg (about 90) one:
# 21 chains on the 21 scan port pairs, none mixing clocks.
set chain_count [dict create clk_core 12 rclk0 2 rclk1 2 rclk2 2 rclk3 2 clk_cfg 1]
set max_length 640
set plans {}
dict for {port count} $chain_count {
  set units {}
  foreach inst $domain($port) {
    if {[dict exists $first_stage $inst]} continue
    set unit [$inst getName]
    set unit_flops($unit) [list $inst]
    if {[dict exists $second_stage $inst]} {
      lappend unit_flops($unit) [dict get $second_stage $inst]
    }
    set unit_location($unit) [center $inst]
    lappend units $unit
  }
  set units [lsort -command {apply {{a b} {
    expr {[lindex $::unit_location($a) 0] - [lindex $::unit_location($b) 0]}
  }}} $units]
  set remaining [llength $domain($port)]
  puts "$port: $remaining scan flops in $count chains"
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {int(ceil(double($remaining) / ($count - $index)))}]
    set strip {}
    set size 0
    while {$size < $target && [llength $units]} {
      set units [lassign $units unit]
      lappend strip $unit
      incr size [llength $unit_flops($unit)]
    }
    incr remaining -$size
    lappend plans [list $port $strip]
  }
}

# PORTS
# Chains take the scan ports in order of x, so that each chain's ports lie above its strip.
set scan_ins {}
set scan_outs {}
for {set bit 0} {$bit < 21} {incr bit} {
  lappend scan_ins [$block findBTerm "scan_in\[$bit\]"]
  lappend scan_outs [$block findBTerm "scan_out\[$bit\]"]
}
if {[llength $plans] != 21} {
  error "planned [llength $plans] chains for 21 scan port pairs"
}
proc by_x {a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}
set scan_ins [lsort -command by_x $scan_ins]
set scan_outs [lsort -command by_x $scan_outs]
proc strip_x {plan} {
  set sum 0.0
  foreach unit [lindex $plan 1] {
    set sum [expr {$sum + [lindex $::unit_location($unit) 0]}]
  }
  return [expr {$sum / [llength [lindex $plan 1]]}]
}
set plans [lsort -command {apply {{a b} {
  expr {[strip_x $a] < [strip_x $b] ? -1 : 1}
}}} $plans]

# STITCH
# scan_in is unread in the RTL, so it gets its port buffer here.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_file [open $flow_build/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl: one block per chain, flops in shift order (first after scan_in)."
puts $chain_file "# SDFH has only QN, so each flop captures the inverse of the flop before it and scan_out is the last flop's QN."
set index 0
foreach plan $plans scan_in $scan_ins scan_out $scan_outs {
  lassign $plan port strip
  set chain [nearest_walk $strip [center $scan_in]]
  if {[llength $chain] > $max_length} {
    error "chain $index in $port has [llength $chain] flops, more than $max_length"
  }
  if {[dict exists $second_stage [lindex $chain end]]} {
    error "chain $index ends on a synchronizer first stage"
  }

  set in_net [$scan_in getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered_in [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $buffered_in
  lassign [center $scan_in] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

  set previous $buffered_in
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      error "scan flop [$inst getName] has its SE off scan_en"
    }
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  # The port buffer stays and takes the last flop in place of the tie cell.
  set out_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    set out_buffer [$iterm getInst]
  }
  if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
    error "scan_out port [$scan_out getName] has no port buffer"
  }
  set tie_net [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out port [$scan_out getName] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $index $port [llength $chain]"
  puts $chain_file "scan_in [$scan_in getName]"
  foreach inst $chain {
    puts $chain_file "flop [$inst getName]"
  }
  puts $chain_file "scan_out [$scan_out getName]"
  puts [format "chain %2d %-8s %4d flops  %s -> %s" $index $port [llength $chain] [$scan_in getName] [$scan_out getName]]
  incr index
}
close $chain_file

# No flop may keep its own output on SI.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan flop [$inst getName] is on no chain"
  }
}

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose
check_macros
check_supply
write_db $flow_build/3_stitch.odb

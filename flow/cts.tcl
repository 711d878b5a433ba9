source flow/common.tcl
source flow/backend.tcl
load_stage $flow_build/3_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. They come off the tree here and join the register tree's nearest leaf afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# CLOCK TREE
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# The leaves below a net are the nets in its subtree that reach a register clock pin.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $current }
  }
  return $leaves
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  }
  return inf
}

foreach pair $sram_clocks {
  lassign $pair iterm net
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaves [tree_leaves $net]
  set best $net
  set best_distance inf
  foreach leaf $leaves {
    set distance [driver_distance $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%-48s on %-40s %6.1f um from its driver" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$best getName] [expr {$best_distance / double($dbu)}]]
}

# An SRAM clock pin loads 25 fF, as much as fifty flop clock pins, and lies at the macro's
# edge away from the leaf's registers. Hung straight on a leaf it slowed that leaf and reached
# 450 ps of insertion. Each one gets a buffer of its own, placed at the leaf's driver and fed
# from the net that feeds that driver, so the leaf keeps its load, and the new buffer stands
# in the leaf buffer's place: the macro is clocked at about its leaf registers' arrival. Fed
# from the leaf itself, the buffer's delay put the FFT tables 20 ps after the latest register.
set index 0
set reparented 0
foreach pair $sram_clocks {
  set iterm [lindex $pair 0]
  set leaf [$iterm getNet]
  set location {}
  set leaf_driver NULL
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_driver [$driver getInst]
      set box [$leaf_driver getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  if {$location eq {}} {
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  if {$leaf_driver ne "NULL" && [regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
    # The new buffer is found as the driver of the macro pin's net, since insert_buffer may
    # add a suffix to the name that it is given.
    set new_buffer NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} { set new_buffer [$candidate getInst] }
    }
    if {$new_buffer eq "NULL"} {
      error "no buffer drives [[$iterm getInst] getName] after insert_buffer"
    }
    set buffer_input [$new_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $parent
    incr reparented
  }
  incr index
}
puts "SRAM clock buffers: $index, fed from the net above their leaf: $reparented"
detailed_placement
estimate_parasitics -placement

# CONFIGURATION CLOCK DELAY
# clk_cfg has few registers, so its tree is far shorter than clk_core's, yet the two are timed
# against each other. Buffers at the clk_cfg port bring its mean register arrival up to
# clk_core's at the slow corner.
set ::clock_tree_built 1
set core_latency [mean_clock_arrival clk_core slow]
set cfg_latency [mean_clock_arrival clk_cfg slow]
puts [format "mean arrival before balancing: clk_core %.1f ps, clk_cfg %.1f ps" $core_latency $cfg_latency]
set port_box [[$block findBTerm clk_cfg] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set port_y [expr {[$port_box yMin] / double($dbu) - 2.0}]
set delay_buffers 0
set step_delay 15.0
for {set round 0} {$round < 3 && $core_latency - $cfg_latency > 0.5 * $step_delay} {incr round} {
  set count [expr {$round ? max(1, round(($core_latency - $cfg_latency) / $step_delay)) : 4}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [get_nets [[[$block findBTerm clk_cfg] getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $port_x $port_y] -buffer_name clk_cfg_delay_$delay_buffers -net_name clk_cfg_delay
    incr delay_buffers
  }
  estimate_parasitics -placement
  set previous $cfg_latency
  set cfg_latency [mean_clock_arrival clk_cfg slow]
  set step_delay [expr {max(5.0, ($cfg_latency - $previous) / $count)}]
}
puts [format "clk_cfg delay buffers: %d, mean arrival now %.1f ps against %.1f ps" $delay_buffers $cfg_latency $core_latency]
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# Port delays now refer to the registers nearest each clock's mean arrival. scan_en is left
# free, so that the shift paths through SI get hold repair as well.
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage $flow_build/reports cts_pre_repair

# ELECTRICAL REPAIR
# With scan_en free, its fanout of 10,700 scan flops and the new SI wires are seen and buffered.
repair_design
estimate_parasitics -placement

# TIMING REPAIR
# Both corners are loaded, so hold is repaired at the fast corner and setup at the slow one.
repair_timing -setup -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
join_lane_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage $flow_build/reports cts

check_macros
check_supply
write_db $flow_build/4_cts.odb

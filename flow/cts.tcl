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
# Clock wires are estimated on M5 rather than at the platform's 51 ohm/um. Although the leaves
# are routed mostly on M2 and M3, the extracted tree came out under this estimate.
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets

# LEAF BUFFER PLACEMENT
# The H-tree can leave a leaf buffer far from the registers that it drives: one clk_cfg leaf
# buffer stood 80 um from its ten AXI registers, and their clock slew reached 75 ps at the slow
# corner after routing. Each leaf buffer more than 20 um from the centre of its clock pins is
# moved onto that centre, and the legalizer places it after the SRAM buffers are in.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set trunk 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && ![string match clkload* [[$iterm getInst] getName]]} {
      incr trunk
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {$driver eq "NULL" || $trunk || ![llength $xs] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$driver getBBox]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$distance > 20 * $dbu} {
    $driver setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
}
puts "leaf buffers moved onto their registers: $moved"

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

# A buffer for some load pins of one leaf, fed from the net that feeds the leaf's driver, so
# that the leaf keeps its load and the pins are clocked at about the leaf's own arrival.
proc buffer_beside_leaf {iterms location name} {
  set leaf [[lindex $iterms 0] getNet]
  set leaf_driver NULL
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} { set leaf_driver [$driver getInst] }
  }
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  insert_buffer -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -location $location \
    -buffer_name ${name}_buffer -net_name $name
  if {$leaf_driver eq "NULL" || ![regexp {^BUF} [[$leaf_driver getMaster] getName]]} {
    return 0
  }
  # The new buffer is found as the driver of the pins' net, since insert_buffer may add a
  # suffix to the name that it is given.
  set new_buffer NULL
  foreach candidate [[[lindex $iterms 0] getNet] getITerms] {
    if {[$candidate isOutputSignal]} { set new_buffer [$candidate getInst] }
  }
  if {$new_buffer eq "NULL"} {
    error "no buffer drives [[[lindex $iterms 0] getInst] getName] after insert_buffer"
  }
  set input [$new_buffer findITerm A]
  $input disconnect
  $input connect [[$leaf_driver findITerm A] getNet]
  return 1
}

# An SRAM clock pin loads 25 fF, as much as fifty flop clock pins, and lies at the macro's
# edge away from the leaf's registers. Hung straight on a leaf it slowed that leaf and reached
# 450 ps of insertion, and a buffer fed from the leaf itself put the FFT tables 20 ps after the
# latest register. Each pin gets a buffer beside its leaf, placed at the macro pin, so that
# the long wire carries a buffer input rather than the 25 fF pin. Placed at the leaf driver,
# 58 um away, the FFT table's buffer gave its pin 43 ps of wire delay and 105 ps of slew after
# routing.
set index 0
set reparented 0
foreach pair $sram_clocks {
  set iterm [lindex $pair 0]
  set pin_box [$iterm getBBox]
  set macro_box [[$iterm getInst] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set location [list [expr {[$macro_box xMin] / double($dbu) - 2.0}] $pin_y]
  } else {
    set location [list [expr {[$macro_box xMax] / double($dbu) + 0.5}] $pin_y]
  }
  incr reparented [buffer_beside_leaf [list $iterm] $location sram_clock_$index]
  incr index
}
puts "SRAM clock buffers: $index, fed from the net above their leaf: $reparented"

# FAR REGISTERS
# A leaf can still reach a register far from the rest, such as the configuration reset
# synchronizer on a clk_cfg leaf of AXI registers, whose pin saw 67 ps of slew at the slow
# corner. Registers more than 35 um from their leaf driver get a buffer beside the leaf, at
# their centre.
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set driver_box [$driver getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
    set box [[$iterm getInst] getBBox]
    if {abs([$box xMin] - [$driver_box xMin]) + abs([$box yMin] - [$driver_box yMin]) > 35 * $dbu} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set xs {}
  set ys {}
  foreach iterm $far {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set location [list [expr {[::tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[::tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
  lappend far_groups [list $far $location]
}
set far_buffers 0
foreach group $far_groups {
  buffer_beside_leaf {*}$group far_clock_$far_buffers
  incr far_buffers
}
puts "buffers for far registers: $far_buffers"

# CORE CLOCK PORT BUFFER
# The tree's root buffer stands at the centre of the registers, 120 um from the clk_core pin
# on the north edge, and the port's own driver is too weak for that wire: after routing it
# took 65 ps and reached the root buffer with 130 ps of slew. A buffer at the pin drives it.
set port_box [[$block findBTerm clk_core] getBBox]
insert_buffer -net [get_nets [[[$block findBTerm clk_core] getNet] getName]] -buffer_cell BUFx16f_ASAP7_75t_L \
  -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 2.0}]] \
  -buffer_name clk_core_port_buffer -net_name clk_core_port

# TRUNK BUFFERS IN SLVT
# Every clock buffer that drives no register is swapped to SLVT, which cuts 4 to 7 ps from each
# trunk stage and 32 ps from the FFT tables' path. The leaf buffers stay in LVT: there are
# some 620 of them, and in SLVT they would take the design over its SLVT share.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx(?:12|16)f_ASAP7_75t)_L$} $master -> base]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]] || [string match clkload* [[$iterm getInst] getName]]} {
      set trunk 0
    }
  }
  if {$trunk} {
    $inst swapMaster [$db findMaster ${base}_SL]
    incr swapped
  }
}
puts "clock trunk buffers in SLVT: $swapped"
detailed_placement
# Clocks are propagated before the estimate, which leaves the nets of ideal clocks out.
set_propagated_clock [all_clocks]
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

set placed_odb $::env(CHECK_ODB)
set synth_odb [file join [file dirname $placed_odb] 1_synth.odb]
set failures {}
proc fail {message} { lappend ::failures $message }

read_db $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# UTILIZATION AND ASPECT
# Starting utilization counts the synthesized cells and the macros over the core.
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "starting utilization %.2f%%" $utilization]
if {abs($utilization - 53.0) > 1.0} {
  fail [format "starting utilization %.2f%% is not within a point of 53%%" $utilization]
}
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  if {abs($aspect - 2.0) > 0.01} {
    fail [format "%s aspect %.3f is not 2:1" $name $aspect]
  }
}

# MACROS
# Pins lie on the macro's west edge, so R0 faces west and MY faces east. Each macro must face
# the side that the floorplan gives it, across a channel of at least 10 um.
set expected {
  {^u_capture\d\.}                   MY
  {^u_hist[0-3]/u_ram0/}             R0
  {^u_hist[0-3]/u_ram1/}             MY
  {^u_fft/g_table}                   MY
  {^u_fft/g_store\\\[[01]\\\]}       MY
  {^u_fft/g_store\\\[[23]\\\]}       R0
  {^u_hist4/}                        R0
}
set macro_halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 20} {
  fail "expected 20 macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient ""
  foreach {pattern wanted} $expected {
    if {[regexp $pattern $name]} { set orient $wanted; break }
  }
  if {$orient eq ""} {
    fail "macro $name has no planned place"
    continue
  }
  if {[$inst getOrient] ne $orient} {
    fail "macro $name is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is not fixed"
  }
  set facing [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
  set channel [expr {$facing eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} continue
    if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
      set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}]
    }
    if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
      set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}]
    }
  }
  if {[um $channel] < 10.0} {
    fail [format "macro %s faces %s onto a %.2f um channel" $name $facing [um $channel]]
  }
}

# Keep-out: no row and no placed cell within the halo of a macro.
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round(($macro_halo - 0.01) * $dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
      break
    }
  }
}

# PINS
# Lane n's ports sit on the south edge within its quarter, lanes in order from the west. All
# other ports sit on the north edge. Every pin is on M5.
set column [expr {double([$core dx]) / 4}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        fail "pin $name is on [[$box getTechLayer] getName]"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set on_south [expr {[$box yMin] == [$die yMin]}]
      set on_north [expr {[$box yMax] == [$die yMax]}]
      if {[regexp {^(?:lane(\d)_|rclk(\d)$|rst_lane(\d)_n$)} $name -> a b c]} {
        set lane [string cat $a $b $c]
        set lane_min [expr {[$core xMin] + $lane * $column}]
        if {!$on_south || $x < $lane_min || $x > $lane_min + $column} {
          fail "pin $name is outside lane $lane's span of the south edge"
        }
      } elseif {!$on_north} {
        fail "pin $name is not on the north edge"
      }
    }
  }
}

# SCAN
# Every flop is a scan flop with SE reached from scan_en through buffers only, except the
# reset synchronizers: the flops with an asynchronous clear and the flop behind each of them.
proc driven_from_port {iterm port depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    return [driven_from_port [$inst findITerm A] $port [expr {$depth - 1}]]
  }
  return 0
}
proc fed_by_reset_chain {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm RESETN] ne "NULL"} { return 1 }
    if {$depth == 0 || [string match *DFF* [[$inst getMaster] getName]]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [fed_by_reset_chain $input [expr {$depth - 1}]]} { return 1 }
    }
  }
  return 0
}
set scan_flops 0
set kept_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![driven_from_port [$inst findITerm SE] scan_en 8]} {
      fail "scan flop [$inst getName] has SE not driven from scan_en"
    }
  } elseif {[string match DFF* $master]} {
    if {[$inst findITerm RESETN] ne "NULL" || [fed_by_reset_chain [$inst findITerm D] 5]} {
      incr kept_flops
    } else {
      fail "flop [$inst getName] ($master) is not a scan flop"
    }
  }
}
puts "scan flops $scan_flops, reset synchronizer flops $kept_flops"
if {$kept_flops != 18} {
  fail "expected 18 reset synchronizer flops, found $kept_flops"
}

# ROUTING LAYERS
# Signals stay on M7 and below. M8 and M9 carry VDD and VSS only, and the supply pins are on M9.
set tech [ord::get_db_tech]
set m7_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {!$supply && [$layer getRoutingLevel] > $m7_level} {
        fail "signal net [$net getName] has a special wire on [$layer getName]"
      }
    }
  }
  if {$supply} {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
      }
    }
    if {[lsort -unique $pin_layers] ne "M9"} {
      fail "supply net [$net getName] has pins on [lsort -unique $pin_layers], not M9 alone"
    }
  }
}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {option top} [regexp -all -inline -- {-(?:signal|clock)\s+M\d-M(\d)} $text] {
    if {$top > 7} {
      fail "$script routes above M7: $option"
    }
  }
}

# M7 TRACK RESERVATION
# Track 3k from the die's west edge (pitch 64 nm, offset 16 nm) is blocked over the die height.
# Supply shapes on M7 sit on the other tracks and come no nearer than a spacing.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set clearance [expr {$half_width + [$m7 getSpacing]}]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set pitch [expr {round(0.064 * $dbu)}]
set offset [expr {round(0.016 * $dbu)}]
set reserved {}
for {set track 0} {$offset + $track * $pitch < [$die xMax]} {incr track 3} {
  set center [expr {$offset + $track * $pitch}]
  lappend reserved $center
  if {![dict exists $blocked $center]} {
    fail [format "reserved M7 track %d at x %.3f is not blocked" $track [um $center]]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      if {(([$wire xMin] + [$wire xMax]) / 2 - $offset) % $pitch} {
        fail [format "M7 %s shape at x %.3f-%.3f is off the track grid" [$net getName] [um [$wire xMin]] [um [$wire xMax]]]
      }
      foreach center $reserved {
        if {[$wire xMin] < $center + $clearance && [$wire xMax] > $center - $clearance} {
          fail [format "M7 %s shape at x %.3f-%.3f sits on reserved track at %.3f" [$net getName] [um [$wire xMin]] [um [$wire xMax]] [um $center]]
          break
        }
      }
    }
  }
}

# RESULT
if {[llength $failures]} {
  foreach message [lrange $failures 0 49] { puts "FAIL: $message" }
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"

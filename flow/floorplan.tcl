source flow/common.tcl
load_stage $flow_build/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# OUTLINE
# The core is the one that 53% of the frozen RTL's synthesized cells and macros gave in a 2:1
# rectangle. It stays fixed because the die area is a locked limit, and later RTL changes only
# move the starting utilization, which must stay within a point of 53%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.270
set core_height [expr {485 * $row_height}]
set core_width [expr {2.0 * $core_height}]

# The margins keep the die at 2:1 and the rows on the M2 track pattern.
set margin_y 1.080
set margin_x 2.160
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

file mkdir $flow_build/reports
set record [open $flow_build/reports/floorplan.txt w]
puts $record [format "synthesized cell area %.1f um2" $cell_area]
puts $record [format "macro area %.1f um2" $macro_area]
puts $record [format "core %.3f x %.3f um, utilization %.2f%%" $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts $record [format "die %.3f x %.3f um" $die_width $die_height]

# MACRO QUERIES
proc macros_of {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^${unit}\[/.\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Pins of every macro sit on its west edge, so R0 faces west and MY faces east. The y origin
# stays on the 48 nm M4 track pitch, so the pins line up with the tracks. The x origin is given
# on the site grid by the callers.
proc place_sram {inst x y orient} {
  set y [snap_down [expr {$y + $::margin_y}] 0.048]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %-20s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}
proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

set wide_width 16.720
set narrow_width 8.360
set ram_height 42.000
set channel 10.0
set pin_channel 12.0

# LANE BANDS
# Each lane front end is fenced above its own pins. The fence is sized for its cells after the
# scan swap (about a fifth larger) at 60% density.
set column_width [expr {$core_width / 4.0}]
set fence_width [expr {$column_width - 2.0}]
set fence_height 14.0
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_area($lane) 0.0
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane/*" [$inst getName]]} {
      set master [$inst getMaster]
      set lane_area($lane) [expr {$lane_area($lane) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set needed [expr {1.2 * $lane_area($lane) / 0.60 / $fence_width}]
  if {$needed > $fence_height} {
    set fence_height $needed
  }
}
set fence_height [snap $fence_height $row_height]
set read_band 10.0
set lower_row_y [expr {$fence_height + $read_band}]
set upper_row_y [expr {$core_height - $ram_height}]
if {$upper_row_y - ($lower_row_y + $ram_height) < $channel} {
  error "the core is too short for two macro rows: logic band [expr {$upper_row_y - $lower_row_y - $ram_height}] um"
}
puts $record [format "lane fences %.3f x %.3f um, lower row at %.3f, upper row at %.3f" $fence_width $fence_height $lower_row_y $upper_row_y]

# LOWER ROW
# One column per lane: the capture macro faces east across a pin channel to the histogram pair,
# which sits back to back with its pins facing out.
for {set lane 0} {$lane < 4} {incr lane} {
  set column_x [expr {$margin_x + [snap [expr {$lane * $column_width}] 0.054]}]
  set capture [macros_of u_capture$lane fakeram_256x64]
  set histogram [macros_of u_hist$lane fakeregfile_128x64]
  if {[llength $capture] != 1 || [llength $histogram] != 2} {
    error "lane $lane: found [llength $capture] capture and [llength $histogram] histogram macros"
  }
  place_sram [lindex $capture 0] $column_x $lower_row_y MY
  set pair_x [expr {$margin_x + [snap [expr {$column_x - $margin_x + $wide_width + $pin_channel}] 0.054]}]
  place_sram [lindex $histogram 0] $pair_x $lower_row_y R0
  place_sram [lindex $histogram 1] [expr {$pair_x + $narrow_width}] $lower_row_y MY
}

# UPPER ROW
# Flush with the north edge. The tables and the first store pair face east and the second pair
# and the common-mode pair face west, toward the transform and control logic in the middle.
set tables [macros_of u_fft fakeram7_256x32]
set store [macros_of u_fft fakeram_256x64]
set common_mode [macros_of u_hist4 fakeregfile_128x64]
if {[llength $tables] != 2 || [llength $store] != 4 || [llength $common_mode] != 2} {
  error "upper row: found [llength $tables] tables, [llength $store] store and [llength $common_mode] common-mode macros"
}
set x $margin_x
foreach inst [concat $tables [lrange $store 0 1]] {
  place_sram $inst $x $upper_row_y MY
  set x [expr {$margin_x + [snap [expr {$x - $margin_x + [macro_width $inst] + $channel}] 0.054]}]
}
set x [expr {$margin_x + $core_width}]
foreach inst [lreverse [concat [lrange $store 2 3] $common_mode]] {
  set x [expr {$margin_x + [snap_down [expr {$x - $margin_x - [macro_width $inst]}] 0.054]}]
  place_sram $inst $x $upper_row_y R0
  set x [expr {$x - $channel}]
}

# KEEP-OUTS
# Rows stop 2 um short of every macro. Gaps of 1 to 10 um between macros, or between a macro
# and the core edge, get soft blockages, so that the placer leaves them to buffers.
set macro_halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set narrow_gaps 0
foreach inst $macros {
  set box [$inst getBBox]
  set east_limit [$core xMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      set east_limit [expr {min($east_limit, [$other_box xMin])}]
    }
  }
  set gap [expr {$east_limit - [$box xMax]}]
  if {$gap > [um 1.0] && $gap < [um $channel]} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] $east_limit [$box yMax]]
    $blockage setSoft
    incr narrow_gaps
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set gap [expr {[$box xMin] - [$core xMin]}]
  if {$gap > [um 1.0] && $gap < [um $channel]} {
    [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]] setSoft
    incr narrow_gaps
  }
}
puts $record "soft blockages in narrow gaps: $narrow_gaps"

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# LANE FENCES
for {set lane 0} {$lane < 4} {incr lane} {
  set x_min [expr {$margin_x + $lane * $column_width + 1.0}]
  set region [odb::dbRegion_create $block lane${lane}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [um $x_min] [um $margin_y] [um [expr {$x_min + $fence_width}]] [um [expr {$margin_y + $fence_height}]]
  set group [odb::dbGroup_create $region lane${lane}_fence]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane$lane/*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts $record [format "lane %d fence: %d cells, %.1f um2" $lane $members $lane_area($lane)]
}

# PINS
place_io_pins

# POWER GRID
source flow/pdn.tcl

# M7 TRACK RESERVATION
# Every third M7 track from the die's west edge is kept free over the whole die for the routes
# between the quads and the management core. The blockages come after the grid, which would
# otherwise move its M7 straps away from them.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [um 0.064]
set m7_offset [um 0.016]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set track 0} {$m7_offset + $track * $m7_pitch < [um $die_width]} {incr track 3} {
  set center [expr {$m7_offset + $track * $m7_pitch}]
  odb::dbObstruction_create $block $m7 [expr {$center - $half_width}] 0 [expr {$center + $half_width}] [um $die_height]
  incr reserved
}
puts $record "reserved M7 tracks: $reserved"

close $record
check_stage
write_db $flow_build/2_floorplan.odb

source flow/common.tcl
source flow/backend.tcl

set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set sdc_file [expr {$mode eq "shift" ? [shift_constraints] : "constraints/cotopaxi_jm_func.sdc"}]
set tag ${output}_[join $flow_corners _]

proc pass_through {} {
  if {$::input eq $::output} return
  foreach suffix {odb spef} {
    file copy -force $::flow_build/$::input.$suffix $::flow_build/$::output.$suffix
  }
}

if {$::env(ECO_REPAIR) eq "0"} {
  puts "$mode ECO repairs are off (ECO_REPAIR=0): $input passes through"
  pass_through
  exit
}
load_stage $flow_build/$input.odb

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read with the routed database's extracted parasitics. Where setup, hold, slew or
# capacitance still fails, the failing paths are repaired, only new and changed cells are
# legalized, the wires of every net that touches them are removed, and the router completes
# those nets again. With no failure the database passes through unchanged. In shift mode one
# tester clock reaches every domain and the port delays count from its mean arrival over all
# of them, so some port and chain paths need hold buffers that no functional repair adds.
set block [ord::get_db_block]
set reports $flow_build/reports
set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

foreach corner $flow_corners {
  read_spef -corner $corner $flow_build/$input.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
# In the functional ECO scan_en is left free, as in the earlier repairs, so that the SI paths
# keep their hold.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
report_stage $reports ${tag}_pre

proc worst {min_max corner} {
  set worst inf
  foreach group [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained] {
    foreach slack [endpoint_slacks $group $min_max $corner] {
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
proc worst_hold {} {
  return [tcl::mathfunc::min {*}[lmap corner $::flow_corners {worst min $corner}]]
}
proc worst_setup {} {
  return [tcl::mathfunc::min {*}[lmap corner $::flow_corners {worst max $corner}]]
}
set setup_before [worst_setup]
set hold_before [worst_hold]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "before the $mode ECO at $flow_corners: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup_before $hold_before $slew_before $cap_before]

# CLOCK TARGETS BY THRESHOLD VOLTAGE, WITH NO NEW ROUTING
# The specification bounds each domain's insertion at SS to 350 ps and its skew to 80 ps,
# which scripts/clock_report.tcl checks without the constraints' OCV derate. The last
# functional session reads clk_core's rising-edge arrivals at SS in the same way and gives
# each clock buffer that drives registers arriving within 5 ps of either bound the SLVT cell
# of its size. The flavors share footprint and pins, so no wire changes. The swap is kept
# only if setup and hold then pass at both corners.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    utl::redirectStringBegin
    report_arrival -scene slow $pin
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> name early late]} {
        if {$name eq "clk_core" && [string is double -strict $late]} { lappend arrivals [list $pin $late] }
      }
    }
  }
  return $arrivals
}
proc underated {script} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set result [uplevel 1 $script]
  # The global derates of the constraints are set again as the SDC states them.
  set channel [open $::sdc_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate -(cell|net)_delay -(early|late) [0-9.]+$} [string trim $line]]} { eval $line }
  }
  close $channel
  return $result
}
set clock_swaps {}
if {$mode eq "func" && [info exists ::env(ECO_AFTER_SHIFT)] && $::env(ECO_AFTER_SHIFT) eq "1" && "slow" in $flow_corners} {
  set arrivals [underated clock_arrivals]
  if {![llength $arrivals]} { error "no clk_core arrival read at SS" }
  set values [lmap row $arrivals {lindex $row 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set bound [expr {min(350.0, $low + 80.0) - 5.0}]
  puts [format "clk_core at SS without derate: %.1f to %.1f ps, skew %.1f ps; leaves over %.1f ps take SLVT" \
    $low $high [expr {$high - $low}] $bound]
  foreach row $arrivals {
    lassign $row pin late
    if {$late <= $bound} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[dict exists $clock_swaps [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    set fast [[ord::get_db] findMaster ${stem}SL]
    if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth]} continue
    dict set clock_swaps [$inst getName] [$master getName]
    $inst swapMaster $fast
  }
  if {[dict size $clock_swaps]} {
    set values [lmap row [underated clock_arrivals] {lindex $row 1}]
    set low_after [tcl::mathfunc::min {*}$values]
    set high_after [tcl::mathfunc::max {*}$values]
    set setup_clock [worst_setup]
    set hold_clock [worst_hold]
    puts [format "$mode ECO: [dict size $clock_swaps] clock buffers to SLVT: clk_core %.1f to %.1f ps, skew %.1f ps; setup %.1f ps, hold %.1f ps" \
      $low_after $high_after [expr {$high_after - $low_after}] $setup_clock $hold_clock]
    if {$setup_clock >= 0 && $hold_clock >= 0 && $high_after - $low_after <= 80.0 && $high_after <= 350.0} {
      dict for {name master} $clock_swaps {
        puts "  $name: $master to [[[$block findInst $name] getMaster] getName]"
      }
      set setup_before $setup_clock
      set hold_before $hold_clock
    } else {
      dict for {name master} $clock_swaps {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
      set clock_swaps {}
      puts "$mode ECO: the clock buffer swap is undone"
    }
  }
}
if {[dict size $clock_swaps] && $setup_before >= 0 && $hold_before >= 0 && ![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} {
  write_db $flow_build/$output.odb
  if {$input ne $output} { file copy -force $flow_build/$input.spef $flow_build/$output.spef }
  report_stage $reports $tag
  puts [format "after the $mode ECO at $flow_corners: setup %.1f ps, hold %.1f ps, 0 slew and 0 capacitance violations" \
    $setup_before $hold_before]
  exit
}

if {$setup_before >= 0 && $hold_before >= 0 && !$slew_before && !$cap_before} {
  puts "no failing endpoint: the routed database is kept as it is"
  pass_through
  exit
}

# SLEW BY THRESHOLD VOLTAGE, WITH NO NEW ROUTING
# Routed wires run longer than their global routes, so a few nets pass the 320 ps slew limit
# by a few ps. Where setup and hold pass, the driver of each such net first takes the SLVT
# cell of its function and size. The flavors share footprint and pins, so every wire stays
# as it is and the parasitics do not change. The database is kept only if every check then
# passes; otherwise the drivers are restored and the repair below runs.
proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc slvt_swap {} {
  set swaps {}
  foreach name [limit_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return {} }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} continue
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set fast [[ord::get_db] findMaster ${stem}SL]
      if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} continue
      dict set swaps [$inst getName] [$master getName]
      $inst swapMaster $fast
    }
  }
  return $swaps
}
if {$mode eq "func" && $setup_before >= 0 && $hold_before >= 0} {
  set swaps [slvt_swap]
  set setup_swap [worst_setup]
  set hold_swap [worst_hold]
  set slew_swap [sta::max_slew_violation_count]
  set cap_swap [sta::max_capacitance_violation_count]
  puts [format "$mode ECO: [dict size $swaps] drivers to SLVT: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup_swap $hold_swap $slew_swap $cap_swap]
  if {[dict size $swaps] && $setup_swap >= 0 && $hold_swap >= 0 && !$slew_swap && !$cap_swap} {
    dict for {name master} $swaps {
      puts "  $name: $master to [[[$block findInst $name] getMaster] getName]"
    }
    write_db $flow_build/$output.odb
    file copy -force $flow_build/$input.spef $flow_build/$output.spef
    report_stage $reports $tag
    puts [format "after the $mode ECO at $flow_corners: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
      $setup_swap $hold_swap $slew_swap $cap_swap]
    exit
  }
  dict for {name master} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
}

# Cells as they stand before the repair: master, place and status.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Routed wires run longer than their global routes, so a few nets pass the 320 ps slew limit.
# The shift mode's 5 ns period leaves setup far from binding, so it repairs hold alone.
global_route -start_incremental
# After the shift ECO (ECO_AFTER_SHIFT=1) a functional session checks both corners again, since
# a shift session at one corner sees neither the functional port budgets nor the slow corner:
# on the closure build its fast session put a fourth hold buffer on snap_strobe, which then
# missed its 400 ps input budget by 53 ps at SS. That session keeps the shift hold buffers
# (no buffer removal) but may resize them within the hold-buffer cells.
set after_shift [expr {[info exists ::env(ECO_AFTER_SHIFT)] && $::env(ECO_AFTER_SHIFT) eq "1"}]
if {$mode eq "func"} {
  repair_design
  if {$after_shift} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  } else {
    repair_timing -setup -repair_tns 100 -skip_last_gasp
  }
}
# The shift mode's port delays count from the tester clock's mean arrival over all six trees,
# and clk_cfg and clk_core registers sit up to 80 ps after it at the fast corner. Plain buffers
# add about 12 ps each there, so the hold-buffer cells, which the flow otherwise leaves out
# with the other weak cells, are allowed for this repair.
if {$mode eq "shift"} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10

# Only new and resized cells move in legalization: the others are locked around it.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
join_lane_fences
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 2]
  }
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires, so that the router completes them.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set stripped [dict size $touched]
puts "$mode ECO: [llength $changed] new or resized cells, $stripped nets rerouted"
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt
global_connect

# DETAILED ROUTE
# The router can stop with DRT-1231 (a pin without an access point) on a cell far from any
# new or moved one: on the first layout on u_deskew/s3_code_step[0][3]/D, on release 1.2's
# layout on u_lane3/buffer_word[4][35]/D, 20 um from the nearest new cell, both in the second
# pass. Should it stop so, the nets of each cell that it names lose their wires too and the
# route runs again, up to three more times. On release 1.2's layout that retry routed the
# whole block again, as an earlier fallback that removed every wire had done, and both ended
# at 166 violations, most of them metal spacing on M1 and M2 between clock nets and VSS that
# the first route had already reported in its first pass. No retry has yet mended a route
# that stopped so; the threshold-voltage swap above keeps the slew repair off the router.
set_thread_count $threads
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${tag}_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$route_log\n$message"]
  if {![llength $pins] || $attempt >= 4} {
    error "the $mode ECO's detailed route stopped: $message"
  }
  global_route -start_incremental
  set stripped [dict create]
  foreach {match pin} $pins {
    # The router prints the pin with escaped brackets, as odb names it, and a slash before
    # the pin's own name.
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, and no cell $inst_name is in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set stripped [$net getName] 1
    }
  }
  global_route -end_incremental
  puts "DRT-1231 on [lmap {match pin} $pins {set pin}]: the wires of [dict size $stripped] nets at those cells are removed and the route runs again"
}
set violations [detailed_route_num_drvs]
write_db $flow_build/$output.odb
extract_and_annotate $flow_build/$output.spef $flow_corners
report_stage $reports $tag
puts [format "after the $mode ECO at $flow_corners: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [worst_setup] [worst_hold] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
if {$violations} {
  error "the $mode ECO's detailed route left $violations violations, see $reports/${tag}_drc.rpt"
}

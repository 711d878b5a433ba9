set flow_build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file constraints/cotopaxi_jm_func.sdc
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# LIBRARIES
# A session loads both corners unless FLOW_CORNERS names one. Shift-mode hold is repaired one
# corner a session, as sign-off times it: with both loaded, the tester clock's reference register
# is chosen over both corners and differs from sign-off's.
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach master $sram_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# DATABASE AND CONSTRAINTS
proc load_stage {odb_file} {
  read_db $odb_file
  source $::platform_dir/setRC.tcl
  # The platform leaves M8 and M9 without resistance, which stops grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
      error "constraints: $line"
    }
  }
}

# SHIFT CONSTRAINTS FOR THE FLOW
# The shift SDC holds scan_en at 1, and OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, so the flow left every register behind a clock gate untimed in shift mode and
# chose another tester reference register than sign-off, which times them. The flow reads a
# copy with scan_en left free.
proc shift_constraints {} {
  set source [open constraints/cotopaxi_jm_shift.sdc]
  set text [read $source]
  close $source
  if {![regsub -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text]} {
    error "constraints/cotopaxi_jm_shift.sdc no longer holds scan_en by case analysis"
  }
  set path $::flow_build/cotopaxi_jm_shift_flow.sdc
  set copy [open $path w]
  puts $copy "# Written by flow/common.tcl from constraints/cotopaxi_jm_shift.sdc with scan_en left free."
  puts -nonewline $copy $text
  close $copy
  return $path
}

# STAGE CHECKS
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean:\n$messages"
  }
  utl::teeStringBegin
  report_checks -unconstrained -path_delay max -format end -group_path_count 10
  set paths [utl::teeStringEnd]
  if {[regexp -line {\(unconstrained\)|unconstrained} $paths]} {
    error "unconstrained paths:\n$paths"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient]; its M4 supply stripes must run east-west"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 20} {
    error "expected 20 macros, found [llength $macros]"
  }
}

proc check_supply {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

proc check_stage {} {
  check_constraints
  check_macros
  check_supply
}

# PIN PLACEMENT
# Lane n's ports share its column on the south edge. Every other port is on the north edge, in
# the spans between the upper macro row.
proc place_io_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set column [expr {double([$core dx]) / $dbu / 4.0}]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set north {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(?:lane(\d)_|rclk(\d)$|rst_lane(\d)_n$)} $name -> a b c]} {
      lappend lane_pins([string cat $a $b $c]) $name
    } else {
      lappend north $name
    }
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set x_min [expr {$core_x + $lane * $column + 1.0}]
    set x_max [expr {$core_x + ($lane + 1) * $column - 1.0}]
    set_io_pin_constraint -pin_names $lane_pins($lane) -region [format "bottom:%.3f-%.3f" $x_min $x_max]
  }
  set_io_pin_constraint -pin_names $north -region top:*
  set excludes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] - $dbu} {
      lappend excludes -exclude [format "top:%.3f-%.3f" [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box xMax]) / $dbu + 1.0}]]
    }
  }
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks {*}$excludes
}

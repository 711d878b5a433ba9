set failures {}
proc fail {message} { lappend ::failures $message }
proc verdict {name summary} {
  foreach message [lrange $::failures 0 39] { puts "FAIL: $message" }
  if {[llength $::failures]} {
    puts "$name: FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "$name: PASS ($summary)"
  exit 0
}

set kind $::env(READ_BACK)
set clock_ports {clk_core clk_cfg rclk0 rclk1 rclk2 rclk3}

# LIBERTY VIEW AGAINST THE NETLIST
if {$kind eq "liberty"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design cotopaxi_jm_chip
  set cell [lindex [get_lib_cells */cotopaxi_jm] 0]
  if {$cell eq ""} {
    fail "no cell cotopaxi_jm in $::env(VIEW_LIB)"
    verdict read_back_liberty ""
  }

  # Ports: every netlist port is a pin of the same direction, and nothing else is.
  set lib_directions {}
  set lib_ports [$cell liberty_port_iterator]
  while {[$lib_ports has_next]} {
    set port [$lib_ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set lib_directions [$member name] [get_property $member direction]
      }
      $members finish
    } elseif {![$port is_pwr_gnd]} {
      dict set lib_directions [$port name] [get_property $port direction]
    }
  }
  $lib_ports finish
  set netlist_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set netlist_ports $name [get_property $port direction]
    if {![dict exists $lib_directions $name]} {
      fail "netlist port $name has no Liberty pin"
    } elseif {[dict get $lib_directions $name] ne [get_property $port direction]} {
      fail "$name is [dict get $lib_directions $name] in the Liberty view and [get_property $port direction] in the netlist"
    }
  }
  foreach name [dict keys $lib_directions] {
    if {![dict exists $netlist_ports $name]} { fail "Liberty pin $name is not a netlist port" }
  }

  # Arcs: each clock pin carries its insertion, each data pin its budget.
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend roles [[$arc_set to] name] [$arc_set role]
  }
  # Unread address bits, constant response bits and the test controls held by case analysis
  # have no path, so they have no arc.
  set no_arc {s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1] s_axi_bresp[0] s_axi_rresp[0]
              scan_en scan_mode}
  # Resets and scan_in are bounded by set_max_delay without a hold check.
  set no_hold {rst_core_n rst_cfg_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}
  set counts {}
  dict for {name direction} $netlist_ports {
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$name in $clock_ports} {
      set wanted {{min clock tree path} {max clock tree path}}
    } elseif {$name in $no_arc} {
      set wanted {}
    } elseif {$direction eq "output"} {
      set wanted {{Reg Clk to Q}}
    } elseif {$name in $no_hold || [string match {scan_in*} $name]} {
      set wanted {setup}
    } else {
      set wanted {setup hold}
    }
    if {[lsort -unique $found] ne [lsort $wanted]} {
      fail "$name has the arcs {[lsort -unique $found]}, expected {[lsort $wanted]}"
    }
    foreach role [lsort -unique $found] { dict incr counts $role }
  }
  puts "[dict size $netlist_ports] ports; arcs by kind: $counts"

  # The slow and fast views rest on the typical-only SRAM views and must say so.
  set channel [open $::env(VIEW_LIB)]
  set text [read $channel 4096]
  close $channel
  if {![regexp {comment\s*:\s*"([^"]*)"} $text -> comment]} {
    fail "no library comment in $::env(VIEW_LIB)"
  } elseif {![regexp {nom_voltage\s*:\s*0\.70*;} $text] && ![string match "ESTIMATE*" $comment]} {
    fail "the library comment does not mark the view an estimate: $comment"
  }
  puts "comment: $comment"
  verdict read_back_liberty "[dict size $netlist_ports] netlist ports, every arc in place"
}

# CONSTRAINTS AGAINST THE NETLIST
# The hand-off copy must stand alone: read from a plain OpenSTA session with the cell views of
# every corner, the netlist and the SPEF, it must name nothing that is missing.
if {$kind eq "sdc"} {
  set sdc $::env(VIEW_SDC)
  set channel [open $sdc]
  set text [regsub -all -line {^\s*#.*$} [read $channel] ""]
  close $channel
  foreach word {source /opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[regexp "(^|\\W)[string map {/ \\/} $word](\\W|$)" $text]} { fail "$sdc still uses $word" }
  }
  if {[llength $::failures]} {
    verdict read_back_sdc ""
  }

  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    foreach vt $::env(FLOW_VT) {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    foreach master {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
    }
  }
  read_verilog $::env(VIEW_NETLIST)
  link_design cotopaxi_jm
  foreach corner $corners {
    read_spef -corner $corner $::env(VIEW_SPEF)
  }
  puts "reading $sdc"
  read_sdc $sdc

  # Ports and pins that check_setup lists must be ones that the constraints bound in another
  # way. In func mode the resets and scan ports carry set_max_delay bounds instead of port
  # delays, and so do the chain heads' SI pins behind scan_in.
  proc check_setup_findings {allowed {heads_only 0}} {
    sta::redirect_string_begin
    check_setup -verbose
    set report [sta::redirect_string_end]
    puts -nonewline $report
    set finding ""
    set listed {}
    foreach line [split $report "\n"] {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.$} $line -> finding]} {
        if {![dict exists $allowed $finding]} { fail "check_setup: $line" }
        continue
      }
      if {![regexp {^\s+(\S+)$} $line -> name] || ![dict exists $allowed $finding]} {
        fail "check_setup: unparsed line: $line"
        continue
      }
      set match 0
      foreach pattern [dict get $allowed $finding] {
        if {[string match $pattern $name]} { set match 1 }
      }
      if {$match && $heads_only && [string match */SI $name]} {
        set heads [lsearch -all -inline -glob [lmap start [get_fanin -to [get_pins $name] -startpoints_only -flat] {get_full_name $start}] scan_in*]
        set match [llength $heads]
      }
      if {!$match} { fail "check_setup: $finding: $name" }
      dict incr listed $finding
    }
    return $listed
  }

  if {[llength [get_clocks -quiet scan_clk]]} {
    # OpenSTA stops scan_clk at the clock gates while case analysis holds their test enable at
    # 1, so every register and macro behind a gate is unclocked and its pins unconstrained.
    # With scan_en free, only scan_en itself and the SE pins that it drives may be left.
    set listed [check_setup_findings {{unconstrained endpoints} {*}}]
    puts "check_setup findings with scan_en at 1: $listed"
    unset_case_analysis [get_ports scan_en]
    set free [check_setup_findings {{input port missing set_input_delay} {scan_en}
                                    {input ports missing set_input_delay} {scan_en}
                                    {unconstrained endpoints} {*/SE}}]
    puts "check_setup findings with scan_en free: $free"
    set_case_analysis 1 [get_ports scan_en]
  } else {
    set listed [check_setup_findings {{input ports missing set_input_delay} {rst_*_n scan_in*}
                                      {output ports missing set_output_delay} {scan_out*}
                                      {unconstrained endpoints} {*/SI scan_out*}} 1]
    puts "check_setup findings: $listed"
  }
  foreach corner $corners {
    foreach check {max min} {
      set slack [sta::worst_slack -$check -corner $corner]
      puts [format "worst slack %-7s %-4s %8.1f ps" $corner [dict get {max setup min hold} $check] $slack]
    }
  }

  # Paths between clk_core and clk_cfg: the chip's skew between the two pins must fit their slack.
  if {[llength [get_clocks -quiet {clk_core clk_cfg}]] == 2} {
    foreach corner $corners {
      foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
        foreach check {max min} {
          set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -scenes $corner]
          if {![llength $ends]} {
            fail "no $check path from $from to $to at $corner"
            continue
          }
          puts [format "between clocks %-8s to %-8s %-7s %-5s slack %8.1f ps" $from $to $corner \
            [dict get {max setup min hold} $check] [get_property [lindex $ends 0] slack]]
        }
      }
    }
  }
  verdict read_back_sdc "[llength [get_clocks *]] clocks, [llength [all_inputs]] inputs"
}

puts "FAIL: READ_BACK must be liberty or sdc, not $kind"
exit 1

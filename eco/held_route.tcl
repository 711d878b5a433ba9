# HELD-WIRE ROUTE OF AN ECO
# The detailed router has no mode that routes some nets and leaves the others alone: on the
# routed block it walks every region in each pass (24 minutes a pass on the first ECO run) and
# may move wires that the change never touched. Here the nets to route are routed in a scratch
# session read from DEF, in which every other routed net is a special net whose wires are
# fixed metal: its routed shapes as rectangles and via placements (eco/held_route.py hold).
# The router then sees all the metal of the block but routes the listed nets alone, on the
# guides of this session's global route. Their routing is read back from the scratch DEF and
# built into this database with odb's wire encoder (eco/held_route.py splice). A net that the
# scratch route leaves in a violation with fixed metal is routed again in a further round with
# the nets that its violations name (and, from the third round, the nets beside them). The
# router's checker then reads the database around the routed nets, and mending rounds route the
# nets of the corner spacings and shorts that it finds. What the rounds leave is mended by the
# router on the whole block.
#
# held_route nets dir threads: routes the named nets, whose wires are already removed and whose
# global routes are current, and returns the violations that the scratch route left.

# The router stops after eight passes (-droute_end_iter 7 runs passes 0 to 7). With held metal
# a violation that it cannot mend stays through the later passes: nine on M2 from the 7th pass
# on in the first trial, and 66 in the 7th and 8th passes of the first change stage. The 9th
# pass works on stubborn tiles and took over nine minutes on this block, against two to four
# for each of the first eight, and it left 49 of those 66. The nets that the remaining
# violations name are routed again in a further round instead.
set held_route_end_iter 7

proc held_route_lefs {} {
  set platform $::platform_dir
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::sram_masters {
    lappend lefs $platform/lef/$master.lef
  }
  return $lefs
}

proc held_route_write_technology {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set out [open $path w]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $out "layer [$layer getName] [$layer getWidth]"
    }
  }
  foreach via [$tech getVias] {
    puts $out "techvia [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  foreach via [$block getVias] {
    puts $out "blockvia [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        puts $out "macro [$master getName]"
      }
    }
  }
  foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        puts $out "rule [$rule getName] [$layer getName] [$layer_rule getWidth]"
      }
    }
  }
  close $out
}

proc held_route_round {names dir round threads} {
  set block [ord::get_db_block]
  set tag $dir/round$round
  set out [open $tag.nets w]
  puts $out [join $names "\n"]
  close $out
  held_route_write_technology $tag.technology
  write_def $tag.def
  write_guides $tag.guides
  exec python3 eco/held_route.py hold --def-in $tag.def --def-out $tag.held.def --guides-in $tag.guides \
    --guides-out $tag.held.guides --route $tag.nets --technology $tag.technology >@ stdout 2>@ stderr
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  set ::env(HELD_TAG) $tag
  set ::env(HELD_LEFS) [held_route_lefs]
  set ::env(HELD_LAYERS) [join [lrange $layers 0 1] -]
  set ::env(HELD_CLOCK_LAYERS) [join [lrange $layers 2 3] -]
  set ::env(HELD_THREADS) $threads
  set ::env(HELD_END_ITER) $::held_route_end_iter
  set failed [catch {exec openroad -no_splash -exit -threads $threads eco/held_route_session.tcl >& $tag.log} message]
  array unset ::env HELD_*
  if {$failed || ![file exists $tag.routed.def]} {
    error "the held-wire route's session stopped, see $tag.log: $message"
  }
  set count_file [open $tag.violations]
  set violations [string trim [read $count_file]]
  close $count_file
  exec python3 eco/held_route.py splice --def-in $tag.routed.def --route $tag.nets --technology $tag.routed.technology --guides $tag.held.guides \
    --tcl $tag.wires.tcl >@ stdout 2>@ stderr
  source $tag.wires.tcl
  return $violations
}

# Wire encoding, called from the spliced Tcl.
proc held_wire_begin {name rule} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held-wire splice: net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "held-wire splice: net $name still has its wires"
  }
  set ::held_encoder [odb::dbWireEncoder]
  $::held_encoder begin [odb::dbWire_create $net]
  set ::held_rule "NULL"
  if {$rule ne ""} {
    set ::held_rule [$block findNonDefaultRule $rule]
    if {$::held_rule eq "NULL"} {
      error "held-wire splice: rule $rule of net $name is not in the database"
    }
  }
}
proc held_wire_path {layer_name taper} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$::held_rule ne "NULL" && !$taper} {
    set layer_rule [$::held_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "held-wire splice: rule [$::held_rule getName] has no width on $layer_name"
    }
    $::held_encoder newPath $layer ROUTED $layer_rule
  } else {
    $::held_encoder newPath $layer ROUTED
  }
}
proc held_wire_point {x y args} {
  $::held_encoder addPoint $x $y {*}$args
}
proc held_wire_via {kind name} {
  if {$kind eq "techvia"} {
    set via [[[ord::get_db] getTech] findVia $name]
  } else {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "held-wire splice: via $name is not in the database"
  }
  if {$kind eq "techvia"} {
    $::held_encoder addTechVia $via
  } else {
    $::held_encoder addVia $via
  }
}
proc held_wire_rect {x1 y1 x2 y2} {
  $::held_encoder addRect $x1 $y1 $x2 $y2
}
proc held_wire_end {} {
  $::held_encoder end
}

# Pin and obstruction shapes on M1 and M2 of the named cells, in the block's coordinates, one a
# line (x1 y1 x2 y2 layer). The location is the lower left corner of the placed cell.
proc held_route_write_cell_shapes {names path} {
  set block [ord::get_db_block]
  set out [open $path w]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "held-wire route: cell $name is not in the database"
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 M2}} continue
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 { set box [list $x1 $y1 $x2 $y2] }
        MX { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
        MY { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
        R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
        default { error "held-wire route: cell $name has orientation $orient" }
      }
      lassign $box x1 y1 x2 y2
      puts $out "[expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] [$layer getName]"
    }
  }
  close $out
}

# Signal and clock nets with two pins or more and no wires: the nets that a session unrouted.
proc held_route_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The nets of the corner-spacing violations and shorts that the router's checker finds on the
# tiles of the routed nets, where one of the nets is one that a round of this route routed.
# The checker's other kinds (end of line, spacing, width) are left out: it reports them in
# about the same numbers on release 1.1's signed-off database, whose routing sign-off passes.
proc held_route_checked_nets {dir tag threads} {
  set block [ord::get_db_block]
  set routed [dict create]
  set nets_files [glob -nocomplain $dir/round*.nets]
  foreach file $nets_files {
    set in [open $file]
    foreach name [split [string trim [read $in]] "\n"] { dict set routed $name 1 }
    close $in
  }
  set out [open $dir/$tag.routed w]
  puts $out [join [dict keys $routed] "\n"]
  close $out
  set die [$block getDieArea]
  exec python3 eco/held_route.py tiles --route $dir/$tag.routed --guides {*}[glob $dir/round*.held.guides] \
    --die [$die xMin] [$die yMin] [$die xMax] [$die yMax] --size 67000 --out $dir/$tag.tiles >@ stdout 2>@ stderr
  set_thread_count $threads
  set in [open $dir/$tag.tiles]
  set text ""
  set index 0
  foreach line [split [string trim [read $in]] "\n"] {
    drt::check_drc -output_file $dir/$tag.tile$index.rpt -box $line
    set report [open $dir/$tag.tile$index.rpt]
    append text [read $report]
    close $report
    incr index
  }
  close $in
  set named [dict create]
  set kinds [dict create]
  foreach violation [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end] {
    set kind [string trim [lindex [split $violation "\n"] 0]]
    dict incr kinds $kind
    if {$kind ni {"Corner Spacing" "Short"}} continue
    set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $violation] {set name}]
    set touches 0
    foreach name $nets {
      if {[dict exists $routed $name]} { set touches 1 }
    }
    if {!$touches} continue
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set named $name 1 }
    }
  }
  puts "held-wire route, $tag: the router's checker found $kinds on $index tiles; [dict size $named] nets to route again"
  return [dict keys $named]
}

# Signal and clock nets that the violations of a round's report name.
proc held_route_violation_nets {report} {
  set block [ord::get_db_block]
  set in [open $report]
  set text [read $in]
  close $in
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "held-wire route: $report names net $name, which is not in the database"
    }
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# A cell that the stage added, resized or moved may now lie under the wires of a net that it
# did not touch. The router sees held metal only as an obstacle to the nets that it routes, so
# it never reports such a wire over a pin: on the first run with held wires, sign-off's LVS
# found two shorts of that kind. Nets with metal within 36 nm of an M1 or M2 shape of those
# cells (the M1 end-of-line spacing) are routed too.
proc held_route {names dir threads {cells {}}} {
  if {![llength $names]} {
    error "held-wire route: no net to route"
  }
  file mkdir $dir
  set block [ord::get_db_block]
  if {[llength $cells]} {
    held_route_write_cell_shapes $cells $dir/cells.boxes
    write_def $dir/cells.def
    held_route_write_technology $dir/cells.technology
    exec python3 eco/held_route.py near --def-in $dir/cells.def --cells $dir/cells.boxes \
      --technology $dir/cells.technology --distance 36 --out $dir/cells.near >@ stdout 2>@ stderr
    set in [open $dir/cells.near]
    set under {}
    foreach name [split [string trim [read $in]] "\n"] {
      if {$name ne "" && [lsearch -exact $names $name] < 0} { lappend under $name }
    }
    close $in
    if {[llength $under]} {
      global_route -start_incremental
      foreach name $under {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      }
      global_route -end_incremental
      lappend names {*}$under
    }
    puts "held-wire route: [llength $under] nets with metal at the changed cells are routed too"
  }
  set violations [held_route_round $names $dir 1 $threads]
  puts "held-wire route, round 1: [llength $names] nets, $violations violations"
  # A violation with held metal that the router cannot move: the nets that the violations name,
  # held or routed, lose their wires and are routed again. From the third round on the nets
  # with metal within 0.5 um of a violation, on its layer or the next, go with them, since on
  # the first change stage two violations only moved to the next wire in the third round.
  for {set round 2} {$violations > 0 && $round <= 4} {incr round} {
    set report $dir/round[expr {$round - 1}].drc.rpt
    set named [held_route_violation_nets $report]
    if {$round >= 3} {
      write_def $dir/round$round.near.def
      held_route_write_technology $dir/round$round.near.technology
      exec python3 eco/held_route.py near --def-in $dir/round$round.near.def --report $report \
        --technology $dir/round$round.near.technology --distance 500 --out $dir/round$round.near >@ stdout 2>@ stderr
      set in [open $dir/round$round.near]
      foreach name [split [string trim [read $in]] "\n"] {
        if {$name ne "" && [lsearch -exact $named $name] < 0} { lappend named $name }
      }
      close $in
    }
    if {![llength $named]} break
    global_route -start_incremental
    foreach name $named {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set violations [held_route_round $named $dir $round $threads]
    puts "held-wire route, round $round: [llength $named] nets named by the violations, $violations violations"
  }
  # The scratch router checks its nets against held metal, but not by every rule: on the second
  # run with held wires, sign-off's routing check found 252 corner-spacing violations, each
  # with a net that a round had routed, which no round reported. The router's own checker then
  # reads the database on each 67 um tile that a routed net's guide touches (the whole die at
  # once took over 36 GB), and the nets of each corner spacing or short that names a routed
  # net are routed again in a mending round, three at most. What the checker still finds after
  # them counts as violations.
  for {set mend 1} {$violations == 0} {incr mend} {
    set named [held_route_checked_nets $dir mend$mend $threads]
    if {![llength $named]} break
    if {$mend > 3} {
      set violations [llength $named]
      break
    }
    global_route -start_incremental
    foreach name $named {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set violations [held_route_round $named $dir mend$mend $threads]
    puts "held-wire route, mending round $mend: [llength $named] nets, $violations violations"
  }
  # Violations that four rounds leave are mended by the router on the whole block, as the ECO
  # sessions of release 1.1 route: every wire stays, but the router may move any of them.
  if {$violations > 0} {
    puts "held-wire route: $violations violations after four rounds, the whole block is routed again"
    set stock [expr {[llength [info commands held_route_stock_detailed_route]] ? "held_route_stock_detailed_route" : "detailed_route"}]
    set count [expr {[llength [info commands held_route_stock_num_drvs]] ? "held_route_stock_num_drvs" : "detailed_route_num_drvs"}]
    set_thread_count $threads
    $stock -output_drc $dir/block.drc.rpt -droute_end_iter 64 -verbose 1
    set violations [$count]
    puts "held-wire route: the route of the whole block left $violations violations"
  }
  return $violations
}

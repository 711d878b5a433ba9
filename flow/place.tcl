source flow/common.tcl
load_stage $flow_build/2_scan.odb

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4_*}]

# New buffers join no fence. Each one whose nets reach only one lane's fence and ports is
# added to that fence before legalization, so that it is not pushed out of its lane.
proc adopt_into_fences {earlier} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[dict exists $earlier [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set lanes {}
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set group [[$other getInst] getGroup]
        if {$group eq "NULL"} { incr outside } else { lappend lanes [$group getName] }
      }
      foreach bterm [$net getBTerms] {
        if {[regexp {^(?:lane(\d)_|rst_lane(\d)_n$)} [$bterm getName] -> a b]} {
          lappend lanes lane[string cat $a $b]_fence
        } else {
          incr outside
        }
      }
    }
    set lanes [lsort -unique $lanes]
    if {[llength $lanes] == 1 && !$outside} {
      [$block findGroup [lindex $lanes 0]] addInst $inst
      incr adopted
    }
  }
  puts "buffers added to lane fences: $adopted"
}

# GLOBAL PLACEMENT
# A first pass without pins places the logic, the pins then follow it within their edges.
set placement_density 0.65
global_placement -skip_io -density $placement_density
place_io_pins
# One timing-driven net reweight, at 30% overflow, with the resizer's trial buffers discarded.
# The default schedule keeps them and was still rebuffering after ten minutes of its first pass.
global_placement -timing_driven -routability_driven -density $placement_density \
  -timing_driven_net_reweight_overflow 30 -keep_resize_below_overflow 0

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
set earlier [dict create]
foreach inst [$block getInsts] {
  dict set earlier [$inst getName] 1
}
buffer_ports -inputs -outputs
repair_design
global_connect
adopt_into_fences $earlier

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

check_stage
write_db $flow_build/3_place.odb

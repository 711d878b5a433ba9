# Saves a picture of a database:
#   DATABASE=F.odb PICTURE=F.png WIDTH=1000 [WIRES=1] xvfb-run -a openroad -gui -no_settings scripts/layout_png.tcl
# With WIRES=1 the signal and clock wires are drawn too; supply nets and fill stay hidden.
# HIGHLIGHT=F names a file of cell names, one a line, which are drawn highlighted, and AREA
# (x1 y1 x2 y2 in um) draws a part of the die.
read_db $::env(DATABASE)
if {![info exists ::env(WIRES)] || !$::env(WIRES)} {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

if {[info exists ::env(HIGHLIGHT)]} {
  set names [open $::env(HIGHLIGHT)]
  set count 0
  foreach name [split [string trim [read $names]] "\n"] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "layout_png: cell $name is not in $::env(DATABASE)"
    }
    gui::highlight_inst $name 0
    incr count
  }
  close $names
  puts "layout_png: $count cells highlighted"
}
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -width $::env(WIDTH) -area $area $::env(PICTURE)
exit

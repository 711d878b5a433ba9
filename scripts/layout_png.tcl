# Saves a picture of a database:
#   DATABASE=F.odb PICTURE=F.png WIDTH=1000 [WIRES=1] xvfb-run -a openroad -gui -no_settings scripts/layout_png.tcl
# With WIRES=1 the signal and clock wires are drawn too; supply nets and fill stay hidden.
read_db $::env(DATABASE)
if {![info exists ::env(WIRES)] || !$::env(WIRES)} {
  gui::set_display_controls "Layers/*" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(WIDTH) -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] $::env(PICTURE)
exit

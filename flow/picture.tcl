# Layout picture

# Read the views and the placed design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the spare cells, if asked
# The wires are hidden in that picture, so that the islands show among the cells.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  puts "picture: highlighting [select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0] cells"
}

# Draw the whole die
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -area $area -width 1600 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(PICTURE)"

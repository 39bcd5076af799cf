# Layout pictures of the top level

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the whole die
# The offscreen viewer has no window size of its own, so every image is
# given its area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Draw the supply straps over everything
save_image -area $area -width 1400 $::env(GRID_PICTURE)

# Draw cells, macros, regions and pins without the straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1400 $::env(PICTURE)

# Draw the congestion that the placement predicts
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width 1400 $::env(CONGESTION)

foreach image [list $::env(GRID_PICTURE) $::env(PICTURE) $::env(CONGESTION)] {
  if {![file exists $image]} {
    puts "picture: no image written to $image"
    exit 1
  }
  puts "picture: wrote $image"
}

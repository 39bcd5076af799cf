# Layout picture

# Read the views and the placed design
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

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

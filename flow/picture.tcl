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

# Highlight the cells and wires of a metal-only change, if asked
# Other wires are hidden, and the picture shows only the window around the
# change, grown by PICTURE_MARGIN.
set window {}
if {[info exists ::env(PICTURE_CHANGE_CELLS)] && $::env(PICTURE_CHANGE_CELLS) ne ""} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  set cells [select -type Inst -name $::env(PICTURE_CHANGE_CELLS) -highlight 0]
  set nets [select -type Net -name $::env(PICTURE_CHANGE_NETS) -highlight 1]
  puts "picture: highlighting $cells cells and $nets nets of the change"
  if {$cells == 0 || $nets == 0} {
    puts "picture: the change's cells or nets are not in the layout"
    exit 1
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set box {}
  foreach inst [$block getInsts] {
    if {[string match $::env(PICTURE_CHANGE_CELLS) [$inst getName]]} {
      set bbox [$inst getBBox]
      lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  foreach net [$block getNets] {
    if {[string match $::env(PICTURE_CHANGE_NETS) [$net getName]]} {
      foreach iterm [$net getITerms] {
        set bbox [[$iterm getInst] getBBox]
        lappend box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      }
    }
  }
  set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
  set window [list [expr {([tcl::mathfunc::min {*}[lmap b $box {lindex $b 0}]] - $margin) / $dbu}] \
    [expr {([tcl::mathfunc::min {*}[lmap b $box {lindex $b 1}]] - $margin) / $dbu}] \
    [expr {([tcl::mathfunc::max {*}[lmap b $box {lindex $b 2}]] + $margin) / $dbu}] \
    [expr {([tcl::mathfunc::max {*}[lmap b $box {lindex $b 3}]] + $margin) / $dbu}]]
}

# Draw the whole die, or the change's window
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {$window ne ""} {
  set area $window
}
save_image -area $area -width 1600 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts "picture: no image written"
  exit 1
}
puts "picture: wrote $::env(PICTURE)"

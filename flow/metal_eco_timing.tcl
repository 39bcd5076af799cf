# Timing through the spares that a metal-only change used

# Read one corner's libraries and the changed level
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
read_db $::env(TIMING_ODB)

# Read the sign-off constraints in the mode asked for, with the port
# budgets taken from the built clock tree
set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
set ::clock_tree_built 1
source $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]

# Find the spares that drive a net
set block [ord::get_db_block]
set outputs {}
foreach inst [$block getInsts] {
  if {![string match $::env(TIMING_SPARE_PREFIX)* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && ![string match *_tie* [[$iterm getNet] getName]]} {
      lappend outputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $outputs] == 0} {
  utl::error FLW 986 "No spare cell drives a net, so there is no path to report."
}

# Report the worst path from every start to every end through each used output
set check $::env(TIMING_CHECK)
set worst ""
set paths 0
foreach pin [lsort $outputs] {
  set found [find_timing_paths -through [get_pins $pin] -path_delay $check \
    -group_path_count 1000 -endpoint_path_count 100 -unique_paths_to_endpoint]
  if {[llength $found] == 0} {
    utl::error FLW 987 "No timed path runs through $pin."
  }
  set pairs [dict create]
  foreach path $found {
    set pair [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $pairs $pair] || $slack < [dict get $pairs $pair]} {
      dict set pairs $pair $slack
    }
  }
  dict for {pair slack} $pairs {
    puts [format "metal-eco timing: %s %s through %s from %s to %s slack %.3f" \
      $::env(TIMING_CORNER) $check $pin {*}$pair $slack]
    incr paths
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  report_checks -through [get_pins $pin] -path_delay $check -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3
}
puts [format "metal-eco timing: %s %s worst slack %.3f over %d paths through %d spare outputs" \
  $::env(TIMING_CORNER) $check $worst $paths [llength $outputs]]
if {$worst < 0} {
  utl::error FLW 988 "A path through the changed spares misses [expr {$check eq "max" ? "setup" : "hold"}]."
}

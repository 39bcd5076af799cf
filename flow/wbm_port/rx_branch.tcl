# Receive input branch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the register behind each MAC input, through its port buffers
set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match mac_rx_* [$bterm getName]]} {
    lappend inputs $bterm
  }
}
set registers {}
foreach bterm $inputs {
  set net [$bterm getNet]
  set found NULL
  for {set depth 0} {$depth < 8 && $found eq "NULL" && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
        set found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  if {$found eq "NULL"} {
    utl::error FLW 961 "No input register found behind [$bterm getName]."
  }
  lappend registers $found
}
utl::info FLW 962 "Found [llength $registers] receive input registers."

# Move each register to the west edge, level with its pin, with its tie cells
# The placer had spread them over the first millimetre towards their loads.
set core [$block getCoreArea]
set edge_x [expr {[$core xMin] + int(4.0 * $dbu)}]
foreach bterm $inputs inst $registers {
  set pin_box [$bterm getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $inst setLocation $edge_x $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$net getITerms]] == 2} {
        $tie setLocation $edge_x $y
      }
    }
  }
}
detailed_placement

# Find the registers' centre
set sum_x 0.0
set sum_y 0.0
foreach inst $registers {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {int($sum_x / [llength $registers])}]
set centre_y [expr {int($sum_y / [llength $registers])}]

# Tap the rx_clk tree right behind its root buffer beside the pin
# The registers then clock well ahead of the tree's mean arrival, so the MAC
# inputs need little hold delay and the abstract's hold arcs stay near zero.
# They stand about 0.85 ns ahead at the slow corner, so the sign-off
# configuration lists them as offset registers.
set tap_net [[$block findBTerm rx_clk] getNet]
set loads {}
foreach iterm [$tap_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [$iterm getInst]
  }
}
if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
  set tap_net [[[lindex $loads 0] findITerm X] getNet]
}
utl::info FLW 965 "The receive input branch taps [$tap_net getName]."

# Place the branch driver at the registers' centre
set lib_buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set lib_buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set driver [odb::dbInst_create $block $lib_buf8 rx_input_clock_root]
$driver setLocation $centre_x $centre_y
$driver setPlacementStatus PLACED
[$driver findITerm A] connect $tap_net
set branch_net [odb::dbNet_create $block rx_input_clock]
$branch_net setSigType CLOCK
[$driver findITerm X] connect $branch_net
set branch_cells [list [$driver getName]]

# Give each group of up to eight registers a leaf buffer, in order of height
# The kit's fanout limit of 8 holds on clock nets too.
set ranked {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  lappend ranked [list $y $x $inst]
}
set ranked [lsort -integer -index 0 $ranked]
set groups [expr {([llength $ranked] + 7) / 8}]
set size [expr {([llength $ranked] + $groups - 1) / $groups}]
set old_nets {}
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $ranked [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 0]}]
  }
  set leaf [odb::dbInst_create $block $lib_buf4 rx_input_clock_leaf_$group]
  $leaf setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
  $leaf setPlacementStatus PLACED
  [$leaf findITerm A] connect $branch_net
  set leaf_net [odb::dbNet_create $block rx_input_clock_$group]
  $leaf_net setSigType CLOCK
  [$leaf findITerm X] connect $leaf_net
  lappend branch_cells [$leaf getName]
  foreach member $members {
    set clock_pin [[lindex $member 2] findITerm CLK]
    set old [$clock_pin getNet]
    if {$old ne "NULL" && [lsearch -exact $old_nets $old] < 0} {
      lappend old_nets $old
    }
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
}

# Remove tree buffers that the move left without loads
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set source NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName]]} {
    continue
  }
  set upstream [[$source findITerm A] getNet]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend old_nets $upstream
  }
}

# Keep the branch out of later sizing and tree repair
set_dont_touch [get_cells $branch_cells]
utl::info FLW 963 "Built the receive input branch: [llength $branch_cells] buffers for [llength $registers] registers, $removed tree buffers removed."

# Test-control feeds to the partitions

# Each partition's scan_en and test_mode come on a buffer chain of their own,
# straight up the spine from the south test pins. One tree for the whole die
# reached the northmost partition through up to 22 buffers, past its budget in
# the flows' mode. The chains are laid after global placement, legalized with
# the rest, and kept from repair, which would merge them into one tree again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed_master [[ord::get_db] findMaster $::env(TEST_FEED_CELL)]
set feed_pitch [expr {int($::env(TEST_FEED_PITCH) * $dbu)}]
set feed_offset [expr {int($::env(TEST_FEED_OFFSET) * $dbu)}]

proc feed_pin_centre { box } {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set feed_cells {}
set feed_nets {}
foreach control $::env(TEST_FEED_PORTS) {
  set bterm [$block findBTerm $control]
  set port_net [$bterm getNet]
  lassign [feed_pin_centre [$bterm getBBox]] port_x port_y
  foreach slot $::env(TEST_FEED_SLOTS) {
    set pin [[$block findInst $slot] findITerm $control]
    lassign [feed_pin_centre [$pin getBBox]] pin_x pin_y

    # Space the stages evenly from the test pin to the partition pin
    set dx [expr {$pin_x - $port_x}]
    set dy [expr {$pin_y - $port_y}]
    set stages [expr {max(2, int(ceil((abs($dx) + abs($dy)) / double($feed_pitch))) + 1)}]
    set previous $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / ($stages - 1)}]
      set name "test_feed_${control}_${slot}_$stage"
      set inst [odb::dbInst_create $block $feed_master $name]
      $inst setLocation [expr {int($port_x + $fraction * $dx) + $feed_offset}] [expr {int($port_y + $fraction * $dy)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $previous
      set net [odb::dbNet_create $block "${name}_out"]
      [$inst findITerm X] connect $net
      lappend feed_cells $inst
      lappend feed_nets $net
      set previous $net
    }

    # Move the partition pin onto its chain
    $pin disconnect
    $pin connect $previous
    utl::info FLW 878 "Test-control feed: $slot/$control on $stages stages."
  }
}

# Feed the top's own loads of each control the same way
# Each control's port buffer drives a few gates at the top, test_mode the
# reset bypasses of the core and ring resets, which lie up to 2.4 mm north
# of the test pins. Repair strung about 20 small buffers on that way, and
# the recovery of the reset trees behind them in the flows' mode fell to
# 11 ps, so each such gate gets a chain too and the port buffer goes.
foreach control $::env(TEST_FEED_PORTS) {
  set bterm [$block findBTerm $control]
  set port_net [$bterm getNet]
  lassign [feed_pin_centre [$bterm getBBox]] port_x port_y
  set port_buffers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^input[0-9]+$} [$inst getName]]} {
      lappend port_buffers $inst
    }
  }

  # Gather the gates behind the port buffer and any buffers after it
  set loads {}
  set buffers {}
  set todo $port_buffers
  while {[llength $todo]} {
    set buffer [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend buffers $buffer
    foreach pin [[[$buffer findITerm X] getNet] getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match test_feed_* [$inst getName]]} {
        lappend todo $inst
      } else {
        lappend loads $pin
      }
    }
  }
  foreach buffer $buffers {
    set buffer_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  set index 0
  foreach pin $loads {
    lassign [feed_pin_centre [$pin getBBox]] pin_x pin_y
    set dx [expr {$pin_x - $port_x}]
    set dy [expr {$pin_y - $port_y}]
    set stages [expr {max(2, int(ceil((abs($dx) + abs($dy)) / double($feed_pitch))) + 1)}]
    set previous $port_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set fraction [expr {double($stage) / ($stages - 1)}]
      set name "test_feed_${control}_top${index}_$stage"
      set inst [odb::dbInst_create $block $feed_master $name]
      $inst setLocation [expr {int($port_x + $fraction * $dx) + $feed_offset}] [expr {int($port_y + $fraction * $dy)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $previous
      set net [odb::dbNet_create $block "${name}_out"]
      [$inst findITerm X] connect $net
      lappend feed_cells $inst
      lappend feed_nets $net
      set previous $net
    }
    set load [$pin getInst]
    $pin disconnect
    $pin connect $previous
    utl::info FLW 878 "Test-control feed: [$load getName]/[[$pin getMTerm] getName] at the top on $stages stages."
    incr index
  }
}

# Keep repair off the chains once they are whole
foreach inst $feed_cells {
  $inst setDoNotTouch 1
}
foreach net $feed_nets {
  $net setDoNotTouch 1
}

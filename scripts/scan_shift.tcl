# Scan domains and testbench hookup

# Read the level's netlist
foreach lib $::env(SCAN_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)
puts "scan-shift: linked $::env(SCAN_TOP)"

# Count the flops behind each clock, memories left out
set clocks $::env(SCAN_CLOCKS)
foreach clock $clocks {
  create_clock -name $clock -period 50 [get_ports $clock]
}
# Spare flops are left out, because they stay off the chains until a
# metal-only change uses them.
proc scan_counted { cell } {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return 0
  }
  set prefix $::env(SCAN_SPARE_PREFIX)
  return [expr {$prefix eq "" || ![regexp "(^|/)$prefix" [get_full_name $cell]]}]
}
set flop_counts {}
set clocked 0
foreach clock $clocks {
  set count 0
  set spares 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[scan_counted $cell]} {
      incr count
    } elseif {![get_property [get_lib_cells -of_objects $cell] is_memory]} {
      incr spares
    }
  }
  lappend flop_counts $count
  incr clocked $count
  puts "scan-shift: $clock clocks $count flops and $spares spare flops"
}

# Every flop must sit behind one of the listed clocks
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[scan_counted $cell]} {
    incr flops
  }
}
if {$flops != $clocked} {
  puts "scan-shift: FAIL $flops flops in the netlist, $clocked behind the clocks $clocks"
  exit 1
}

# Collect the ports as buses
set widths [dict create]
set directions [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set width 1
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
    set width [expr {$index + 1}]
  }
  if {![dict exists $widths $name] || [dict get $widths $name] < $width} {
    dict set widths $name $width
  }
  dict set directions $name [get_property $port direction]
}

# Map each chain to its clock
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
if {![dict exists $widths scan_in] || [dict get $widths scan_in] != [llength $chain_clocks]} {
  puts "scan-shift: FAIL the chain clocks ($chain_clocks) do not match the scan_in port"
  exit 1
}
set chain_domains {}
foreach clock $chain_clocks {
  set domain [lsearch -exact $clocks $clock]
  if {$domain < 0} {
    puts "scan-shift: FAIL chain clock $clock is not one of $clocks"
    exit 1
  }
  lappend chain_domains $domain
}

# Write the level's sizes for the testbench
set out [open $::env(SCAN_LEVEL_FILE) w]
puts $out "localparam int CHAINS = [llength $chain_clocks];"
puts $out "localparam int DOMAINS = [llength $clocks];"
puts $out "localparam string DOMAIN_NAMES \[DOMAINS\] = '{\"[join $clocks {", "}]\"};"
puts $out "localparam int DOMAIN_FLOPS \[DOMAINS\] = '{[join $flop_counts {, }]};"
puts $out "localparam int CHAIN_DOMAINS \[CHAINS\] = '{[join $chain_domains {, }]};"
close $out

# Write the instance: clocks from the testbench, resets released, other inputs at 0
set connections {}
dict for {name width} $widths {
  set direction [dict get $directions $name]
  set domain [lsearch -exact $clocks $name]
  if {$domain >= 0} {
    set signal "clock\[$domain\]"
  } elseif {$name in {scan_in scan_out scan_en test_mode}} {
    set signal $name
  } elseif {$direction ne "input"} {
    set signal ""
  } elseif {[string match *rst_n $name]} {
    set signal "1'b1"
  } else {
    set signal "'0"
  }
  lappend connections "    .$name\($signal\)"
}
set out [open $::env(SCAN_DUT_FILE) w]
puts $out "  $::env(SCAN_TOP) dut ("
puts $out [join $connections ",\n"]
puts $out "  );"
close $out
puts "scan-shift: wrote $::env(SCAN_LEVEL_FILE) and $::env(SCAN_DUT_FILE)"

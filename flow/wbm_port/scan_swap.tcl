# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 911 "The netlist has no scan_en net."
}

# Swap every flop for its scan twin, keeping name and connections
# The kit's scan flops add SCD and SCE to the same pins, so each flop is
# rebuilt on the scan master and rewired. This runs before the power grid,
# because the tool's own scan commands fail on this kit once the grid exists.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(df\w+)$} $master_name -> flop]} {
    continue
  }
  set scan_master [$db findMaster sg13g2_s$flop]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "Flop [$inst getName] ($master_name) has no scan twin."
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  incr swapped
}
utl::info FLW 913 "Swapped $swapped flops for scan flops."

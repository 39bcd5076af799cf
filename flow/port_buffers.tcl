# Port buffers at their pins

# Global placement pulls each port's buffer toward its logic, up to 960 um
# from the pin, and leaves the port to drive the wire. Each buffer goes back
# beside its pin here, before legalization, so that the port sees one short
# wire and a known load, and the buffer drives the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![regexp {^(input|output)[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  set pin [expr {$kind eq "input" ? "A" : "X"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  set farthest [expr {max($farthest, (abs($old_x - $x) + abs($old_y - $y)) / double($dbu))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 879 [format "Moved %d port buffers to their pins, the farthest by %.1f um." $moved $farthest]

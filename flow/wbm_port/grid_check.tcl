# Supply checks

# Stop on a supply pin left off its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 941 "Supply pin [[$iterm getMTerm] getName] of [$inst getName] is on no net."
    }
  }
}

# Stop on a grid that does not join every supply shape
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Bad input for the plan check: the placed partition with its north-east SRAM turned to
# face north. Run in openroad with PLAN_SOURCE and PLAN_BAD set.
read_db $::env(PLAN_SOURCE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_512x32* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(PLAN_BAD)

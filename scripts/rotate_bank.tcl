# bad input for check_placement: bank 1 turned from FS to N in place
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match *u_ref_store* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set bank [$block findInst [lindex [lsort -dictionary $names] 1]]
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
write_db $::env(FLOW_ROTATED_ODB)

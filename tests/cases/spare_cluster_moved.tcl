# cluster 17 moves 1.5 mm along the channel, towards the far end of the core
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[string match spare_17_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set shift [expr {($x < $middle ? 1500 : -1500) * $dbu}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
  }
}

# bank 7 turned to MX and lowered by 50 um, so its pins face the north pads
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {gen_bank\\?\[7\\?\]\.u_bank\.u_sram$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - 50 * [[ord::get_db_block] getDefUnits]}]
  }
}

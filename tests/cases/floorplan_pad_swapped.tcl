# the pads of tck and pix_data[3] exchange places
set block [ord::get_db_block]
foreach port {tck {pix_data[3]}} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend pads [$iterm getInst]
    }
  }
}
lassign $pads first second
set first_location [$first getLocation]
set first_orient [$first getOrient]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
$first setOrient [$second getOrient]
$first setLocation {*}[$second getLocation]
$second setOrient $first_orient
$second setLocation {*}$first_location

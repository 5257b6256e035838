# the tdo pad moves one pad pitch further along the west side
set pad [[ord::get_db_block] findInst u_pad_tdo]
$pad setPlacementStatus PLACED
lassign [$pad getLocation] x y
$pad setLocation $x [expr {$y + 90 * [[ord::get_db_block] getDefUnits]}]

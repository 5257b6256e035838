# input A of a nand in cluster 5 leaves its tie for the output net of a framer register
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_core.u_framer.* [$inst getName]] && [$inst findITerm Q] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set register $inst
    break
  }
}
set cell [$block findInst spare_5_nand2_1_0]
set pin [$cell findITerm A]
set tie_net [$pin getNet]
$cell setDoNotTouch 0
$tie_net setDoNotTouch 0
$pin disconnect
$pin connect [[$register findITerm Q] getNet]
$cell setDoNotTouch 1
$tie_net setDoNotTouch 1

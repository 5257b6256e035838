# the output of an inverter in cluster 12 joins the data input net of an ROI queue register
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_core.u_roi_queue.* [$inst getName]] && [$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"} {
    set register $inst
    break
  }
}
set cell [$block findInst spare_12_inv_2_0]
$cell setDoNotTouch 0
[$cell findITerm Y] connect [[$register findITerm D] getNet]
$cell setDoNotTouch 1
